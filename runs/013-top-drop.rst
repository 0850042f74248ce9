Top: static drop at the tiles' centres
======================================

The whole sign-off runs of runs 10 and 11 read the top's static drop at 5.33 % on VDD and
4.92 % on VSS, against the top's share of 1.5 %, with the feed of the assumed 25 um bump
checkerboard. The worst node is always a tile's centre.

Cause
-----

The analysis feeds each tile's whole current (45.46 mW at the workload, 64.9 mA) into the
nodes at the tile's centre x on its nine M6 supply pin pairs. Its current file for run 11
shows the flow that follows, on one pin of ``u_tile_1_2``::

    M6,414.5680,154.9200,M6,420.3900,154.9200,3.466e-03
    M6,420.3900,154.9200,M6,425.3680,154.9200,3.802e-03

3.5 mA runs 5.8 um along a 0.288 um strap at 0.38 ohm a square, 7.7 ohm, to the nearest
VDD strap of the top's M7: 27 mV of the 37.3 mV. The remaining 10 mV lay in the M7 legs to
the M8 straps (10.8 um apart), in M8 and M9 (1.6 um straps on 10.8 um, each 0.401 ohm a
square) and in the spread from the bumps.

The earlier figure of 1.03 % came from the flow's own final report, which is not the same
analysis: it feeds the grid over all its M9 straps, and it takes the tiles' power from their
Liberty views, which carry no power tables. The tiles drew nothing there (the report's total
was 0.208 W, the top's own cells at the flow's default activity, against 0.81 W at the
workload), so the lateral flow in the tiles' pins never arose.

Attempts
--------

Each attempt rebuilt the supply grid of run 11's routed top from a changed grid script, with
the signal wires and cells left as they were, and was judged by the sign-off command's ``ir``
check alone (``--only ir``, its own output folder), with the bump feed points taken again from
the new M9 straps by ``scripts/bump_sources.py`` (same 25 um checkerboard and 16 um pads).

A. A VDD and VSS strap pair of M7 over each tile column's centre, 1.088 um apart as the other
   pairs. The grid generator centres the pair's first (VSS) strap on its offset, so the
   straps stood 0.816 um (VSS) and 0.272 um (VDD) from the feed.
B. A, and M8 and M9 at 2.0 um on a 5.4 um pitch instead of 1.6 um on 10.8 um. Neither layer
   carries signals at the top. The grid generator warned that 0.7 um is below the 1.0 um
   spacing of such long wires, so B was a bound, not a layout to keep.
C. Tile-aligned straps: a VDD strap on the column's centre, a VSS strap 0.144 um to either
   side, and M8 straps laid along each tile row so that each pin pair has VSS 0.16 um below it
   and VDD 0.16 um above; M8 and M9 at 1.7 um on 5.4 um, which keeps 1.0 um spacing. The grid
   generator dropped both VSS straps without a message (0.144 um is below its own spacing for
   0.544 um straps), so VSS was fed from the old straps only.
D. C with the VSS straps 0.2 um from the VDD strap (centres 0.744 um from the feed), the
   closest that the grid generator kept. The VDD strap's centre was also put on the feed
   (C had it 0.272 um off, since the generator's offset names a strap's centre).

.. list-table:: Static drop at the workload, 25 um bump checkerboard (sign-off ``ir``)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst node
   * - Run 11
     - 5.33 % (37.3 mV)
     - 4.92 % (34.4 mV)
     - centres of ``u_tile_1_2`` and ``u_tile_3_0``
   * - A
     - 2.16 % (15.1 mV)
     - 2.85 % (20.0 mV)
     - centres of ``u_tile_1_3`` and ``u_tile_3_3``
   * - B
     - 0.99 % (6.96 mV)
     - 1.83 % (12.8 mV)
     - centres of ``u_tile_1_1`` and ``u_tile_0_0``
   * - C
     - 0.75 % (5.23 mV)
     - 4.38 % (30.7 mV)
     - centre of ``u_tile_0_0`` (VSS)
   * - D
     - 0.91 % (6.34 mV)
     - 1.21 % (8.48 mV)
     - ``u_tile_3_1`` (VDD), centre of ``u_tile_0_3`` (VSS)

In A the largest parts on VSS were the 0.816 um of M6 from the feed (4.75 mA, about 5 mV)
and the M7 leg of about 3 um to the nearest VSS strap of M8 (about 5 mV). B shows that
the M7 legs and the upper mesh made up most of the rest. C and D put an M8 strap beside every
pin pair and the VDD via array on the feed itself.

Runs 12 to 14: where the grid is drawn
--------------------------------------

Run 12 (``ef64a60`` with the ECO of ``84841ac``) drew grid D in the floorplan. Its clock tree
came out later than run 11's: on global routes, core_clk reached the top's registers at
846 ps (run 11's sign-off reports at SS put the top's registers near 740 ps). The routed top
missed setup by 70.6 ps before its ECO and by 39.3 ps after it; flat timing at SS read
-30.0 ps from ``east_tready`` into ``u_stall_ctrl.stall_row[3]``. Run 13 (``9be16da``) kept
the denser M8 and M9 in the floorplan and moved the centre straps to the routed top; its tree
came out the same way (833 ps), so the change of M8 and M9 alone moved the tree, although no
signal and no clock net uses those layers. Run 14 (``c769466``) keeps run 11's grid in the
floorplan (its tree: 738.6 ps, as before) and draws grid D's M8 and M9 and the centre straps
on the routed top, at the start of the timing ECO:

- ``flow/vallenar_gse/upper_grid.tcl`` takes out M8, M9, their via arrays and the M9 pins,
  and draws M8 along each tile row (VSS 0.5 um below and VDD 0.5 um above each pin pair) and
  M9 across the die, both 1.6 um wide at 5.4 um with 1.1 um between straps, with the via
  arrays that the floorplan's grid uses for 1.6 um straps (387 straps, 26,928 via arrays);
- ``flow/vallenar_gse/tile_feed.tcl`` adds the three centre straps over each tile's body
  (48 straps, 1,248 via arrays) and routes again the signal nets on M7 in their way (18).

The first M9 list left the east edge's last VSS strap without vias, which the flow's final
report stopped on (``PSM-0069``); an M9 strap now stands only where both nets' M8 straps reach
under it (``6112ac2``, 384 straps, 26,784 via arrays).

Result
------

Run 14's whole sign-off run (``e75a7c1``, feed points taken again from its M9 straps)::

    drop/VDD: 0.96 % (6.73 mV at u_tile_3_1)
    drop/VSS: 1.27 % (8.91 mV at the centre of u_tile_3_3)

Both are within the top's 1.5 %, and the row is gone from ``signoff/pending``. (The run's
``ir`` check itself reads FAIL, only because the row was still in the pending list that the
run read when it started: ``nothing fails under the pending row vallenar_gse:ir``.) The ECO
read the routed top at +2.3 ps of setup and +4.6 ps of hold, against run 11's +7.6 and
+6.2 ps. We have not separated what the 18 rerouted nets and the ECO's new input hold
padding each cost, and the sign-off run's setup misses by 4.9 ps on one path (README, Open).
