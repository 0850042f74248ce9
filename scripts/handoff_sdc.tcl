source [file join [file dirname [info script]] handoff_libraries.tcl]

# LIBRARIES
# Every corner is loaded at once, so that each port budget refers to a register near the mean
# clock arrival at every corner and one file serves them all.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner
}

# DESIGN
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The mode's SDC sources the sign-off command's at_mean_arrival for its port budgets, which
# measures the mean clock arrival only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# WRITE
# With several corners loaded, write_sdc names the first corner's library in set_driving_cell,
# and a session at another corner cannot find it. The name is taken out, so that the cell is
# looked up in whichever corner reads the file.
set out $::env(HANDOFF_OUT)
write_sdc -digits 6 $out
set file [open $out r]
set text [read $file]
close $file
set file [open $out w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file
