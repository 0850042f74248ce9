# SCAN CHAINS BY CLOCK LEAF
# The top's chains were stitched after the first global placement, west to east in 2 um columns,
# before any clock tree existed. The tree then split neighbours of a chain between leaf buffers
# whose arrivals differ by up to 50 ps, and every such QN-to-SI hop needed hold padding (runs/011:
# 5,550 buffers on the scan hops). Once the tree is built, each chain is stitched again: its
# registers are kept in the place order of the first stitch, but gathered by the leaf net that
# clocks them, so that a hop leaves its leaf group only once per group. A hop between groups
# is left to the measured hold repair after global routing and in the routed ECO: a hold buffer
# sized on the hop's timed gap, not a lock-up latch, which would add a cell kind that the chains'
# flush check and the scan model do not know, for hops that the repair pads with one or two buffers.
#
# Run after the tree and its delay stages, ahead of any repair. Chains SCAN_FIRST_CHAIN to
# SCAN_FIRST_CHAIN + SCAN_CORE_CHAINS (the last on ring_clk) are restitched from their scan_in
# to their scan_out pin, the port buffers on those pins kept.

namespace eval scan_leaves {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable column_width 2.0
}

proc scan_leaves::is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Repair may put buffers or pairs of inverters between a register's QN and the next SI.
proc scan_leaves::is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match INV* $master] }]
}

proc scan_leaves::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The net behind scan_in[k]'s buffers, which feeds the chain's first SI: the first net on the way
# whose load is not a lone buffer.
proc scan_leaves::head_net { name } {
  variable block
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan_leaves: no port $name"
  }
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    if { [llength $loads] != 1 || ![scan_leaves::is_buffer [[lindex $loads 0] getInst]] } {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  error "scan_leaves: $name passes more than 32 buffers"
}

# The pin on the last register's QN net that leads to scan_out[k]: the port itself or the input
# of its first port buffer.
proc scan_leaves::tail_pin { name } {
  variable block
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan_leaves: no port $name"
  }
  set pin $bterm
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set drive [scan_leaves::driver $net]
    if { $drive eq "" } {
      error "scan_leaves: $name has no driver"
    }
    set inst [$drive getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return $pin
    }
    if { ![scan_leaves::is_repeater $inst] } {
      error "scan_leaves: $name is driven by [$inst getName], neither a register nor a repeater"
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  error "scan_leaves: $name passes more than 32 buffers"
}

# Place order of the first stitch: columns west to east, up one and down the next.
proc scan_leaves::place_order { members } {
  variable dbu
  variable column_width
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x [expr { $x / double($dbu) }]
    set y [expr { $y / double($dbu) }]
    set column [expr { int(floor($x / $column_width)) }]
    lappend keyed [list $column [expr { ($column % 2 == 0) ? $y : -$y }] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# The chain's registers in place order, gathered by leaf net; the groups follow each other by
# their members' mean place in that order.
proc scan_leaves::leaf_order { members } {
  set order [scan_leaves::place_order $members]
  array set groups {}
  array set rank {}
  set index 0
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend groups($leaf) $inst
    lappend rank($leaf) $index
    incr index
  }
  set keyed {}
  foreach leaf [array names groups] {
    lappend keyed [list [expr { [tcl::mathop::+ {*}$rank($leaf)] / double([llength $rank($leaf)]) }] $leaf]
  }
  set result {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend result {*}$groups([lindex $entry 1])
  }
  # A chain must not end on the first stage of a synchroniser.
  if { [string match *stage1* [[lindex $result end] getName]] } {
    set result [lreplace $result end-1 end [lindex $result end] [lindex $result end-1]]
  }
  return [list $result [array size groups]]
}

# Registers of each chain, found by walking it from scan_in through SI and QN.
proc scan_leaves::members { index } {
  set net [scan_leaves::head_net "scan_in\[$index\]"]
  set members {}
  set seen [dict create]
  while { 1 } {
    set next ""
    set frontier [list $net]
    # SI loads lie on the register's QN net or behind buffers on it.
    for { set depth 0 } { $depth < 32 && $next eq "" && [llength $frontier] } { incr depth } {
      set further {}
      foreach candidate $frontier {
        foreach iterm [$candidate getITerms] {
          if { ![$iterm isInputSignal] } { continue }
          set inst [$iterm getInst]
          if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]] } {
            if { ![dict exists $seen [$inst getName]] } {
              set next $inst
            }
          } elseif { [scan_leaves::is_repeater $inst] } {
            lappend further [[$inst findITerm Y] getNet]
          }
        }
      }
      set frontier $further
    }
    if { $next eq "" } {
      break
    }
    dict set seen [$next getName] 1
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

proc scan_leaves::restitch { index } {
  variable block
  set members [scan_leaves::members $index]
  if { [llength $members] == 0 } {
    error "scan_leaves: chain $index has no registers"
  }
  set head [scan_leaves::head_net "scan_in\[$index\]"]
  set tail [scan_leaves::tail_pin "scan_out\[$index\]"]
  lassign [scan_leaves::leaf_order $members] order groups

  # Hops of the old order that left their leaf group.
  set old_hops 0
  foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
    if { [[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet] } {
      incr old_hops
    }
  }

  set source $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }
  if { [$tail getNet] ne $source } {
    $tail disconnect
    $tail connect $source
  }
  set new_hops 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    if { [[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet] } {
      incr new_hops
    }
  }
  puts "scan_leaves: chain $index, [llength $order] registers on $groups leaf nets, hops between leaf nets $old_hops before, $new_hops now"
  return [llength $order]
}

# Buffers left without loads by the new hops (the first stitch's long-hop buffers) are removed.
proc scan_leaves::remove_idle_buffers { } {
  variable block
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![scan_leaves::is_buffer $inst] || [$inst isDoNotTouch] } { continue }
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0) } { continue }
      if { [string match *clk* [$inst getName]] || [string match *clock* [$inst getName]] } { continue }
      if { $out ne "NULL" } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
      } else {
        odb::dbInst_destroy $inst
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# A hop longer than 50 um gets a buffer beside the register that drives it, as after the first
# stitch.
proc scan_leaves::buffer_long_hops { } {
  variable block
  set limit [expr { 50 * [$block getDbUnitsPerMicron] }]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set hops 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } { continue }
    lassign [$inst getLocation] x y
    set far {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
        lassign [[$iterm getInst] getLocation] load_x load_y
        if { abs($load_x - $x) + abs($load_y - $y) > $limit } {
          lappend far $iterm
        }
      }
    }
    if { [llength $far] == 0 } { continue }
    set name "scan_leaf_hop_$hops"
    set hop_net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hop_net
    foreach load $far {
      $load disconnect
      $load connect $hop_net
    }
    incr hops
  }
  return $hops
}

set scan_leaves_total 0
set scan_leaves_last [expr { $::env(SCAN_FIRST_CHAIN) + $::env(SCAN_CORE_CHAINS) }]
for { set chain $::env(SCAN_FIRST_CHAIN) } { $chain <= $scan_leaves_last } { incr chain } {
  incr scan_leaves_total [scan_leaves::restitch $chain]
}
set scan_leaves_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_leaves_flops
  }
}
if { $scan_leaves_total != $scan_leaves_flops } {
  error "scan_leaves: the chains hold $scan_leaves_total registers of the top's $scan_leaves_flops"
}
puts "scan_leaves: [scan_leaves::remove_idle_buffers] buffers without loads removed, [scan_leaves::buffer_long_hops] long hops buffered"
