source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

set block [ord::get_db_block]

# PORT BUFFERS
# The flow buffers the ports before global placement, and the scan chains are
# stitched after it, so each scan output meets its last flop directly. Every
# output port that no buffer or inverter drives gets a buffer beside the pin.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  # A repair buffer that also feeds logic is no port buffer: the scan re-threading
  # after the tree rewires the port buffer's input, which must not move that logic.
  if {$driver eq "" || ([regexp {^(BUF|HB|INV|TIE)} [[[$driver getInst] getMaster] getName]] && $loads == 0)} {
    continue
  }

  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$name"]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$port_buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$port_buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "place_repair: $added output ports buffered"

# SETUP REPAIR AT PLACEMENT
# Scan flops arrive after the floorplan's repair, so nothing has sized them
# for their loads yet. One setup repair here, on ideal clocks, saves the tree
# stage from starting far behind.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
