proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {SYNTH_TOP SYNTH_FILES SYNTH_LIBS SYNTH_SDC SYNTH_NETLIST SYNTH_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
}
set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count [env_or SYNTH_THREADS 4]

# LIBRARIES
# The first file sets the time unit, so the macros' views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set dont_use [env_or SYNTH_DONT_USE ""]
if {$dont_use ne ""} {
  set_dont_use -quiet $dont_use
}

# DESIGN
set rtl_options [list -top $top]
foreach box [env_or SYNTH_BLACKBOXES ""] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers keep their source names and are never merged or dropped for being
# constant or equal from reset, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

if {[env_or SYNTH_KEEP_HIERARCHY 0]} {
  set_keep_hierarchy -all -ports
}

link_design $top

# CONSTRAINTS
# gatesyn reads only the SDC's own folder unless told: the folders of the
# files that it sources are added.
set sdc_options {}
set sdc_file [open $::env(SYNTH_SDC) r]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
    lappend sdc_options -read_dir [file dirname $sourced]
  }
}
close $sdc_file
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# BUILD
# SYNTH_STAGES names a folder for the inner stages that guide the equivalence
# check. Writing them leaves the netlist unchanged.
set build_options [list -effort [env_or SYNTH_EFFORT medium]]
if {[env_or SYNTH_STAGES ""] ne ""} {
  lappend build_options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$build_options

# REPORTS
report_cell_usage > $reports/synth_stat.txt
report_design_area
report_wns
report_tns
report_checks -path_count 5 -digits 1 > $reports/synth_paths.txt
report_checks -path_count 1 -digits 1

# NETLIST
write_netlist -noattr $::env(SYNTH_NETLIST)
