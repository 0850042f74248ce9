source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
# scan_en reaches every scan flop, clock gate and tile of the top, spread over the whole die.
# Left to repair it became one chain of buffers from the north pin to the far strip. It gets a
# tree here instead, built from the placed loads: clusters of at most 24 pins, then of at most
# 8 buffers a level up, each driven from the middle of its cluster.
set leaf_size 24
set branch_size 8
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]

# The port buffer, where there is one, drives the tree.
set port [$block findBTerm scan_en]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  error "scan_tree: no scan_en port net"
}
set root [$port getNet]
set loads [lmap iterm [$root getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
  set root [[[lindex $loads 0] getInst] findITerm Y]
  set root [$root getNet]
}

# Splits items {object x y} in two halves along the longer side until each part is small enough.
proc clusters { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -real -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clusters [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [clusters [lrange $sorted $half end] $size]]
}

proc centre { items } {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr { $x + [lindex $item 1] }]
    set y [expr { $y + [lindex $item 2] }]
  }
  return [list [expr { round($x / [llength $items]) }] [expr { round($y / [llength $items]) }]]
}

# LOADS
set items {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend items [list $iterm $x $y]
  }
}
set load_count [llength $items]

# LEVELS
set level 0
set size $leaf_size
set master $leaf_master
set buffers 0
while { [llength $items] > $branch_size } {
  set next {}
  set index 0
  foreach cluster [clusters $items $size] {
    set name "scan_en_tree_${level}_$index"
    # A net never takes its buffer's name: Verilog readers refuse the pair.
    set net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block $master $name]
    lassign [centre $cluster] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  puts "scan_tree: level $level has $index buffers"
  set items $next
  set size $branch_size
  set master $branch_master
  incr level
}
foreach item $items {
  [lindex $item 0] connect $root
}
puts "scan_tree: $load_count loads under $buffers buffers in $level levels, [llength $items] on the scan_en pin"
