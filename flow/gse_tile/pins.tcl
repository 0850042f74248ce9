source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# PORT GROUPS
# West inputs from south to north. The weight wave takes the lower half of the
# edge, level with the banks, and crosses them on M6. The atom wave, the row
# sum and the serial chains take the upper half, where every horizontal layer
# crosses.
set west_groups {
  weight_in_valid weight_in_wx weight_in_dx weight_in_wy weight_in_dy weight_in_wz weight_in_dz
  atom_in_valid atom_in_kind atom_in_late atom_in_pos atom_in_charge atom_in_slot
  sum_in_pot sum_in_fx sum_in_fy sum_in_fz
  ring_in scan_in
}

proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set west_pins {}
foreach group $west_groups {
  set bits [port_bits $block $group]
  if {$bits eq ""} {
    error "pins: no port named $group"
  }
  lappend west_pins {*}$bits
}

# TRACKS
# M4 tracks every 0.048 um and M6 tracks every 0.064 um, less those under or
# beside an M6 strap pair.
lassign $m6_straps m6_width m6_spacing m6_pitch m6_offset
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
proc clear_of_straps {y core_y0 core_y1 pitch offset pair} {
  for {set strap [expr {$core_y0 + $offset}]} {$strap < $core_y1} {set strap [expr {$strap + $pitch}]} {
    if {$y > $strap - 0.2 && $y < $strap + $pair + 0.2} {
      return 0
    }
  }
  return 1
}

set m4_tracks {}
for {set y [expr {0.012 + 0.048 * ceil(($core_y0 + 0.1) / 0.048)}]} {$y < $core_y1 - 0.1} {set y [expr {$y + 0.048}]} {
  lappend m4_tracks $y
}
set m6_tracks {}
for {set y [expr {0.016 + 0.064 * ceil(($core_y0 + 0.1) / 0.064)}]} {$y < $core_y1 - 0.1} {set y [expr {$y + 0.064}]} {
  if {[clear_of_straps $y $core_y0 $core_y1 $m6_pitch $m6_offset $m6_pair]} {
    lappend m6_tracks $y
  }
}

# Alternate M4 and M6, spread evenly from the south to the north of the core.
set pin_count [llength $west_pins]
set m4_count [expr {($pin_count + 1) / 2}]
set m6_count [expr {$pin_count - $m4_count}]
set m4_step [expr {[llength $m4_tracks] / double($m4_count)}]
set m6_step [expr {[llength $m6_tracks] / double($m6_count)}]
if {$m4_step < 2.0 || $m6_step < 2.0} {
  error "pins: $pin_count west pins need more than half the edge tracks"
}

# WEST AND EAST EDGES
# Every output sits at exactly the y of its input twin, so that tiles in a
# row join by straight wires across the channel.
set index 0
foreach pin $west_pins {
  if {$index % 2 == 0} {
    set layer M4
    set y [lindex $m4_tracks [expr {int(($index / 2) * $m4_step)}]]
  } else {
    set layer M6
    set y [lindex $m6_tracks [expr {int(($index / 2) * $m6_step)}]]
  }
  set twin [string map {_in _out} $pin]
  if {[$block findBTerm $twin] eq "NULL"} {
    error "pins: $pin has no output twin $twin"
  }
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $twin -layer $layer -location [list $die_x1 $y] -force_to_die_boundary
  incr index
}

# NORTH EDGE
# Controls on M5, from the middle of the edge outwards with the two clocks at
# the middle, 8 tracks apart and at least 0.15 um clear of the M5 strap pairs.
lassign $m5_straps m5_width m5_spacing m5_pitch m5_offset
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set north_bits {}
foreach port {core_clk ring_clk core_rst ring_rst stall ring_shift ring_commit scan_en tile_x tile_y} {
  lappend north_bits {*}[port_bits $block $port]
}
set middle [expr {0.012 + 0.048 * round(($die_x1 / 2.0 - 0.012) / 0.048)}]
set north_x {}
for {set step 0} {[llength $north_x] < [llength $north_bits]} {incr step} {
  set x [expr {$middle + (($step % 2 == 0) ? 1 : -1) * (($step + 1) / 2) * 0.384}]
  set from_strap [expr {fmod($x - $core_x0 - $m5_offset + $m5_pitch, $m5_pitch)}]
  if {$from_strap > $m5_pair + 0.15 && $from_strap < $m5_pitch - 0.15} {
    lappend north_x $x
  }
}
foreach pin $north_bits x $north_x {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_y1] -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
puts "pins: [expr {2 * $pin_count}] on the west and east edges, [llength $north_bits] on the north edge"
