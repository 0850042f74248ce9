set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# BANKS
# The grid bank is read by the gather lanes in the west half and the atom
# bank by the correction lanes in the east half. Both sit on the south edge,
# back to back at the middle, with their pin edges facing their lanes.
set grid_bank ""
set atom_bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {[string match -nocase "*grid*" $name]} {
    lappend grid_bank $inst
  } elseif {[string match -nocase "*atom*" $name]} {
    lappend atom_bank $inst
  }
}
if {[llength $grid_bank] != 1 || [llength $atom_bank] != 1} {
  error "floorplan: expected one grid bank and one atom bank, found [llength $grid_bank] and [llength $atom_bank]"
}

set bank_master [[lindex $grid_bank 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]

# The bank pins sit at 0.06 + k * 0.288 um from its origin, so a bank origin
# on a multiple of 0.048 um puts every pin on an M4 track. That is 36 nm
# above the first row.
set bank_y [expr {ceil($core_y0 / 0.048 - 1e-6) * 0.048}]
set middle [expr {round(($core_x0 + $core_x1) / 2.0 / 0.054) * 0.054}]

place_macro -macro_name [[lindex $grid_bank 0] getName] \
  -location [list [expr {$middle - $bank_width}] $bank_y] -orientation R0 -exact
place_macro -macro_name [[lindex $atom_bank 0] getName] \
  -location [list $middle $bank_y] -orientation MY -exact

foreach inst [concat $grid_bank $atom_bank] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# HOLD BUFFER ROOM
# Every bank input needs a few hold buffers beside its pin. A 4 um strip along
# each pin edge is kept free in global placement, so that they find room
# there. It is soft because the taps in it are fixed.
set hold_strip 4.0
set grid_box [[lindex $grid_bank 0] getBBox]
set atom_box [[lindex $atom_bank 0] getBBox]
set strips [list \
  [list [expr {[$grid_box xMin] - int(($hold_strip + 1.08) * $dbu)}] [$grid_box yMin] \
        [expr {[$grid_box xMin] - int(1.08 * $dbu)}] [$grid_box yMax]] \
  [list [expr {[$atom_box xMax] + int(1.08 * $dbu)}] [$atom_box yMin] \
        [expr {[$atom_box xMax] + int(($hold_strip + 1.08) * $dbu)}] [$atom_box yMax]]]
foreach strip $strips {
  set blockage [odb::dbBlockage_create $block {*}$strip]
  $blockage setSoft
}

# PINS
source [file join [file dirname [info script]] pins.tcl]
