set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# STRIPS
# The strips are the core west and east of the tile array, less the row halo.
set array_x0 [$core xMax]
set array_x1 [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set array_x0 [expr { min($array_x0, [$box xMin]) }]
    set array_x1 [expr { max($array_x1, [$box xMax]) }]
  }
}
set halo [expr { round($::env(TILE_ROW_HALO) * $dbu) }]
set strip_box(west) [list [$core xMin] [$core yMin] [expr { $array_x0 - $halo }] [$core yMax]]
set strip_box(east) [list [expr { $array_x1 + $halo }] [$core yMin] [$core xMax] [$core yMax]]

# ROW REGISTERS
# The reset and stall copies of each tile row drive the north pins of its four tiles, up to
# 600 um apart. Each stands in the channel north of its row and is held there through global
# placement. The resets stand midway along the array. The stall copy reads east_tready, whose
# input delay leaves less of the cycle than the tiles' stall pins do, so it stands 60 um further
# east.
set ::row_registers {}
set rows [$block getRows]
foreach inst [$block getInsts] {
  if { ![regexp {^(core_reset_row|ring_reset_row|u_stall_ctrl\.stall_row)\\?\[([0-9])\\?\]} [$inst getName] -> kind row] } {
    continue
  }
  set left [[$block findInst u_tile_${row}_1] getBBox]
  set right [[$block findInst u_tile_${row}_2] getBBox]
  set offset [lsearch -exact {core_reset_row ring_reset_row u_stall_ctrl.stall_row} $kind]
  set x [expr { ([$left xMax] + [$right xMin]) / 2 + ($offset - 1) * round(2.0 * $dbu) }]
  if { $kind eq "u_stall_ctrl.stall_row" } {
    set x [expr { $x + round(60.0 * $dbu) }]
  }
  set y [expr { [$left yMax] + round(2.0 * $dbu) }]
  set best ""
  foreach site_row $rows {
    set box [$site_row getBBox]
    if { [$box yMin] >= $y && [$box xMin] <= $x && [$box xMax] > $x } {
      if { $best eq "" || [$box yMin] < [[$best getBBox] yMin] } {
        set best $site_row
      }
    }
  }
  if { $best eq "" } {
    error "regions: no row north of tile row $row for [$inst getName]"
  }
  set origin [lindex [$best getOrigin] 0]
  set site [[$best getSite] getWidth]
  set x [expr { $origin + (($x - $origin) / $site) * $site }]
  $inst setLocation $x [[$best getBBox] yMin]
  $inst setOrient [$best getOrient]
  $inst setPlacementStatus FIRM
  lappend ::row_registers [$inst getName]
}
puts "regions: [llength $::row_registers] row registers placed in the row channels"

# REGISTERS BY STRIP
# Global placement starts every cell in the middle of the die, over the array, and spreads
# them to both sides; units with few pins to one side came out split across 600 um. Each unit's
# registers and clock gates are held to their strip, with the logic that only they read.
# The core reset synchroniser feeds both strips and the row copies, so it is placed freely.
set ::prefixes(west) {u_input_stage.* u_weight_gen.* g_row_head* u_ring_head.* u_ring_reset_sync.*
  core_reset_west* ring_reset_head*}
set ::prefixes(east) {u_east_merge.* u_stall_ctrl.* core_reset_east*}

proc strip_of_name { name } {
  foreach side {east west} {
    foreach pattern $::prefixes($side) {
      if { [string match $pattern $name] } {
        return $side
      }
    }
  }
  return ""
}

set pending {}
foreach inst [$block getInsts] {
  set side [strip_of_name [$inst getName]]
  if { $side ne "" && [lsearch -exact $::row_registers [$inst getName]] < 0 } {
    set strip([$inst getName]) $side
    lappend pending $inst
  }
}

# Ports of each stream seed their strip too.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string match east_t* $name] } {
    set side east
  } elseif { [string match west_t* $name] } {
    set side west
  } else {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { ![info exists strip([$inst getName])] } {
        set strip([$inst getName]) $side
        lappend pending $inst
      }
    }
  }
}

# FAN-IN CONES
# Logic is walked back from the seeds up to registers, ports and tiles. A gate in the cones
# of both strips belongs to neither and is placed freely.
set scan_enable [$block findNet scan_en]
while { [llength $pending] > 0 } {
  set inst [lindex $pending end]
  set pending [lreplace $pending end end]
  set side $strip([$inst getName])
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || $net eq $scan_enable || [$net getSigType] in {CLOCK POWER GROUND} } {
      continue
    }
    set net_name [$net getName]
    if { ![info exists driver_of($net_name)] } {
      set driver_of($net_name) {}
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          lappend driver_of($net_name) [$candidate getInst]
        }
      }
    }
    foreach source $driver_of($net_name) {
      set master [$source getMaster]
      if { [$master getType] eq "BLOCK" || [$master isSequential] } {
        continue
      }
      set name [$source getName]
      if { ![info exists strip($name)] } {
        set strip($name) $side
        lappend pending $source
      } elseif { $strip($name) ne $side && $strip($name) ne "both" } {
        set strip($name) both
        lappend pending $source
      }
    }
  }
}

# FAN-OUT CONES
# Gates outside the fan-in cones, such as the inverters that turn a row head's QN into a tile
# pin, and gates in both, such as the reset synchroniser's inverter, go with their driver.
set pending {}
foreach name [array names strip] {
  if { $strip($name) ne "both" } {
    lappend pending [$block findInst $name]
  }
}
while { [llength $pending] > 0 } {
  set inst [lindex $pending end]
  set pending [lreplace $pending end end]
  set side $strip([$inst getName])
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} } {
      continue
    }
    foreach load [$net getITerms] {
      set target [$load getInst]
      set master [$target getMaster]
      if { ![$load isInputSignal] || [$master getType] eq "BLOCK" || [$master isSequential] } {
        continue
      }
      set name [$target getName]
      if { ![info exists strip($name)] || $strip($name) eq "both" } {
        set strip($name) $side
        lappend pending $target
      }
    }
  }
}

# REGIONS
foreach side {west east} {
  set region [odb::dbRegion_create $block ${side}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$strip_box($side)
  set group($side) [odb::dbGroup_create $region ${side}_strip]
  set count($side) 0
}
set free 0
foreach name [array names strip] {
  set side $strip($name)
  if { $side eq "both" } {
    incr free
    continue
  }
  $group($side) addInst [$block findInst $name]
  incr count($side)
}
puts "regions: $count(west) cells held to the west strip, $count(east) to the east strip, $free of both strips left free"
