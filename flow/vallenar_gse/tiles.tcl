# TILE ARRAY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TILE_ARRAY_ORIGIN) array_x array_y
lassign $::env(TILE_PITCH) pitch_x pitch_y

# A tile's edge pins sit on M4 and M6 tracks and its north pins on M5 tracks, counted from its
# own origin. The array keeps them on the top's tracks only if every tile origin is a multiple of
# 0.048 um in x and of 0.192 um (M4 and M6 together) in y.
foreach {value grid} [list $array_x 48 $pitch_x 48 $array_y 192 $pitch_y 192] {
  if { round($value * 1000) % $grid != 0 } {
    utl::error FLW 2 "tile origin or pitch $value um is off the $grid nm track grid"
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if { [regexp {^u_tile_([0-9]+)_([0-9]+)$} [$inst getName] -> row column] } {
    lappend tiles [list $inst $row $column]
  }
}
if { [llength $tiles] != 16 } {
  utl::error FLW 1 "expected 16 tile instances u_tile_Y_X, found [llength $tiles]"
}

set core [$block getCoreArea]
foreach entry $tiles {
  lassign $entry inst row column
  set x [expr { $array_x + $column * $pitch_x }]
  set y [expr { $array_y + $row * $pitch_y }]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 3 "[$inst getName] does not fit in the core"
  }
}
puts [format "tiles: array from (%.3f %.3f) at a pitch of %.3f x %.3f um" $array_x $array_y $pitch_x $pitch_y]
