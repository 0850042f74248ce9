set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set dir $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The view is written from the functional SDC less its set_driving_cell lines,
# which would add the port driver's delay to every arc.
set source [open $::env(VIEW_SDC) r]
set sdc [open $dir/${name}_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $dir/${name}_views.sdc

source $::env(VIEW_RC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay min_max -digits 1
write_timing_model -library_name ${name}_${corner} $dir/${name}_${corner}.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $dir/$name.lef
}
