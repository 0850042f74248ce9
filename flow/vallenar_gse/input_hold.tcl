# Flat timing counts the port budgets from the mean clock arrival over the tiles' registers too,
# which sit earlier than the top's own, and the tile's view reads hold at its scan_in pins better
# than flat timing does. The west stream and the top's own chain inputs came out 10 to 14 ps
# short of hold at FF in flat timing, and the tiles' chain inputs 14 ps short, where the flow had
# met them. Repair here works to 15 ps and 20 ps below the SDC's earliest arrival on those ports.
# The SDC itself is unchanged.
foreach port [get_ports {scan_in* west_tdata* west_tvalid west_tlast east_tready ring_in ring_shift ring_commit}] {
  set name [get_full_name $port]
  set clock core_clk
  set margin 15
  if { [regexp {^scan_in\[([0-9]+)\]$} $name -> chain] } {
    if { $chain % 9 == 8 } {
      set clock ring_clk
    }
    if { $chain < $::env(SCAN_FIRST_CHAIN) } {
      set margin 20
    }
  } elseif { [string match ring_* $name] } {
    set clock ring_clk
  }
  set_input_delay {*}[at_mean_arrival $clock] -min -$margin $port
}
