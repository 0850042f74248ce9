# STRIP REGIONS RELEASED
# The strip regions only steer global placement. Later buffers, repeaters and the clock tree
# join no group, and a region would keep them out of the strips.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The row registers were held in their channels through global placement; repair may move them.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
source [file join [file dirname [info script]] .. gse_tile scan_stitch.tcl]

# LONG SCAN HOPS
# Each chain crosses the array once, from the west strip to the east strip, and ends at an east
# pin. Such a hop gets a buffer beside the flop that drives it, so the flop's own loads stay on a
# short net and repair can buffer the long one alone.
set hop_limit [expr { 50 * [$block getDbUnitsPerMicron] }]
set hop_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hops 0
proc far_loads { net x y limit } {
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if { abs($load_x - $x) + abs($load_y - $y) > $limit } {
        lappend far $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lassign [$bterm getFirstPinLocation] found load_x load_y
      if { abs($load_x - $x) + abs($load_y - $y) > $limit } {
        lappend far $bterm
      }
    }
  }
  return $far
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set far [far_loads $net $x $y $hop_limit]
  if { [llength $far] == 0 } {
    continue
  }
  set name "scan_hop_$hops"
  # A net never takes its buffer's name: Verilog readers refuse the pair.
  set hop_net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $hop_master $name]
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
puts "place_post: $hops long scan hops buffered at their source"
