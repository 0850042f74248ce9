# PIN PLAN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_w [expr { [$die xMax] / double($dbu) }]
set die_h [expr { [$die yMax] / double($dbu) }]
set ::edge_layers {M4 M6}
set ::edge_step 0.064

proc bit_order { names } {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if { $base_a ne $base_b } { return [string compare $base_a $base_b] }
    if { $bit_a eq "" } { set bit_a -1 }
    if { $bit_b eq "" } { set bit_b -1 }
    return [expr { $bit_a - $bit_b }]
  }}} $names
}

proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [bit_order $names]
}

# Returns the centre y and layer of the tile pin that a port drives or is driven by, or nothing
proc tile_pin_of { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } { return {} }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "gse_tile" } {
      set box [$iterm getBBox]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set layer M4
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [[$shape getTechLayer] getName]
        }
      }
      return [list $y $layer]
    }
  }
  return {}
}

# Places ports along a west or east edge, centred on y, alternating the edge layers
proc place_edge_band { names side y_centre { step "" } } {
  global die_w edge_layers edge_step
  if { $step eq "" } { set step $edge_step }
  set x [expr { $side eq "west" ? 0.0 : $die_w }]
  set y [expr { $y_centre - ([llength $names] - 1) * $step / 2.0 }]
  set index 0
  foreach name $names {
    set layer [lindex $edge_layers [expr { $index % 2 }]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr { $y + $step }]
    incr index
  }
  return $y
}

# Places ports facing the tile pin that each one connects to, or else in a band at the fallback y
proc place_facing_tiles { names side fallback_y } {
  global die_w
  set x [expr { $side eq "west" ? 0.0 : $die_w }]
  set leftover {}
  foreach name $names {
    set target [tile_pin_of $name]
    if { $target eq "" } {
      lappend leftover $name
      continue
    }
    lassign $target y layer
    if { $layer ni {M4 M6} } { set layer M4 }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  if { [llength $leftover] > 0 } {
    place_edge_band $leftover $side $fallback_y
  }
}

# Row centres from the placed tiles
set row_centre {}
for { set row 0 } { $row < 4 } { incr row } {
  set box [[$block findInst u_tile_${row}_0] getBBox]
  lappend row_centre [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}
set middle [expr { $die_h / 2.0 }]

# WEST EDGE
set stream_in [concat [port_names west_tdata*] [port_names west_tvalid] [port_names west_tlast] \
  [port_names west_tready]]
set band_top [place_edge_band $stream_in west $middle]
place_edge_band [port_names ring_*] west [expr { $band_top + 2.0 }]
set own_scan {}
foreach name [port_names scan_in*] {
  regexp {\[(\d+)\]} $name -> bit
  if { $bit >= 36 } {
    lappend own_scan $name
  } else {
    place_facing_tiles [list $name] west [expr { [lindex $row_centre [expr { $bit / 9 }]] + ($bit % 9) * 0.128 }]
  }
}
place_edge_band $own_scan west [expr { $middle - [llength $stream_in] * $::edge_step / 2.0 - 2.0 }]

# EAST EDGE
# The output buffer and the merge crowd the middle of the narrow east strip, so the force record
# is spread over twice the pitch of the west stream.
set stream_out [concat [port_names east_tdata*] [port_names east_tvalid] [port_names east_tready]]
set east_step [expr { 2 * $::edge_step }]
place_edge_band $stream_out east $middle $east_step
place_facing_tiles ring_out east [expr { [lindex $row_centre 3] + 4.0 }]
set own_scan {}
foreach name [port_names scan_out*] {
  regexp {\[(\d+)\]} $name -> bit
  if { $bit >= 36 } {
    lappend own_scan $name
  } else {
    place_facing_tiles [list $name] east [expr { [lindex $row_centre [expr { $bit / 9 }]] + ($bit % 9) * 0.128 }]
  }
}
place_edge_band $own_scan east [expr { $middle - [llength $stream_out] * $east_step / 2.0 - 2.0 }]

# NORTH EDGE
# The clock pin sits over the middle column channel, where the tree trunk runs down to the rows.
set left_box [[$block findInst u_tile_3_1] getBBox]
set right_box [[$block findInst u_tile_3_2] getBBox]
set trunk_x [expr { ([$left_box xMax] + [$right_box xMin]) / 2.0 / $dbu }]
set north_order {scan_en core_rst_n core_clk ring_clk ring_rst_n}
set offset [expr { -2 * 1.536 }]
foreach name $north_order {
  place_pin -pin_name $name -layer M5 -location [list [expr { $trunk_x + $offset }] $die_h] -force_to_die_boundary
  set offset [expr { $offset + 1.536 }]
}
