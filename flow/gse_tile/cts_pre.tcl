source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

set block [ord::get_db_block]

# BANK CLOCKS
# The banks come off the clock nets while the tree is built. Left on, the tree
# builder puts them on a macro tree of their own that is clocked well before
# the flops, which costs hundreds of hold buffers. cts_post.tcl hangs them on
# the register tree.
set ::bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "cts_pre: [$inst getName] has no clock"
  }
  lappend ::bank_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
  puts "cts_pre: [$inst getName]/clk taken off [$net getName]"
}

# CLOCK WIRES
# Clock wires are estimated as M5, which the tree mostly routes on, in place of
# the platform's figure of 51 ohm/um.
set_wire_rc -clock -layer M5
