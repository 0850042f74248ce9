# Insertion delay and skew of core_clk across the hierarchy, one corner per session.
#   SKEW_CORNER=SS|FF, SKEW_LEVEL=vallenar_gse (flat, top and 16 tiles) or gse_tile (the tile alone),
#   and optionally SKEW_OUT, SKEW_TOP_DIR and SKEW_TILE_DIR (folders with each level's .v and .spef),
#   PLATFORM_DIR, and SKEW_EXTRA_TCL (sourced after the parasitics, for the negative test).
#
# Skew is the spread of the latest clock arrival over every core_clk sink: the top's own registers,
# every tile's registers through that tile's tree, and the bank clock pins. The derates of the SDC
# are taken off, because OCV is a margin of the timing check and not a property of the tree.

set skew_limit_ps 120.0

proc fail { message } {
  puts "FAIL check_skew: $message"
  exit 1
}

proc cannot_run { message } {
  puts "FAIL check_skew cannot run: $message"
  exit 2
}

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    cannot_run "missing or empty file $path"
  }
  return $path
}

# INPUTS
set project [file normalize [file join [file dirname [info script]] ..]]
set corner [env_or SKEW_CORNER ""]
if { $corner ni {SS FF} } {
  cannot_run "SKEW_CORNER must be SS or FF, not '$corner'"
}
set level [env_or SKEW_LEVEL vallenar_gse]
if { $level ni {vallenar_gse gse_tile} } {
  cannot_run "SKEW_LEVEL must be vallenar_gse or gse_tile, not '$level'"
}
set top_dir [env_or SKEW_TOP_DIR $project/build/vallenar_gse/final]
set tile_dir [env_or SKEW_TILE_DIR $project/build/gse_tile/final]
set out [env_or SKEW_OUT $project/build/checks/skew/${level}_$corner]
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
file mkdir $out

set tile_netlist [need_file $tile_dir/gse_tile.v]
set tile_spef [need_file $tile_dir/gse_tile.spef]
if { $level eq "vallenar_gse" } {
  set top_netlist [need_file $top_dir/vallenar_gse.v]
  set top_spef [need_file $top_dir/vallenar_gse.spef]
}
set sdc [need_file [env_or SKEW_SDC $project/constraints/$level/func.sdc]]

# LIBRARIES
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef] {
  read_lef [need_file $lef]
}
# The FF corner has a second, later SIMPLE_RVT file; the earliest release of each family is the
# one that every corner has.
set libs {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {L SL R} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib*]]
    if { [llength $found] == 0 } {
      cannot_run "no $family ${vt}VT library for $corner under $platform/lib/NLDM"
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
if { $level eq "vallenar_gse" } {
  read_verilog $top_netlist
}
link_design -hier $level

set tiles {}
if { $level eq "vallenar_gse" } {
  foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
      if { [llength [get_cells -quiet u_tile_${row}_${column}]] == 1 } {
        lappend tiles u_tile_${row}_${column}
      }
    }
  }
  if { [llength $tiles] != 16 } {
    cannot_run "expected 16 tile instances, found [llength $tiles]"
  }
  if { [get_lib_cells -quiet */gse_tile] ne "" } {
    cannot_run "gse_tile was bound to a Liberty view, not to its netlist"
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach type {cell_delay net_delay} {
  set_timing_derate -early -$type 1.0
  set_timing_derate -late -$type 1.0
}

if { $level eq "vallenar_gse" } {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
} else {
  read_spef $tile_spef
}
if { [env_or SKEW_EXTRA_TCL ""] ne "" } {
  source [need_file $::env(SKEW_EXTRA_TCL)]
}
report_worst_slack -max > $out/worst_slack.rpt

# SINKS
set clock [get_clocks -quiet core_clk]
if { $clock eq "" } {
  cannot_run "the SDC defines no core_clk"
}
# Clock gates are nodes of the tree, not sinks, and are left out below.
set sinks [all_registers -clock core_clk -clock_pins]
if { [llength $sinks] == 0 } {
  cannot_run "no register is clocked by core_clk"
}

# Group each sink as a bank, a tile register or a top register.
array set group_count {}
array set group_min {}
array set group_max {}
array set group_min_pin {}
array set group_max_pin {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    lappend unclocked $name
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match "ICG*" $master] } {
    continue
  }
  if { [string match "fakeram*" $master] } {
    set kind banks
  } else {
    set kind registers
  }
  if { [regexp {^(u_tile_\d+_\d+)/} $name -> tile] } {
    set group "$tile $kind"
  } elseif { $level eq "vallenar_gse" } {
    set group "top $kind"
  } else {
    set group "tile $kind"
  }
  foreach key [list $group "all"] {
    if { ![info exists group_count($key)] } {
      set group_count($key) 0
      set group_min($key) $arrival
      set group_max($key) $arrival
      set group_min_pin($key) $name
      set group_max_pin($key) $name
    }
    incr group_count($key)
    if { $arrival < $group_min($key) } {
      set group_min($key) $arrival
      set group_min_pin($key) $name
    }
    if { $arrival > $group_max($key) } {
      set group_max($key) $arrival
      set group_max_pin($key) $name
    }
  }
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] core_clk sinks have no clock arrival, first [lindex $unclocked 0]"
}

# REPORT
set report [open $out/skew.rpt w]
puts $report [format "%-22s %7s %9s %9s %9s" group sinks "min ps" "max ps" "skew ps"]
foreach group [lsort [array names group_count]] {
  puts $report [format "%-22s %7d %9.1f %9.1f %9.1f" $group $group_count($group) $group_min($group) \
    $group_max($group) [expr { $group_max($group) - $group_min($group) }]]
}
puts $report "\nearliest sink $group_min_pin(all)\nlatest sink $group_max_pin(all)"
close $report
report_clock_latency > $out/clock_latency.rpt
report_clock_skew > $out/clock_skew.rpt

set skew [expr { $group_max(all) - $group_min(all) }]
puts [format "check_skew: %s %s, %d core_clk sinks, insertion delay %.1f to %.1f ps" $level $corner \
  $group_count(all) $group_min(all) $group_max(all)]
foreach group [lsort [array names group_count]] {
  if { $group ne "all" && ($level eq "gse_tile" || ![string match "u_tile_*" $group] || [string match "u_tile_0_0 *" $group] \
         || [string match "u_tile_3_3 *" $group]) } {
    puts [format "check_skew:   %-22s %6d sinks, %.1f to %.1f ps" $group $group_count($group) $group_min($group) $group_max($group)]
  }
}
puts "FIGURE skew_core_clk_${level}_${corner}_ps [format %.1f $skew]"
puts "FIGURE insertion_core_clk_${level}_${corner}_ps [format %.1f $group_max(all)]"
if { $skew > $skew_limit_ps } {
  fail [format "core_clk skew %.1f ps at %s exceeds %.0f ps, from %s to %s" $skew $corner $skew_limit_ps \
    $group_min_pin(all) $group_max_pin(all)]
}
puts [format "PASS check_skew: core_clk skew %.1f ps at %s, limit %.0f ps" $skew $corner $skew_limit_ps]
