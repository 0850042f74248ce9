Top: where the hold buffers sit, and why
========================================

We measured the run 11 layout, flow at ``3bea6fc`` (its final database, DEF, netlist and
SPEF). It holds 10,832 hold buffers (instances named ``hold*``), 944.2 um2 and 12 % of the
top's 89,129 placed cells without fillers, taps and end caps. The other repair prefixes in the
netlist are ``rebuffer`` (3,591 buffers and inverters of setup repair) and ``load_slew``
(1,282, slew repair). The flow's own scripts add ``port_buffer`` (267), ``scan_en_tree``
(342), ``scan_hop`` (62), the tree's ``clkbuf`` cells and the clock delay stages
``tile_clock_delay``, ``eco_tile_clock`` (16 each), ``stall_clock_delay`` (8) and
``eco_clock_delay`` (3). Only ``hold*`` counts below.

``scripts/hold_buffer_classes.tcl`` walks every hold buffer back through buffers and inverters
to its source and forward to its loads (4,944 of them). Each load takes the class of the worst
hold path through it, from that path's startpoint and endpoint, and each buffer takes the class
of its loads (260 buffers serve more than one class and take the first in the script's order).
The script then times the layout in eight views, one session of the router's timing engine each
(four threads, under 5 GB):

- the top at FF and SS, in ``func`` and ``shift``, with the flow's final SPEF;
- the top at FF and SS in ``func`` with the sign-off run's own extraction of the same layout;
- the project's flat timing check at FF and SS, with the SDC read before the SPEF as that check
  reads it (this reproduces its −5.8 ps at FF and +2.9 ps at SS).

``HOLD_CLASSES_STEP`` picks the step (``names``, ``top``, ``flat`` or ``summary``), and
``HOLD_CLASSES_CORNER``, ``HOLD_CLASSES_MODE`` and ``HOLD_CLASSES_SPEF`` pick the view.
``HOLD_CLASSES_REMOVE`` names buffers to take out in memory for a trial. The ``names`` step
tells the stage that inserted each buffer from the databases after the tree and after routing.
The ``summary`` step runs in ``tclsh`` and writes ``classes.tsv`` and the buffer lists into
``build/holdbuf_work``. This run read copies of the run 11 files taken into that folder, so that
a rebuild of ``build/`` could not change them halfway.

Where they sit
--------------

Every hold buffer stands in a strip, apart from 29 in the row channels. The column channels
hold none, because they have no rows. The east strip's rows (3,604 um2) carry 351.0 um2 of
hold buffers beside 2,451.9 um2 of other cells. The row channels' 13,010 um2 of rows carry
116.5 um2 of cells in all.

.. list-table:: Hold buffers by class, run 11 (area in um2)
   :header-rows: 1

   * - Class
     - Buffers
     - Area
     - West strip
     - East strip
     - Row channels
     - Tree / global route / ECO
   * - Scan hops, top register to SI
     - 5,550
     - 473.1
     - 4,734
     - 815
     - 1
     - 4,228 / 1,193 / 129
   * - Scan hops, tile ``scan_out`` to ``scan_out`` port
     - 31
     - 2.4
     -
     - 31
     -
     - 15 / 16 / 0
   * - Tile to top, row sums into ``u_east_merge``
     - 2,759
     - 254.4
     -
     - 2,759
     -
     - 136 / 2,623 / 0
   * - Tile to top, ``atom_out_charge``, ``atom_out_late``, through logic
     - 40
     - 3.6
     -
     - 40
     -
     - 2 / 38 / 0
   * - Top inputs, west stream
     - 929
     - 85.4
     - 929
     -
     -
     - 923 / 0 / 6
   * - Top inputs, ``scan_in``
     - 96
     - 8.0
     - 68
     -
     - 28
     - 82 / 7 / 7
   * - Top inputs, ``ring_in``, ``ring_shift``, ``east_tready``
     - 11
     - 0.9
     - 10
     - 1
     -
     - 10 / 0 / 1
   * - Top outputs, ``east_tdata``, ``east_tvalid``
     - 33
     - 3.5
     -
     - 33
     -
     - 33 / 0 / 0
   * - Top to top, into the row heads
     - 721
     - 60.7
     - 721
     -
     -
     - 152 / 553 / 16
   * - Top to top, weight generator
     - 386
     - 31.4
     - 386
     -
     -
     - 148 / 226 / 12
   * - Top to top, east merge
     - 227
     - 17.2
     -
     - 227
     -
     - 35 / 163 / 29
   * - Top to top, input stage and ring head
     - 49
     - 3.6
     - 49
     -
     -
     - 45 / 4 / 0
   * - Tile to tile, into a tile from top logic, stall copies
     - 0
     -
     -
     -
     -
     -
   * - Total
     - 10,832
     - 944.2
     - 6,897
     - 3,906
     - 29
     - 5,809 / 4,823 / 200

Why each class has them
-----------------------

Lines from the three repairs (tree stage on placement parasitics, global route stage, ECO on
extracted wires)::

    4_1_cts.log       [INFO RSZ-0046] Found 3235 endpoints with hold violations.
                      0 | ... | -106.496 | -25354.107 | u_input_stage.record_beat1\[106\]$_DFF_P_/D
                      [INFO RSZ-0032] Inserted 5880 hold buffers.
    5_1_grt.log       [INFO RSZ-0046] Found 1936 endpoints with hold violations.
                      0 | ... |  -87.394 | -27438.441 | u_east_merge.receive_sum\[630\]$_DFF_P_/D
                      [INFO RSZ-0032] Inserted 4826 hold buffers.
    5_3_fillcell.log  eco: 70 hold buffers on setup paths under the margin
                      [INFO RSZ-0032] Inserted 200 hold buffers.

The table below gives, for the ends that each class serves, the worst hold slack with the
buffers, the delay that the chain adds, and the slack without them: measured at FF in the top
with every hold buffer taken out in memory (worst −76.7 ps), and for flat timing estimated as
its slack less the chain's delay. The last columns sort the ends by the lower of the two
figures, against the flow's 8 ps ``HOLD_SLACK_MARGIN``.

.. list-table:: Hold at the ends of each class, FF (ps)
   :header-rows: 1

   * - Class
     - Ends
     - With, top / flat
     - Chain, median
     - Without, top / flat
     - Ends failing / within 8 ps / above
     - Can go (um2)
   * - Scan hops, top to SI
     - 2,813
     - +6.2 / +6.2
     - 22.3
     - −49.2 / −49.4
     - 1,488 / 911 / 414
     - 3,302 (268.3)
   * - Scan hops, tile to port
     - 23
     - +24.1 / +41.7
     - 20.6
     - −0.5 / +6.2
     - 1 / 1 / 21
     - 23 (1.9)
   * - Row sums
     - 441
     - +64.2 / +63.3
     - 91.7
     - −14.3 / −17.5
     - 46 / 80 / 315
     - 2,674 (246.4)
   * - Other tile to top
     - 15
     - +44.7 / +43.8
     - 17.0 to 38.0
     - +11.0 / +9.1
     - 0 / 0 / 15
     - 40 (3.6)
   * - West stream
     - 219
     - +14.8 / −0.8
     - 88.5
     - −76.7 / −90.5
     - 219 / 0 / 0
     - 176 (14.2)
   * - ``scan_in``
     - 39
     - +16.4 / +0.9
     - 28.2
     - −69.4 / −88.0
     - 36 / 3 / 0
     - 33 (2.6)
   * - ``ring_in``, ``ring_shift``, ``east_tready``
     - 13
     - +21.1 / +5.5
     - 19.3 to 49.7
     - −11.5 / −13.8
     - 13 / 0 / 0
     - 6 (0.4)
   * - Outputs
     - 33
     - +26.3 / +15.8
     - 21.6
     - +22.0 / −5.4
     - 8 / 23 / 2
     - 0
   * - Row heads
     - 469
     - +6.9 / +6.9
     - 31.1
     - −31.1 / −28.7
     - 123 / 31 / 315
     - 558 (45.9)
   * - Weight generator
     - 430
     - +6.9 / +6.9
     - 16.7
     - −15.7 / −19.7
     - 23 / 189 / 218
     - 366 (29.7)
   * - East merge
     - 394
     - +9.8 / +9.8
     - 20.7
     - −12.7 / −13.0
     - 60 / 45 / 289
     - 196 (14.7)
   * - Input stage, ring head
     - 55
     - +15.6 / +15.6
     - 10.8 to 11.1
     - +4.7 / +3.2
     - 0 / 24 / 31
     - 49 (3.6)

- Scan hops are half of all hold buffers. A hop from QN to the next SI has no logic, so it needs
  padding wherever the capturing register sees the clock later than the launching one: 1,488
  of the 2,813 hops would miss, by up to 49 ps. The tree stage put in 4,228 of these buffers
  on placement parasitics. Their worst end keeps +6.2 ps, yet 1,325 hops would meet hold
  without any buffer, 414 of them by more than the margin.
- The row sums were padded on global routes, which read ``receive_sum`` at −87.4 ps. On the
  extracted layout these ends keep 64.2 ps at worst with a median chain of 7 buffers (91.7 ps),
  and 395 of the 441 would pass with no buffer at all, 315 of them by more than the margin.
  Part of the gap is run 11's ECO, which put one more BUFx4 before each tile clock pin after
  these buffers were sized. It delays every tile's launch by 17.7 to 17.8 ps at FF and adds
  that much to every tile-to-top hold path.
- The top inputs carry the input padding of ``input_hold.tcl`` (15 ps below the SDC's
  earliest arrival, 20 ps for the tiles' ``scan_in``). At the worst end of the west stream,
  ``scan_in`` and ``east_tready``, flat timing reads 15.5 to 15.6 ps less than the top's own
  timing, so the padding is what the flat check asks for: with it, the west stream reads
  −0.8 ps in flat timing. Without buffers 268 of the 271 input ends would fail.
- The outputs keep +26.3 ps in the top, but the view with the sign-off run's extraction reads
  ``east_tdata`` at −9.4 ps with every buffer in place, where the sign-off run reads +2.7 ps
  worst. The port budgets count from the register that the SDC picks near the mean clock
  arrival when it is read, and that pick differs between the sessions.
- Tile-to-tile hops, the row heads' waves into column 0 and the stall copies need none. Through
  the tiles' own pins at FF, hold is +43.3 ps on ``atom_in``, +50.2 ps on ``weight_in`` and
  +37.4 ps on ``sum_in`` of columns 1 to 3, +25.9 and +52.5 ps on ``atom_in`` and ``weight_in``
  of column 0, and +70.0 ps or more on ``stall``. Flat timing agrees within 1.1 ps. The six hold
  buffers on paths from a stall copy serve its SI hop and are counted with the scan hops.

The margins stack on the specification's 8 ps hold uncertainty (Physical targets), which both
checks already hold. The tree and global-route repairs aim at ``HOLD_SLACK_MARGIN`` (8 ps)
more, the inputs at 15 or 20 ps more again, and the ECO at 6 ps. A BUFx2 adds 10.4 ps and a
BUFx4 14.1 ps at FF (medians), so a chain overshoots its aim by up to one buffer. Of the 4,944
ends, 2,017 would fail a check without buffers, 1,307 would pass within the 8 ps margin, and
1,620 would pass by more. The buffers of the last group answer no margin. They come from the
estimates before routing and, for the row sums, from the later tile clock stage. Since
``84841ac`` the ECO also repairs the inputs to 10 ps below the SDC's earliest arrival, which
the run 11 layout predates.

What could be taken back
------------------------

A buffer can go where every end that it serves keeps zero hold slack in all eight views after
its own delay is taken off. Taken shortest first, that allows 7,423 buffers (631.3 um2): 3,906
in the west strip, 3,505 in the east strip and 12 in the row channels. Most are scan hops
(3,302), row sums (2,674) and row heads (558). Inputs keep all but 215 and the outputs keep
all, since the flat check and the port reference need theirs. Setup allows it, because taking a
buffer back only shortens its paths, and the trial below leaves the worst setup unchanged. The
ends where it would help most are the west stream (14.6 ps of setup at SS), the weight
generator (19.5 ps), the east merge (19.8 ps), ``east_tready`` (20.1 ps) and ``scan_in``
(21.1 ps).

A removal trial took the 7,423 out in memory and timed the top again. Joined nets lose their
extracted wires in the trial, which reads hold on them worse than a reroute would. A first list
of 7,463 left hold at −11.9 ps at FF, worst on row-head ends, so the 47 buffers above the ends
that it left below zero stay in::

    top_FF_func_without_removable 7423 of 7423 hold buffers removed, worst hold 0.01 ps, worst setup 118.71 ps
    top_SS_func_without_removable 7423 of 7423 hold buffers removed, worst hold 1.25 ps, worst setup 7.48 ps
    top_SS_func_signoff_spef_without_removable 7423 of 7423 hold buffers removed, worst hold 1.16 ps, worst setup 2.38 ps

The ``shift`` views read the same as ``func``. With the sign-off run's extraction at FF, only
the ``east_tdata`` outputs read below zero, at −10.4 ps against −9.4 ps before, for the reason
given above, and every other end keeps 0.0 ps or more. Keeping 3 ps in every view instead of
zero leaves 6,739 buffers that could go (573.5 um2), and keeping the ECO's 6 ps leaves 5,983
(511.6 um2), by the same sums without a trial.

Not checked: the TT corner, a trial in flat timing (its figures are sums), slew and
capacitance on the joined nets, a reroute, and the sign-off command itself. The flat check's own
figure depends on the order in which it reads its inputs. Read with the SPEF before the SDC,
it gave −1.7 ps at FF against its usual −5.8 ps.
