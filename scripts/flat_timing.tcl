proc fail { message } {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "missing or empty file $path"
  }
  return $path
}

# INPUTS
set project [file normalize [file join [file dirname [info script]] ..]]
set corner [env_or FLAT_CORNER ""]
if { $corner ni {SS FF} } {
  fail "FLAT_CORNER must be SS or FF, not '$corner'"
}
set top_dir [env_or FLAT_TOP_DIR $project/build/vallenar_gse/final]
set tile_dir [env_or FLAT_TILE_DIR $project/build/gse_tile/final]
set sdc [need_file [env_or FLAT_SDC $project/constraints/vallenar_gse/func.sdc]]
set out [env_or FLAT_OUT $project/build/vallenar_gse/flat/$corner]
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
file mkdir $out

set top_netlist [need_file $top_dir/vallenar_gse.v]
set top_spef [need_file $top_dir/vallenar_gse.spef]
set tile_netlist [need_file $tile_dir/gse_tile.v]
set tile_spef [need_file $tile_dir/gse_tile.spef]

# LIBRARIES
# Both levels use LVT and SLVT cells only, one library a cell group and threshold voltage, then
# the bank macro.
set libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {L SL} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    if { [llength $found] != 1 } {
      fail "expected one $group ${vt}VT library for $corner under $platform/lib/NLDM, found [llength $found]"
    }
    lappend libs [lindex $found 0]
  }
}
lappend libs [need_file $platform/lib/NLDM/fakeram_256x64.lib]
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
read_verilog $tile_netlist
read_verilog $top_netlist
link_design vallenar_gse

set tiles {}
foreach cell [get_cells u_tile_*_*] {
  if { [get_property $cell ref_name] eq "gse_tile" } {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort $tiles]
if { [llength $tiles] != 16 } {
  fail "expected 16 tile instances, found [llength $tiles]"
}
if { [get_lib_cells -quiet */gse_tile] ne "" } {
  fail "gse_tile was bound to a Liberty view, not to its netlist"
}

# PARASITICS
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# CONSTRAINTS
# The port budgets refer to the register nearest the mean clock arrival when the SDC is read, so
# the parasitics come first. Read the other way round, run 11 read the worst hold at FF 4.1 ps worse.
# At the top's sign-off the tiles are blocks, so the port budgets refer to the top register nearest
# the mean clock arrival of the top's own registers. Flat, the tiles' registers would join that mean
# and move it about 40 ps later at SS, which tightens every input budget and output hold by as much.
# The copy of the SDC read here leaves them out once the sign-off helper has defined its procs.
proc top_registers_only {} {
  if { [info commands ::clock_arrival::sinks] eq "" } {
    fail "the SDC helper defines no ::clock_arrival::sinks"
  }
  rename ::clock_arrival::sinks ::clock_arrival::flat_sinks
  proc ::clock_arrival::sinks { clock } {
    set top {}
    dict for { corner pins } [::clock_arrival::flat_sinks $clock] {
      dict for { pin latency } $pins {
        if { ![regexp {^u_tile_\d+_\d+/} [get_full_name $pin]] } {
          dict set top $corner $pin $latency
        }
      }
    }
    if { [dict size $top] == 0 } {
      fail "no register of the top's own clocked by $clock"
    }
    return $top
  }
}
set source [open $sdc r]
set text [read $source]
close $source
set helper_line "source /opt/signoff/sdc.tcl\n"
if { [string first $helper_line $text] < 0 } {
  fail "$sdc does not source the sign-off helper"
}
set flat_sdc $out/func_flat.sdc
set copy [open $flat_sdc w]
puts -nonewline $copy [string map [list $helper_line "${helper_line}top_registers_only\n"] $text]
close $copy

set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
foreach name {core_outside ring_outside} {
  if { [info exists ::$name] } {
    puts "flat_timing: port reference [lrange [set ::$name] 0 1] [get_full_name [lindex [set ::$name] 3]]"
  }
}

# A bad input for make check-negative tightens the constraints here.
set extra [env_or FLAT_EXTRA_TCL ""]
if { $extra ne "" } {
  source [need_file $extra]
}

# REPORTS
proc path_slack { label delay args } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $paths] == 0 } {
    fail "no $delay path for $label"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] } {
    fail "slack of $label is not a number: '$slack'"
  }
  return [list $slack $path]
}

set report [open $out/flat_timing.rpt w]
set figures {}
set misses {}
proc record { name value } {
  upvar figures figures
  lappend figures $name [format %.4f [expr { $value / 1000.0 }]]
}

# Stall: every path through a tile's stall pin, and the west strip's own branch.
set stall_pins [get_pins -quiet [lmap tile $tiles { string cat $tile/stall }]]
if { [llength $stall_pins] != 16 } {
  fail "expected 16 tile stall pins, found [llength $stall_pins]"
}
set stall_registers [get_cells -quiet [env_or FLAT_STALL_REGISTERS {*stall*}] -filter "is_sequential == true"]
if { [llength $stall_registers] == 0 } {
  fail "no stall register matches [env_or FLAT_STALL_REGISTERS {*stall*}]"
}

# Broadcast: the waves from the row heads into column 0, and from tile to tile.
set head_pins {}
set hop_pins {}
foreach tile $tiles {
  regexp {u_tile_(\d+)_(\d+)$} $tile -> row column
  set wave [get_pins -quiet "$tile/atom_in_* $tile/weight_in_*"]
  if { [llength $wave] == 0 } {
    fail "no wave input pins on $tile"
  }
  if { $column == 0 } {
    lappend head_pins {*}$wave
  } else {
    lappend hop_pins {*}$wave
  }
}

foreach delay {max min} {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  foreach {label options} [list \
      stall_to_tiles [list -through $stall_pins] \
      stall_all [list -from $stall_registers] \
      broadcast_from_heads [list -through $head_pins] \
      broadcast_tile_hops [list -through $hop_pins] \
      overall {}] {
    lassign [path_slack $label $delay {*}$options] slack path
    record ${label}_${check}_slack_ns $slack
    if { $slack < 0 } {
      lappend misses [format "%s %s slack %.1f ps from %s to %s" $label $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $report "== $label $check"
    report_checks -path_delay $delay -through [get_property $path endpoint] {*}$options \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/${label}_${check}.rpt
    puts $report "worst $check slack [format %.1f $slack] ps, see ${label}_${check}.rpt"
  }
}

set tns_setup [total_negative_slack -max]
set tns_hold [total_negative_slack -min]
if { ![string is double -strict $tns_setup] || ![string is double -strict $tns_hold] } {
  fail "total negative slack could not be read"
}
record setup_tns_ns $tns_setup
record hold_tns_ns $tns_hold
foreach { check tns } [list setup $tns_setup hold $tns_hold] {
  if { $tns < 0 } {
    lappend misses [format "%s total negative slack %.1f ps" $check $tns]
  }
}
close $report

set summary [open $out/figures.txt w]
foreach { name value } $figures {
  puts "FIGURE flat_${name}_$corner $value"
  puts $summary "$name $value"
}
close $summary

# VERDICT
foreach miss $misses {
  puts "flat_timing: MISS $corner $miss"
}
if { [llength $misses] > 0 } {
  fail "$corner: [llength $misses] negative slack figure(s), reports in $out"
}
puts "flat_timing: $corner done, reports in $out"
