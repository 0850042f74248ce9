proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "hold_buffer_classes: FAIL $message"
  exit 1
}

proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "missing or empty file $path"
  }
  return $path
}

proc read_table { path } {
  set rows {}
  set channel [open [need_file $path]]
  set header [split [gets $channel] "\t"]
  while { [gets $channel line] >= 0 } {
    set row {}
    foreach key $header value [split $line "\t"] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc write_table { path header rows } {
  set channel [open $path w]
  puts $channel [join $header "\t"]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
}

proc read_names { path } {
  set names {}
  if { [file exists $path] } {
    set channel [open $path]
    foreach name [split [string trim [read $channel]] "\n"] {
      if { $name ne "" } {
        dict set names $name 1
      }
    }
    close $channel
  }
  return $names
}

proc write_names { path names } {
  set channel [open $path w]
  puts $channel [join $names "\n"]
  close $channel
}

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count == 0 } {
    return ""
  }
  set middle [expr { $count / 2 }]
  if { $count % 2 } {
    return [lindex $sorted $middle]
  }
  return [expr { ([lindex $sorted [expr { $middle - 1 }]] + [lindex $sorted $middle]) / 2.0 }]
}

proc minimum { values } {
  return [expr { [llength $values] ? [tcl::mathfunc::min {*}$values] : "" }]
}

proc worst_slack { delay } {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  return [format %.2f [get_property $path slack]]
}

# INPUTS
set project [file normalize [file join [file dirname [info script]] ..]]
set step [env_or HOLD_CLASSES_STEP ""]
if { $step ni {names top flat summary} } {
  fail "HOLD_CLASSES_STEP must be names, top, flat or summary, not '$step'"
}
set work [env_or HOLD_CLASSES_WORK $project/build/holdbuf_work]
set base $project/build/vallenar_gse/orfs/results/asap7/vallenar_gse/base
set top_db [env_or HOLD_CLASSES_ODB $base/6_final.odb]
set top_spef [env_or HOLD_CLASSES_SPEF $project/build/vallenar_gse/final/vallenar_gse.spef]
set top_netlist [env_or HOLD_CLASSES_NETLIST $project/build/vallenar_gse/final/vallenar_gse.v]
set tile_views [env_or HOLD_CLASSES_TILE_VIEWS $project/build/gse_tile/views]
set tile_final [env_or HOLD_CLASSES_TILE_FINAL $project/build/gse_tile/final]
set corner [env_or HOLD_CLASSES_CORNER FF]
set mode [env_or HOLD_CLASSES_MODE func]
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
file mkdir $work

# HOLD BUFFERS OF AN EARLIER STAGE
# The stage that inserted each buffer is told by the databases after the tree and after routing.
if { $step eq "names" } {
  set stage [env_or HOLD_CLASSES_STAGE ""]
  read_db [need_file [env_or HOLD_CLASSES_STAGE_ODB ""]]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  write_names $work/names_$stage.txt $names
  puts "hold_buffer_classes: [llength $names] hold buffers after the $stage stage"
  exit 0
}

# SUMMARY
# Taking a buffer back lowers every path through it by the buffer's own delay in each view. The
# buffers go shortest first, as long as every load that they serve keeps HOLD_CLASSES_GUARD of
# hold slack in every view. A removal trial checks the result in the top's views.
if { $step eq "summary" } {
  set config [open $project/flow/vallenar_gse/config.mk]
  regexp -line {^export HOLD_SLACK_MARGIN = (\S+)} [read $config] -> margin
  close $config
  set views [env_or HOLD_CLASSES_VIEWS {top_FF_func top_FF_shift top_SS_func top_SS_shift
    top_FF_func_signoff_spef top_SS_func_signoff_spef flat_FF flat_SS}]
  set guard [env_or HOLD_CLASSES_GUARD 0.0]

  foreach row [read_table $work/buffers.tsv] {
    set name [dict get $row name]
    set buffer($name) $row
    lappend members([list [dict get $row class] [dict get $row detail]]) $name
  }
  foreach view $views {
    foreach row [read_table $work/delay_$view.tsv] {
      set delay($view,[dict get $row name]) [dict get $row delay]
    }
    foreach row [read_table $work/loads_$view.tsv] {
      set slack($view,[dict get $row pin]) [dict get $row hold]
      set setup($view,[dict get $row pin]) [dict get $row setup]
    }
  }
  foreach row [read_table $work/loads_top_FF_func_without_all.tsv] {
    set measured([dict get $row pin]) [dict get $row hold]
  }
  set stall_buffers {}
  foreach row [read_table $work/loads.tsv] {
    set pin [dict get $row pin]
    if { [string match u_stall_ctrl.stall* [dict get $row start]] } {
      foreach name [split [dict get $row buffers] ,] {
        dict set stall_buffers $name 1
      }
    }
    set above($pin) [split [dict get $row buffers] ,]
    lappend load_pins([list [dict get $row class] [dict get $row detail]]) $pin
    foreach name $above($pin) {
      lappend served($name) $pin
    }
    foreach view $views {
      set left($view,$pin) $slack($view,$pin)
    }
  }

  # Buffers kept after a trial
  # A trial joins each removed buffer's nets without their extracted wires, so it reads hold worse
  # than the sums below. Every buffer that was taken back above a load that the trial left under
  # the guard stays in from then on.
  set kept [read_names $work/kept.txt]
  set previous [read_names $work/removable.txt]
  foreach path [glob -nocomplain $work/loads_*_without_removable.tsv] {
    foreach row [read_table $path] {
      if { [dict get $row hold] < $guard } {
        foreach name $above([dict get $row pin]) {
          if { [dict exists $previous $name] } {
            dict set kept $name 1
          }
        }
      }
    }
  }
  write_names $work/kept.txt [dict keys $kept]

  # Buffers taken back
  set removable {}
  set order [lsort -real -index 1 [lmap name [lsort [array names buffer]] { list $name $delay(top_FF_func,$name) }]]
  foreach entry $order {
    set name [lindex $entry 0]
    set fits [expr { ![dict exists $kept $name] }]
    foreach pin $served($name) {
      foreach view $views {
        if { $left($view,$pin) - $delay($view,$name) < $guard } {
          set fits 0
        }
      }
    }
    if { !$fits } {
      continue
    }
    dict set removable $name 1
    foreach pin $served($name) {
      foreach view $views {
        set left($view,$pin) [expr { $left($view,$pin) - $delay($view,$name) }]
      }
    }
  }
  write_names $work/removable.txt [dict keys $removable]

  # Classes
  # An end's slack without hold buffers is the lower of two figures: the top at FF with every hold
  # buffer taken out, and flat timing at FF less the delay of the chain.
  set header {class detail buffers area west east row column cts route eco ends hold_ff hold_flat_ff
    chain_buffers chain_ff without_ff without_flat_ff fail within_margin above_margin setup_ss
    removable removable_area}
  set rows {}
  array set taken_place {west 0.0 east 0.0 row 0.0 column 0.0}
  array set taken_count {west 0 east 0 row 0 column 0}
  foreach key [lsort [array names members]] {
    set area 0.0
    set place [dict create west 0 east 0 row 0 column 0]
    set stage [dict create cts 0 route 0 eco 0]
    set taken 0
    set taken_area 0.0
    foreach name $members($key) {
      set area [expr { $area + [dict get $buffer($name) area] }]
      dict incr place [dict get $buffer($name) place]
      dict incr stage [dict get $buffer($name) stage]
      if { [dict exists $removable $name] } {
        incr taken
        set taken_area [expr { $taken_area + [dict get $buffer($name) area] }]
        set place_name [dict get $buffer($name) place]
        set taken_place($place_name) [expr { $taken_place($place_name) + [dict get $buffer($name) area] }]
        incr taken_count($place_name)
      }
    }
    set pins [expr { [info exists load_pins($key)] ? $load_pins($key) : {} }]
    set with {}
    set with_flat {}
    set lengths {}
    set chains {}
    set without_top {}
    set without_flat {}
    set setups {}
    set bins [dict create fail 0 within 0 above 0]
    foreach pin $pins {
      set chain 0.0
      set chain_flat 0.0
      foreach name $above($pin) {
        set chain [expr { $chain + $delay(top_FF_func,$name) }]
        set chain_flat [expr { $chain_flat + $delay(flat_FF,$name) }]
      }
      lappend with $slack(top_FF_func,$pin)
      lappend with_flat $slack(flat_FF,$pin)
      lappend lengths [llength $above($pin)]
      lappend chains $chain
      lappend without_top $measured($pin)
      lappend without_flat [expr { $slack(flat_FF,$pin) - $chain_flat }]
      lappend setups [expr { min($setup(top_SS_func,$pin), $setup(flat_SS,$pin)) }]
      set without [expr { min($measured($pin), $slack(flat_FF,$pin) - $chain_flat) }]
      dict incr bins [expr { $without < 0 ? "fail" : ($without < $margin ? "within" : "above") }]
    }
    lappend rows [list {*}$key [llength $members($key)] [format %.1f $area] {*}[dict values $place] \
      {*}[dict values $stage] [llength $pins] [format %.1f [minimum $with]] [format %.1f [minimum $with_flat]] \
      [format %g [median $lengths]] [format %.1f [median $chains]] [format %.1f [minimum $without_top]] \
      [format %.1f [minimum $without_flat]] {*}[dict values $bins] [format %.1f [minimum $setups]] \
      $taken [format %.1f $taken_area]]
  }
  write_table $work/classes.tsv $header $rows

  # Report
  puts "hold_buffer_classes: guard $guard ps over [llength $views] views, [dict size $kept] buffers kept after trials"
  puts [join $header "\t"]
  set totals {}
  foreach row $rows {
    puts [join $row "\t"]
    foreach column {buffers area west east row column cts route eco ends fail within_margin above_margin
                    removable removable_area} {
      dict set totals $column [expr { ([dict exists $totals $column] ? [dict get $totals $column] : 0) \
        + [lindex $row [lsearch $header $column]] }]
    }
  }
  set total_fields [lmap {column value} $totals {
    format "%s %s" $column [expr { [string is integer $value] ? $value : [format %.1f $value] }]
  }]
  puts "total: [join $total_fields {, }]"
  set mixed [llength [lmap name [array names buffer] {
    expr { [dict get $buffer($name) classes] > 1 ? $name : [continue] }
  }]]
  puts "buffers serving more than one class: $mixed"
  puts "buffers on paths from a stall copy: [dict size $stall_buffers]"
  puts "removable by place: [join [lmap place {west east row column} {
    format "%s %d (%.1f um2)" $place $taken_count($place) $taken_place($place) }] {, }]"
  foreach master [lsort -unique [lmap name [array names buffer] { dict get $buffer($name) master }]] {
    set delays [lmap name [array names buffer] {
      expr { [dict get $buffer($name) master] eq $master ? $delay(top_FF_func,$name) : [continue] }
    }]
    puts "master $master: [llength $delays] buffers, median delay [format %.1f [median $delays]] ps at FF"
  }
  foreach row [read_table $work/places.tsv] {
    puts "place [dict get $row place]: rows [dict get $row rows] um2, cells [dict get $row cells] um2,\
      hold buffers [dict get $row hold] um2"
  }
  foreach row [read_table $work/prefixes.tsv] {
    puts "buffers and inverters named [dict get $row prefix]: [dict get $row count]"
  }
  exit 0
}

# LIBRARIES
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {L SL} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
  }
}
if { $step eq "flat" } {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
} else {
  read_liberty [need_file $tile_views/gse_tile_$corner.lib]
}

# DESIGN AND PARASITICS
# The SDC counts the port budgets from the register nearest the mean clock arrival, chosen when it
# is read. The top is timed as the flow's last repair timed it, with the parasitics first. The flat
# view follows the project's flat timing check, which reads the SDC first.
if { $step eq "flat" } {
  read_verilog [need_file $tile_final/gse_tile.v]
  read_verilog [need_file $top_netlist]
  link_design vallenar_gse
  set ::clock_tree_built 1
  read_sdc [need_file $project/constraints/vallenar_gse/$mode.sdc]
  set_propagated_clock [all_clocks]
  read_spef [need_file $top_spef]
  foreach tile [get_cells -filter "ref_name == gse_tile" u_tile_*] {
    read_spef -path [get_full_name $tile] [need_file $tile_final/gse_tile.spef]
  }
} else {
  read_db [need_file $top_db]
  read_spef [need_file $top_spef]
  set ::clock_tree_built 1
  read_sdc [need_file $project/constraints/vallenar_gse/$mode.sdc]
  set_propagated_clock [all_clocks]
}
set view [expr { $step eq "flat" ? "flat_$corner" : "top_${corner}_$mode" }][env_or HOLD_CLASSES_TAG ""]
puts "hold_buffer_classes: $view worst hold [worst_slack min] ps, worst setup [worst_slack max] ps"

# CHAINS
# A chain runs from its source (a port, a tile pin, a register or a gate) through buffers and
# inverters to its loads. Every hold buffer is walked back to its source, and every source net
# forward to the loads, keeping the hold buffers on the way to each load.
proc passes { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc kind_of { inst } {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    return tile
  }
  if { [$master isSequential] } {
    return register
  }
  return logic
}

proc source_of { inst } {
  while { 1 } {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [list $net port [$bterm getName] ""]
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        if { [passes $driver] } {
          set inst $driver
          break
        }
        return [list $net [kind_of $driver] [$driver getName] [[$iterm getMTerm] getName]]
      }
    }
  }
}

# Each load is {pin kind hold-buffers-above last-buffer}.
proc loads_of { net above last } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list [$bterm getName] port $above $last]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [passes $inst] } {
      set below $above
      if { [string match hold* [$inst getName]] } {
        lappend below [$inst getName]
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend found {*}[loads_of [$output getNet] $below [$inst getName]]
        }
      }
    } else {
      lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [kind_of $inst] $above $last]
    }
  }
  return $found
}

proc pin_group { pin } {
  regsub {^.*/} $pin {} pin
  regsub {\\?\[.*$} $pin {} pin
  return $pin
}

proc unit_of { name } {
  regsub {^(u_[a-z_]+|g_row_head).*$} $name {\1} unit
  return [expr { [string match _* $unit] ? "top logic" : $unit }]
}

# CLASSES
# A load's class comes from the worst hold path through it: its startpoint (a port, a tile's clock
# pin or a register of the top), the tile pin that its chain starts from, and its endpoint. A
# buffer whose loads fall in several classes takes the first in class_order.
set class_order {input scan tile_to_tile stall into_tile tile_to_top output top_to_top}

proc class_of { load source_kind source_pin } {
  set path [lindex [find_timing_paths -path_delay min -through $load -group_path_count 1] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if { ![string match */* $start] } {
    regsub {\[.*$} $start {} port
    return [list input [expr { [string match west_t* $port] ? "west stream" : $port }] $start]
  }
  set from [expr { [string match u_tile_*/* $start] ? "tile" : "top" }]
  set to [expr { ![string match */* $end] ? "port" : ([string match u_tile_*/* $end] ? "tile" : "top") }]
  if { [pin_group $end] in {SI scan_in scan_out} || $source_pin eq "scan_out" } {
    return [list scan "$from to $to" $start]
  }
  if { $from eq "tile" && $to eq "tile" } {
    return [list tile_to_tile [pin_group $source_pin] $start]
  }
  if { [string match u_stall_ctrl.stall* $start] } {
    return [list stall [unit_of $end] $start]
  }
  if { $to eq "tile" } {
    return [list into_tile [unit_of $start] $start]
  }
  if { $from eq "tile" } {
    if { $source_kind ne "tile" } {
      return [list tile_to_top "through top logic" $start]
    }
    set group [expr { [string match sum_out* $source_pin] ? "row sums" : [pin_group $source_pin] }]
    return [list tile_to_top $group $start]
  }
  if { $to eq "port" } {
    regsub {\[.*$} $end {} port
    return [list output $port $start]
  }
  return [list top_to_top [unit_of $end] $start]
}

if { $step eq "top" && ![file exists $work/buffers.tsv] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Walk
  set sources {}
  foreach inst [$block getInsts] {
    if { [string match hold* [$inst getName]] } {
      set source [source_of $inst]
      dict set sources [[lindex $source 0] getName] $source
    }
  }
  set load_rows {}
  foreach source [dict values $sources] {
    lassign $source net source_kind source_name source_pin
    foreach found [loads_of $net {} ""] {
      lassign $found pin kind above last
      if { [llength $above] == 0 } {
        continue
      }
      set load [expr { $kind eq "port" ? [get_ports $pin] : [get_pins $pin] }]
      lassign [class_of $load $source_kind $source_pin] class detail start
      lappend load_rows [list $pin $kind $class $detail $start $last [join $above ,]]
      foreach name $above {
        dict lappend buffer_classes $name [list $class $detail]
      }
    }
  }
  write_table $work/loads.tsv {pin kind class detail start last buffers} $load_rows

  # Places
  # The strips lie west and east of the tile array, the row channels between its rows and the
  # column channels between its columns. The margins north and south of the array count as row
  # channels.
  set tile_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set box [$inst getBBox]
      lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set array_x0 [tcl::mathfunc::min {*}[lmap box $tile_boxes { lindex $box 0 }]]
  set array_x1 [tcl::mathfunc::max {*}[lmap box $tile_boxes { lindex $box 2 }]]
  set row_spans [lsort -unique [lmap box $tile_boxes { list [lindex $box 1] [lindex $box 3] }]]

  proc place_of { box } {
    global array_x0 array_x1 row_spans
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x < $array_x0 } {
      return west
    }
    if { $x > $array_x1 } {
      return east
    }
    foreach span $row_spans {
      if { $y >= [lindex $span 0] && $y <= [lindex $span 1] } {
        return column
      }
    }
    return row
  }

  set place_area [dict create]
  foreach place {west east row column} {
    foreach what {rows cells hold} {
      dict set place_area $place $what 0.0
    }
  }

  # A row of the row channels runs on into both strips, so each row is cut at the array's edges.
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    set height [expr { double([$box dy]) / $dbu }]
    set middle [expr { max(0, min([$box xMax], $array_x1) - max([$box xMin], $array_x0)) }]
    foreach {place width} [list west [expr { max(0, min([$box xMax], $array_x0) - [$box xMin]) }] \
                                east [expr { max(0, [$box xMax] - max([$box xMin], $array_x1)) }] \
                                [place_of $box] $middle] {
      dict set place_area $place rows [expr { [dict get $place_area $place rows] + $width * $height / $dbu }]
    }
  }

  # Buffers
  set stage_names(cts) [read_names $work/names_cts.txt]
  set stage_names(route) [read_names $work/names_route.txt]
  set buffer_rows {}
  set prefixes {}
  set placed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set place [place_of [$inst getBBox]]
    if { [$master getType] eq "BLOCK" || [string match FILLER* $name] } {
      continue
    }
    if { ![string match TAP* $name] && ![string match PHY* $name] } {
      incr placed_cells
    }
    set what [expr { [string match hold* $name] ? "hold" : "cells" }]
    dict set place_area $place $what [expr { [dict get $place_area $place $what] + $area }]
    if { [passes $inst] } {
      if { ![regexp {^[A-Za-z]+(_[A-Za-z]+)*} $name prefix] } {
        set prefix "(synthesis)"
      }
      dict incr prefixes $prefix
    }
    if { $what ne "hold" } {
      continue
    }
    set classes [dict get $buffer_classes $name]
    foreach class $class_order {
      set chosen [lsearch -inline -index 0 $classes $class]
      if { $chosen ne "" } {
        break
      }
    }
    if { [dict exists $stage_names(cts) $name] } {
      set stage cts
    } elseif { [dict exists $stage_names(route) $name] } {
      set stage route
    } else {
      set stage eco
    }
    set class_count [llength [lsort -unique [lmap entry $classes { lindex $entry 0 }]]]
    lappend buffer_rows [list $name [$master getName] [format %.4f $area] $place $stage {*}$chosen $class_count]
  }
  write_table $work/buffers.tsv {name master area place stage class detail classes} $buffer_rows
  write_table $work/places.tsv {place rows cells hold} [lmap {place areas} $place_area {
    list $place {*}[lmap value [dict values $areas] { format %.1f $value }]
  }]
  set prefix_rows [lmap {prefix count} $prefixes { list $prefix $count }]
  write_table $work/prefixes.tsv {prefix count} [lsort -integer -decreasing -index 1 $prefix_rows]
  puts "hold_buffer_classes: [llength $buffer_rows] hold buffers, [llength $load_rows] loads,\
    $placed_cells placed cells without fillers, taps and end caps"
}

# REMOVAL TRIAL
# The listed hold buffers are taken out in memory. Their joined nets lose their extracted wires and
# keep only pin loads, which reads hold on them a little worse than a reroute would.
if { $step eq "top" && [env_or HOLD_CLASSES_REMOVE ""] ne "" } {
  set removed [dict keys [read_names [need_file $::env(HOLD_CLASSES_REMOVE)]]]
  remove_buffers {*}$removed
  set left [llength [get_cells -quiet $removed]]
  puts "hold_buffer_classes: $view [expr { [llength $removed] - $left }] of [llength $removed] hold buffers removed,\
    worst hold [worst_slack min] ps, worst setup [worst_slack max] ps"
}

# TIMING OF THIS VIEW
# A buffer's delay is that of its own arc at the early arrival, the larger of rise and fall.
# Loads that are tile pins have no leaf pin in the flat netlist, and take the slack at the
# output of the last buffer before them.
proc early_arrival { pin transition } {
  set value [get_property $pin arrival_min_$transition]
  return [expr { [string is double -strict $value] ? $value : "" }]
}

set buffer_rows {}
foreach row [read_table $work/buffers.tsv] {
  set name [dict get $row name]
  if { [get_cells -quiet $name] eq "" } {
    continue
  }
  set input [get_pins $name/A]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set delay 0.0
  foreach transition {rise fall} {
    set a [early_arrival $input $transition]
    set y [early_arrival $output $transition]
    if { $a ne "" && $y ne "" } {
      set delay [expr { max($delay, $y - $a) }]
    }
  }
  lappend buffer_rows [list $name [format %.2f $delay]]
}
write_table $work/delay_$view.tsv {name delay} $buffer_rows

set load_rows {}
foreach row [read_table $work/loads.tsv] {
  set pin [dict get $row pin]
  if { [dict get $row kind] eq "port" } {
    set object [get_ports $pin]
  } elseif { $step eq "flat" && [dict get $row kind] eq "tile" } {
    set object [get_pins -of_objects [get_cells [dict get $row last]] -filter "direction == output"]
  } else {
    set object [get_pins $pin]
  }
  lappend load_rows [list $pin [format %.2f [get_property $object slack_min]] \
    [format %.2f [get_property $object slack_max]]]
}
write_table $work/loads_$view.tsv {pin hold setup} $load_rows

# CLOCK DELAY STAGES
# The tree step and the ECO put buffers before the tile clock pins and the row stall copies.
set stage_rows {}
foreach prefix {tile_clock_delay eco_tile_clock stall_clock_delay eco_clock_delay} {
  set delays {}
  foreach cell [get_cells -quiet ${prefix}_*] {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lappend delays [expr { [early_arrival $output rise] - [early_arrival $input rise] }]
  }
  if { [llength $delays] > 0 } {
    lappend stage_rows [list $prefix [llength $delays] [format %.1f [minimum $delays]] \
      [format %.1f [tcl::mathfunc::max {*}$delays]]]
  }
}
write_table $work/clock_stages_$view.tsv {prefix count min max} $stage_rows

# TILE PINS
# Worst hold and setup through each group of tile input pins, column 0 apart from the others.
set group_rows {}
foreach group {atom_in weight_in sum_in stall scan_in ring_in ring_shift ring_commit core_rst ring_rst} {
  set pins(0) {}
  set pins(1) {}
  foreach pin [get_pins -quiet u_tile_*/${group}*] {
    regexp {^u_tile_\d+_(\d+)/} [get_full_name $pin] -> column
    lappend pins([expr { $column > 0 }]) $pin
  }
  foreach column {0 1} {
    if { [llength $pins($column)] == 0 } {
      continue
    }
    set slacks {}
    foreach delay {min max} {
      set paths [find_timing_paths -path_delay $delay -through $pins($column) -group_path_count 1 -sort_by_slack]
      lappend slacks [expr { [llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "" }]
    }
    lappend group_rows [list $group [expr { $column ? "1-3" : "0" }] [llength $pins($column)] {*}$slacks]
  }
}
write_table $work/tile_pins_$view.tsv {group column pins hold setup} $group_rows
puts "hold_buffer_classes: $view done"
