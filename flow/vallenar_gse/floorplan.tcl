source [file join [file dirname [info script]] tiles.tcl]

set block [ord::get_db_block]

# TILE HOPS
# A net from one tile's east pin to its east neighbour's west pin crosses 6 um of channel between
# two pins at the same y, so it needs no buffer. It is kept untouched, because a buffer dropped
# into the column channel, which has no rows, is legalized tens of microns away and drags the hop
# with it. The ring's return from the end of one row to the start of the next is long and stays
# open to repair.
set hops 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if { [llength $iterms] != 2 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set places {}
  foreach iterm $iterms {
    if { [regexp {^u_tile_([0-9]+)_([0-9]+)$} [[$iterm getInst] getName] -> row column] } {
      lappend places [list $row $column]
    }
  }
  if { [llength $places] != 2 } {
    continue
  }
  lassign $places first second
  if { [lindex $first 0] == [lindex $second 0] && abs([lindex $first 1] - [lindex $second 1]) == 1 } {
    $net setDoNotTouch 1
    incr hops
  }
}
puts "floorplan: $hops tile-to-tile nets kept unbuffered"

source [file join [file dirname [info script]] pins.tcl]
