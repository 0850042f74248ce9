# NETLIST OF A LAYOUT
# The scan chains are stitched in the layout database only, so the simulated netlist is written
# from the level's DEF.
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# An instance that shares its name with a net is renamed, because a Verilog scope cannot hold
# both. The layout names the buffers of some trees after the nets they drive.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] ne "NULL" } {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "write_netlist: $renamed instances renamed"
write_verilog $::env(SCAN_NETLIST)
