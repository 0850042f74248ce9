# PORT BUFFER CHECK
# Every port that switches must meet a buffer or an inverter, never logic or a
# flop, so that the tile's port timing does not change with what it is joined
# to. An output is judged by its driver and an input by each of its loads.
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach iterm [$net getITerms] {
    if {$output != [$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|TIE)} $master]} {
      lappend unbuffered "[$bterm getName] ([[$iterm getInst] getName], $master)"
      break
    }
  }
}
if {[llength $unbuffered] > 0} {
  error "check_ports: [llength $unbuffered] ports meet logic with no buffer between, such as [join [lrange $unbuffered 0 4] {, }]"
}
puts "check_ports: every port meets a buffer or an inverter"
