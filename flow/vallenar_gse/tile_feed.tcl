# Straps of M7 on each tile's centre, where the drop analysis feeds the tile's current: VDD on the
# centre and VSS 0.744 um to either side, over the tile's body only, from the first M8 strap of
# its row to the last one within it. They join every supply pin pair of the tile and every M8
# strap of their net that they cross, with the via arrays that the grid generator made for the
# other M7 straps. The few signal nets on M7 in their way lose their wires here and are routed
# again with the round's other nets.
set ::feed_block [ord::get_db_block]
set ::feed_dbu [$::feed_block getDbUnitsPerMicron]
set feed_m7 [[ord::get_db_tech] findLayer M7]

proc feed_units { microns } {
  return [expr { round($microns * $::feed_dbu) }]
}

# VIA ARRAYS
# The M7-M8 arrays are named by the M8 strap's width.
set feed_pin_via ""
array unset feed_m8_vias
foreach via [$::feed_block getVias] {
  if { [string match via6_7_544_288_* [$via getName]] } {
    set feed_pin_via $via
  }
  if { [regexp {^via7_8_544_([0-9]+)_} [$via getName] -> width] } {
    set feed_m8_vias($width) $via
  }
}
if { $feed_pin_via eq "" || [array size feed_m8_vias] == 0 } {
  error "tile_feed: the grid has no M6-M7 or M7-M8 via array for 0.544 um straps"
}

# STRAPS
set feed_straps {}
foreach inst [$::feed_block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set bottom [expr { [$box yMin] + [feed_units 1.232] }]
  set top [expr { [$box yMin] + [feed_units 92.032] }]
  foreach {net offset} {VDD 0.0 VSS -0.744 VSS 0.744} {
    set x [expr { $centre + [feed_units $offset] }]
    lappend feed_straps [list $inst $net [expr { $x - [feed_units 0.272] }] $bottom \
                                          [expr { $x + [feed_units 0.272] }] $top]
  }
}

# SIGNAL WIRES IN THE WAY
# A net goes if a wire or via of it on M7 comes within 0.1 um of a strap.
set feed_clear [feed_units 0.1]
set feed_moved {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$::feed_block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [set wire [$net getWire]] eq "NULL" } {
    continue
  }
  set bounds [$wire getBBox]
  set near 0
  foreach strap $feed_straps {
    lassign $strap inst name x1 y1 x2 y2
    if { [$bounds xMax] > $x1 - $feed_clear && [$bounds xMin] < $x2 + $feed_clear
         && [$bounds yMax] > $y1 - $feed_clear && [$bounds yMin] < $y2 + $feed_clear } {
      set near 1
      break
    }
  }
  if { !$near } {
    continue
  }
  $iterator begin $wire
  set hit 0
  while { !$hit && [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia] }]
      set on_m7 [expr { [[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7" }]
    } else {
      set on_m7 [expr { [[$shape getTechLayer] getName] eq "M7" }]
    }
    if { !$on_m7 } {
      continue
    }
    foreach strap $feed_straps {
      lassign $strap inst name x1 y1 x2 y2
      if { [$shape xMax] > $x1 - $feed_clear && [$shape xMin] < $x2 + $feed_clear
           && [$shape yMax] > $y1 - $feed_clear && [$shape yMin] < $y2 + $feed_clear } {
        set hit 1
        break
      }
    }
  }
  if { $hit } {
    lappend feed_moved $net
  }
}
foreach net $feed_moved {
  odb::dbWire_destroy [$net getWire]
}

# SHAPES
set feed_vias 0
foreach strap $feed_straps {
  lassign $strap inst name x1 y1 x2 y2
  set net [$::feed_block findNet $name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $feed_m7 $x1 $y1 $x2 $y2 STRIPE
  set x [expr { ($x1 + $x2) / 2 }]

  # Onto the tile's pins of the net
  set origin [$inst getLocation]
  foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if { [[$geometry getTechLayer] getName] ne "M6" } {
        continue
      }
      set y [expr { [lindex $origin 1] + ([$geometry yMin] + [$geometry yMax]) / 2 }]
      odb::dbSBox_create $swire $feed_pin_via $x $y STRIPE
      incr feed_vias
    }
  }

  # Onto the M8 straps of the net that the strap crosses
  foreach other [$net getSWires] {
    foreach box [$other getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box xMin] > $x1 || [$box xMax] < $x2 } {
        continue
      }
      set height [expr { [$box yMax] - [$box yMin] }]
      if { [$box yMin] >= $y1 && [$box yMax] <= $y2 } {
        if { ![info exists feed_m8_vias($height)] } {
          error "tile_feed: no M7-M8 via array for an M8 strap of [ord::dbu_to_microns $height] um"
        }
        odb::dbSBox_create $swire $feed_m8_vias($height) $x [expr { ([$box yMin] + [$box yMax]) / 2 }] STRIPE
        incr feed_vias
      }
    }
  }
}
puts "tile_feed: [llength $feed_straps] straps, $feed_vias via arrays, [llength $feed_moved] signal nets to route again"
