# The clock path of one bank three times slower than the rest of the tree, as a tree that left the
# bank on a long unbuffered branch would make it
set bank [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]
set pin [get_pins -of_objects $bank -filter "lib_pin_name == clk"]
set path_cells {}
for {set depth 0} {$depth < 32} {incr depth} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    break
  }
  set cell [get_cells -of_objects $driver]
  lappend path_cells $cell
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {$pin eq ""} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A"]
  }
  if {$pin eq ""} {
    break
  }
}
puts "bad_skew: [llength $path_cells] cells on the clock path of [get_full_name $bank] slowed"
set_timing_derate -late -cell_delay 3.0 $path_cells
