Top: runs 10 and 11, port buffers, late stall copies and a timing ECO
=====================================================================

Run 10 is the first top layout that the sign-off command's timing and electrical checks pass.
It starts from run 9's flow (commit ``d261693``) and adds three changes, committed at
``3a044c8``:

- Port buffers. After setup repair, every switching port whose net met logic or a tile pin
  directly gets a BUFx4 at its pin (300 ports). Run 7 had failed ``electrical`` on 15 ports.
- Row stall copies clocked late. After the tree, each row copy's clock pin gets BUFx2 stages
  until it follows the mean of the top's registers by 35 ps (two stages, from 723 to 734 ps
  up to 759 to 770 ps against a mean of 727 ps), which moves slack from the copies' outputs
  to the ``east_tready`` path that missed by 27.3 ps on run 7.
- A timing ECO after detailed routing, before the fill cells (``flow/vallenar_gse/eco.tcl``).

Why the ECO
-----------

With the first two changes alone, the flow's own repair on global routes reported the
``east_tready`` path at -12.6 ps and everything else met, but the sign-off command (run
``top_slack``) read the routed layout differently::

    OPEN  slack   setup/func/SS: -0.047453 ns, west_tlast to u_input_stage.record_valid/D;
                  92 of 34434 endpoints miss
                  hold/func/FF: -0.020823 ns, u_east_merge.total_sum[19]/QN to
                  u_east_merge.force_value[3]/SI; 105 of 33690 endpoints miss

The setup misses were the stream ports: 87 ends of the output register behind
``east_tready``, the input stage behind ``west_tlast`` and ``west_tvalid``, and two row stall
copies. Each path carried hold buffers (up to 8 on ``west_tlast``) that the pre-route repair
had put in for the 15 to 20 ps of extra hold margin that ``input_hold.tcl`` gives the input
ports for flat timing. The hold misses were scan hops between the east strip's gated
branches, where the strip's rows were too full for the pre-route repair to pad them.

The ECO extracts the routed wires (its figures were within 3 ps of sign-off's: -45.2 ps setup
and -23.5 ps hold before the round), removes the hold buffers on setup paths under a 15 ps
margin (70 buffers), repairs setup, delays the clock of a register whose input still misses
by a BUFx2 where the paths it launches keep the margin (3 buffers), repairs hold to 6 ps
(200 buffers), legalizes only the new and resized cells and reroutes the nets that they
touch.

.. list-table:: Run 10, before and after the ECO (ps)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, extracted, flow
     - -45.2
     - +7.9
   * - Hold, extracted, flow
     - -23.5
     - +6.2
   * - Setup, sign-off (every mode and corner)
     - -47.5
     - +2.0
   * - Hold, sign-off (every mode and corner)
     - -20.8
     - +2.6
   * - Router violations
     - 0
     - 0

The sign-off figures after the ECO come from run ``top_slack2`` (slack and electrical only).
The top's cell area is 234,481 um2 with the tiles (87 % of the core rows), and the final
netlist has 10,832 hold buffers.

Run 11: skew across the hierarchy
---------------------------------

``check-skew`` on run 10 measured 120.9 ps at SS against the 120 ps limit: the tiles'
registers at 619 to 652 ps, the top's own at 659 to 741 ps (the latest in the east strip's
gated branches). The tree step had put one 27 ps buffer before each tile clock pin for a
38 ps shortfall judged on global routes. Run 11 (commit ``3bea6fc``) has the ECO add one more
BUFx4 stage before each tile clock pin ahead of its repair.

.. list-table:: Runs 10 and 11 (ps)
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Skew across the hierarchy, SS
     - 120.9
     - 97.3
   * - Tiles' registers, SS
     - 619 to 652
     - 643 to 677
   * - Setup / hold, sign-off, slack and electrical only
     - +2.0 / +2.6
     - +2.3 / +2.7
   * - Setup / hold, extracted, after the ECO
     - +7.9 / +6.2
     - +7.6 / +6.2
   * - ECO cells new or resized
     - 251
     - 270

A clean build of the committed flow in a separate checkout reproduced run 10's final
netlist and DEF byte for byte.

Static drop
-----------

The sign-off run on run 10 (``vallenar_gse``, whole) read 5.33 % on VDD and 4.92 % on VSS
against the top's share of 1.5 %, fed at the 25 um bump checkerboard. The worst node is
the centre of a tile. Its current file shows why: the command feeds each tile's whole
45.46 mW (64.9 mA) into the nodes at the tile's centre x on its nine M6 supply straps,
and 64.9 mA flows along those 0.288 um straps to the nearest top M7 straps 5 to 6 um away.
That lateral flow in the tile's own pin straps is about 27 mV of the 37 mV. The tile's own
run, which places its cells' current where they are, reads 0.68 %. The top's own cells,
in the strips, see at most 0.9 % in the same run.

Straps of the top's M7 at each tile's centre, wider M7 over the tiles and a 20 um bump
pitch would lower the figure that the command reads, but by our estimate not below 1.5 %
while it concentrates each tile's load, so the layout was not changed for it and the item
stays open.

Flat timing across the hierarchy
--------------------------------

.. list-table:: Flat timing (ps)
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 10
     - Run 11
   * - SS setup / hold
     - +3.0 / -8.5
     - +13.5 / -12.6
     - +13.5 / +2.9
   * - FF setup / hold
     -
     - +129.1 / -18.4
     - +137.2 / -5.8
   * - Stall paths, SS setup / hold
     - +56 / +27
     - +68 / +90
     - +66 / +90
   * - Broadcast from the row heads, SS setup / hold
     - +106 / +82
     - +75 / +108
     - +98 / +82

The remaining flat miss is hold at FF from ``east_tready`` into the output register, where
flat timing counts the port budget from the mean over all sinks, the tiles' earlier
registers included; the sign-off check reads +2.7 ps there.

Still open after run 11: the flow reaches sign-off's slack only through the ECO, so a change
upstream needs the ECO's margins checked again, and the input hold margins that the ECO
takes back on setup-critical ports were set for flat timing.
