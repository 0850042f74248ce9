# BANK SUPPLY LANDINGS
# Run on the routed tile, before its final database, DEF and GDS are written (the final
# stage's first hook). The banks' supply rails are M4 shapes
# 96 nm high, and the grid generator joins the M5 straps to them with vias
# whose M4 landing is the rail's full height: 216 x 96 nm, two rows of cuts.
# Inside the tile the landing merges with the bank's pin; at the top, where
# the tile's layout holds no bank, it stands alone, and an M4 shape whose
# vertical extent is an even multiple of the layer's 24 nm minimum width
# breaks the M4.W.3 rule of the flow's deck.
#
# The same replacement run right after the grid generator, in the floorplan,
# gave a different placement and clock tree (98 more clock buffers, 293 more
# hold buffers, cell area +1.0 %, power +2.0 %), though no signal reaches these
# landings: the bank blocks M4 to the router. Here the routed tile stays the
# one that was signed, and only the landings change. The new landing lies
# inside the old one, so no spacing to any other shape gets smaller.
#
# Each such via is replaced by one of the block's own: one row of cuts
# (216 x 24 nm) in a landing three widths high (72 nm), drawn inside the rail
# from its lower edge, so that both horizontal edges stay on the rail's 24 nm
# grid (M4.AUX.1) and the cuts are enclosed by 24 nm above and below
# (V4.M4.EN.1 asks for 11). The M5 shape is that of the replaced via, inside
# the strap. The database carries the via with its shapes, so the DEF, the
# GDS streamed from it and the deck see the same landing.

proc bank_landing_fix {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set m5 [$tech findLayer M5]
  set grid 24

  # The block's M4-to-M5 vias whose landing height is an even multiple of
  # the grid, with the replacement made for each.
  set replace [dict create]
  foreach via [$block getVias] {
    set m4box ""
    set m5box ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { continue }
      if {[$layer getName] eq "M4"} { set m4box $box }
      if {[$layer getName] eq "M5"} { set m5box $box }
    }
    if {$m4box eq "" || $m5box eq ""} { continue }
    set height [expr {[$m4box yMax] - [$m4box yMin]}]
    if {$height % $grid != 0 || ($height / $grid) % 2 != 0} { continue }
    set x1 [$m4box xMin]
    set x2 [$m4box xMax]
    set y1 [$m4box yMin]
    set landing_top [expr {$y1 + $height - $grid}]
    set cut_bottom [expr {$y1 + ($height - 2 * $grid) / 2}]
    set name "bank_[$via getName]_l[expr {$height - $grid}]"
    set new [odb::dbVia_create $block $name]
    odb::dbBox_create $new $m4 $x1 $y1 $x2 $landing_top
    odb::dbBox_create $new $v4 $x1 $cut_bottom $x2 [expr {$cut_bottom + $grid}]
    odb::dbBox_create $new $m5 [$m5box xMin] [$m5box yMin] [$m5box xMax] [$m5box yMax]
    dict set replace [$via getName] $new
    puts "bank_vias: [$via getName] (landing $height nm) becomes $name (landing [expr {$height - $grid}] nm, one cut row)"
  }
  if {[dict size $replace] == 0} {
    error "bank_vias: no M4-to-M5 via with an even-multiple landing; the grid changed, see this script"
  }

  # Swap each placed via for its replacement, at the same origin and net.
  set count [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set moves {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set bvia [$sbox getBlockVia]
        if {$bvia eq "NULL"} { continue }
        set vname [$bvia getName]
        if {![dict exists $replace $vname]} { continue }
        lassign [$sbox getViaXY] x y
        lappend moves [list $sbox [dict get $replace $vname] $x $y [$sbox getWireShapeType]]
        dict incr count $vname
      }
      foreach move $moves {
        lassign $move sbox new x y shape
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $new $x $y $shape
      }
    }
  }
  dict for {vname n} $count {
    puts "bank_vias: $n placed $vname replaced"
  }
  if {[dict size $count] == 0} {
    error "bank_vias: the replaced vias are placed nowhere"
  }
  # The generated vias are left without users; the grid keeps no other use.
  dict for {vname new} $replace {
    if {![dict exists $count $vname]} {
      error "bank_vias: $vname not placed, but it was found among the block's vias"
    }
  }
}

bank_landing_fix
