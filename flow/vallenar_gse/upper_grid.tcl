# M8 and M9 of the supply grid, drawn again on the routed top. No signal uses them, and the
# floorplan keeps its coarse M8 and M9 because a denser set there moved the clock tree: runs 12
# and 13 came out with core_clk about 100 ps later at the top's registers, and short of setup.
# M8 follows each tile row at 5.4 um, VSS 0.5 um below and VDD 0.5 um above each supply pin
# pair of the tiles, and M9 runs at 5.4 um across the die, both 1.6 um wide with 1.1 um
# between straps. The via arrays are those that the grid generator made for 1.6 um straps.
set ::grid_block [ord::get_db_block]
set grid_tech [ord::get_db_tech]
set grid_m8 [$grid_tech findLayer M8]
set grid_m9 [$grid_tech findLayer M9]

proc grid_units { microns } {
  return [expr { round($microns * [$::grid_block getDbUnitsPerMicron]) }]
}

# VIA ARRAYS
set grid_m7_via ""
set grid_m8_via ""
foreach via [$::grid_block getVias] {
  if { [string match via7_8_544_1600_* [$via getName]] } {
    set grid_m7_via $via
  }
  if { [string match via8_9_1600_1600_* [$via getName]] } {
    set grid_m8_via $via
  }
}
if { $grid_m7_via eq "" || $grid_m8_via eq "" } {
  error "upper_grid: the floorplan's grid has no via arrays for 1.6 um M8 and M9 straps"
}

# OLD M8 AND M9
# Their extent is kept, the shapes, their via arrays and the M9 pins go.
array unset grid_extent
foreach name {VDD VSS} {
  set net [$::grid_block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via ne "NULL" && [regexp {^via(7_8|8_9)_} [$via getName]] } {
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer in {M8 M9} } {
        lappend grid_extent($name,$layer) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbSBox_destroy $box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach key {VDD,M8 VSS,M8 VDD,M9 VSS,M9} {
  if { ![info exists grid_extent($key)] } {
    error "upper_grid: the floorplan's grid has no straps for $key"
  }
}
proc grid_span { values index } {
  set found {}
  foreach {x1 y1 x2 y2} $values {
    lappend found [lindex [list $x1 $y1 $x2 $y2] $index]
  }
  return [lsort -integer $found]
}

# NEW STRAPS
set half [grid_units 0.8]
set grid_straps {}
set tile_y {}
foreach inst [$::grid_block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend tile_y [[$inst getBBox] yMin]
  }
}
foreach name {VDD VSS} {
  set x1 [lindex [grid_span $grid_extent($name,M8) 0] 0]
  set x2 [lindex [grid_span $grid_extent($name,M8) 2] end]
  set first [expr { $name eq "VSS" ? 2.082 : 4.782 }]
  foreach row_y [lsort -integer -unique $tile_y] {
    for {set k 0} {$k < 18} {incr k} {
      set y [expr { $row_y + [grid_units [expr { $first + 5.4 * $k }]] }]
      lappend grid_straps [list $name M8 $x1 [expr { $y - $half }] $x2 [expr { $y + $half }]]
    }
  }
}
set starts {}
foreach name {VDD VSS} {
  lappend starts [list [lindex [grid_span $grid_extent($name,M9) 0] 0] $name]
}
lassign [lindex [lsort -integer -index 0 $starts] 0] west name
set y1 [lindex [grid_span $grid_extent(VDD,M9) 1] 0]
set y2 [lindex [grid_span $grid_extent(VDD,M9) 3] end]
# An M9 strap stands only where both nets' M8 straps reach under it, so that each one lands.
set reach_west 0
set reach_east [[$::grid_block getDieArea] xMax]
foreach key {VDD,M8 VSS,M8} {
  set reach_west [expr { max($reach_west, [lindex [grid_span $grid_extent($key) 0] 0]) }]
  set reach_east [expr { min($reach_east, [lindex [grid_span $grid_extent($key) 2] end]) }]
}
set x [expr { $west + $half }]
while { $x - $half < $reach_west } {
  set x [expr { $x + [grid_units 2.7] }]
  set name [expr { $name eq "VDD" ? "VSS" : "VDD" }]
}
while { $x + $half <= $reach_east } {
  lappend grid_straps [list $name M9 [expr { $x - $half }] $y1 [expr { $x + $half }] $y2]
  set x [expr { $x + [grid_units 2.7] }]
  set name [expr { $name eq "VDD" ? "VSS" : "VDD" }]
}
foreach strap $grid_straps {
  lassign $strap name layer x1 y1 x2 y2
  set net [$::grid_block findNet $name]
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire [expr { $layer eq "M8" ? $grid_m8 : $grid_m9 }] $x1 $y1 $x2 $y2 STRIPE
  if { $layer eq "M9" } {
    set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    odb::dbBox_create $bpin $grid_m9 $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
}

# VIA ARRAYS AT THE CROSSINGS
# M7 straps of the net onto its M8 straps, and M8 onto M9, wherever one crosses the other whole.
set grid_vias 0
foreach name {VDD VSS} {
  set net [$::grid_block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set m7 {}
  foreach other [$net getSWires] {
    foreach box [$other getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M7"
           && [$box xMax] - [$box xMin] == [grid_units 0.544] && [$box yMax] - [$box yMin] > [grid_units 2.0] } {
        lappend m7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set m8 {}
  set m9 {}
  foreach strap $grid_straps {
    lassign $strap owner layer x1 y1 x2 y2
    if { $owner eq $name } {
      lappend [string tolower $layer] [list $x1 $y1 $x2 $y2]
    }
  }
  foreach lower [list $m7 $m8] upper [list $m8 $m9] via [list $grid_m7_via $grid_m8_via] {
    foreach a $lower {
      lassign $a ax1 ay1 ax2 ay2
      foreach b $upper {
        lassign $b bx1 by1 bx2 by2
        set vertical [expr { $ay2 - $ay1 > $ax2 - $ax1 }]
        if { $vertical } {
          set inside [expr { $ax1 >= $bx1 && $ax2 <= $bx2 && $by1 >= $ay1 && $by2 <= $ay2 }]
        } else {
          set inside [expr { $bx1 >= $ax1 && $bx2 <= $ax2 && $ay1 >= $by1 && $ay2 <= $by2 }]
        }
        if { $inside } {
          set cx [expr { $vertical ? ($ax1 + $ax2) / 2 : ($bx1 + $bx2) / 2 }]
          set cy [expr { $vertical ? ($by1 + $by2) / 2 : ($ay1 + $ay2) / 2 }]
          odb::dbSBox_create $swire $via $cx $cy STRIPE
          incr grid_vias
        }
      }
    }
  }
}
puts "upper_grid: [llength $grid_straps] M8 and M9 straps, $grid_vias via arrays"
