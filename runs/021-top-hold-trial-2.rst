Top hold buffers at their cause: second trial, and the extraction gap
======================================================================

The first trial (``runs/020``) took the top from 10,840 to 1,661 hold buffers but missed setup
by 6 to 7 ps on ``east_tready``'s paths into the ``east_tdata`` registers. This run traced that
miss, changed the ECO's useful skew, built the top again in the working build (the tile of
release 1.1, unchanged) and ran the sign-off command's timing, power and placement checks on it
(``--only slack,clocks,electrical,placement,power,goals``; ``goals`` could not judge the bench's
figure in a partial run). It also measured the gap between the
flow's extraction and sign-off's, which now sets the ECO's hold margin.

Why the first trial missed setup
--------------------------------

Own timing sessions on release 1.1's and the first trial's final layouts (flow SDC, final SPEF,
both corners loaded):

- The data path from ``east_tready`` to the worst ``east_tdata`` register was faster in the
  trial (219.7 ps at SS against 236.4 ps). The loss was in the clocks: the input budget's
  reference register, picked by the SDC at the mean clock arrival, sat 6.7 ps later (743.0
  against 736.3 ps), and the capturing register 29.9 ps earlier (631.3 against 661.2 ps,
  early-derated).
- The ECO's useful skew would have moved it, but refused: it looked only at the 100 worst ends,
  and a step had to leave the register's launched paths twice the step over the margin. The
  ``east_tdata`` registers launch the ``east_tdata`` outputs, whose setup fell from 98.2 to
  41.9 ps, since the output budget's reference register in the trial shares less of the clock
  tree with them (clock reconvergence credit 16.4 ps against 64.1 ps). With an input slack of
  -6 ps the rule asked for 59 ps there.
- The -122.6 ps of hold seen in the first trial's ECO is the ECO's own first step. The ECO now
  prints hold after each step: right after the 124 hold buffers on setup paths under the margin
  are taken out, hold reads -112.93 ps (``u_ring_head`` scan ends); the take-back adds nothing
  worse than that.

What this trial changed
-----------------------

In the ECO's useful skew (``flow/vallenar_gse/eco.tcl``): every end within the 16 ps margin is a
candidate (2,000 paths instead of 100), up to three BUFx2 steps a register, and a step stands if
the register's launched paths still keep ``ECO_SETUP_MARGIN`` after it and the end gained; the
port skew bound (30 ps over the port registers' mean) is unchanged. The rest is the first
trial's (scan chains by clock leaf, setup-only repair at the tree stage, take-back on extracted
wires, ECO hold margin 6 ps).

Results
-------

ECO log (its own extraction)::

    worst slack max -71.24 / min -14.82               (routed, before the ECO)
    eco: 124 hold buffers on setup paths under the margin
    worst slack max -35.52 / min -112.93              (after they are taken out)
    eco: 162 clock delay buffers for useful skew, 49 taken back at the port skew bound, 0 where a
      launched path fell under the margin or the end gained nothing
    worst slack max 3.33                              (after the useful skew)
    hold_takeback: 4755 hold buffers taken back
    [INFO RSZ-0032] Inserted 167 hold buffers.
    worst slack max 5.35 / min 3.86                   (rerouted and extracted)

Sign-off command, partial run on this layout (``build/signoff_t2``, not a whole run):

- ``placement`` PASS, ``power`` PASS (4 of 4 items).
- ``slack`` FAIL, 34 of 36 items: setup met in every mode and corner; hold at FF misses by
  1.8 ps at one end, ``u_tile_3_3/sum_out_fz[24]`` to ``u_east_merge.receive_sum[624]``, a row
  sum with no buffer left on it. The ECO's extraction read that layout's worst hold at +3.86 ps.
- ``electrical`` FAIL, 9 of 13 items: slew 352.5 ps at SS (320 allowed) at
  ``u_east_merge.receive_sum[212]/D``, a row-sum net whose hold buffers were all taken back, so
  that the tile's pin drives the whole wire.

Hold buffers by class (``make hold-classes``, the buffer's class from the worst hold path through
its loads; tree / global route / ECO):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (run 16)
     - This trial
   * - Scan hops, top register to SI
     - 5,554 (4,228 / 1,193 / 133)
     - 350 (13 / 262 / 75)
   * - Row sums, tile to ``u_east_merge``
     - 2,759 (136 / 2,623 / 0)
     - 42 (3 / 39 / 0)
   * - West stream inputs
     - 932
     - 741
   * - Row heads (``g_row_head``)
     - 721
     - 237
   * - Weight generator
     - 386
     - 129
   * - East merge
     - 227
     - 24
   * - ``scan_in`` inputs
     - 96
     - 51
   * - Tile ``scan_out`` to ``scan_out`` port
     - 31
     - 57
   * - ``east_tready``
     - 2
     - 34
   * - ``east_tdata`` and ``east_tvalid`` outputs
     - 33
     - 2
   * - Other classes
     - 99
     - 22
   * - All
     - 10,840 (944.6 um2)
     - 1,689 (152.7 um2)

The top's own cell area, summed over the final DEF with the kit's LEF sizes (the sum that gives
sign-off's 13,317.28 um2 on release 1.1): 12,525.5 um2, of which 152.7 um2 hold buffers.

- ``clocks`` FAIL, 13 of 16 items: port skew in ``func`` at SS, TT and FF. Four input stage
  registers (``beat0_held``, ``record_valid``, ``record_waited``, ``ready``) sit 57.7 ps after
  the mean clock arrival at SS (37 ps allowed; release 1.1: 27.8 ps for the same registers).
- Figures of the partial run: setup +2.98 ps, hold -1.82 ps, cell area 12,526 um2, power
  77.04 mW for the top's own cells (the tiles' power enters only in a whole run, from the
  tile's own run).

Why the input stage came out late
---------------------------------

The four registers hang on ``clknet_leaf_41_core_clk``, one of six leaves under
``clkbuf_17_0__f_core_clk`` in the west strip. Placement of every buffer on that branch is the
same as in release 1.1, but its nets were routed longer: 270.0 um against 201.2 um for the net
that feeds the six leaves, 50.3 against 22.9 um for the one above (already so after detailed
routing, before the ECO). The heavier net slowed the leaf buffer from 51.4 to 77.0 ps at SS.
Own timing without derates put the six leaves 31 to 69 ps after the mean (release 1.1: 17 to
35 ps).

The routes differ because the placement around them does. The tree stage's repair, run for
setup alone, took out 2,001 buffers and put in 1,964 others and resized 12,474 cells (release
1.1's repair of setup and hold together only resized 6,655 and padded 5,880 hold buffers), and
the first global route of the next stage read a total congestion of 4,380 against 2,014.

Tried in timing sessions on this layout, not in the flow: no ungated ``core_clk`` leaf within
80 um of the input stage sits within 12 ps of the mean, so moving the late registers to another
leaf does not help; upsizing the branch's buffers (``clkbuf_17_0__f``, ``clkbuf_10_0_0``,
``clkbuf_11_0__f``, ``clkbuf_leaf_34``) brought the input stage's leaf to +21.8 ps but moved the
mean arrival over all registers by 11 ps, a large change to make after routing.

The extraction gap
------------------

``make hold-gap`` times one routed top twice, once with the flow's final extraction and once with
the sign-off run's per-corner extraction, and compares hold end by end (flow minus sign-off):

.. list-table::
   :header-rows: 1

   * - Layout, FF
     - Register ends
     - Median / 99 % / max
     - Ends under 10 ps at sign-off: 99 % / max
     - Port ends
   * - Release 1.1 (the clean checkout of ``runs/019``)
     - 16,299
     - +0.32 / +3.48 / +8.16 ps
     - 382: +5.20 / +5.49 ps
     - +6.62 to +34.05 ps
   * - This trial
     - 16,875
     - +0.35 / +3.42 / +6.52 ps
     - 559: +5.17 / +5.89 ps
     - -3.49 to +5.95 ps

The port ends differ by the reference register that each session picks; the register ends by
extraction alone. The ECO's 6 ps margin therefore left at most 0.1 ps on the ends that sign-off
reads near zero, and the row-sum end above, rerouted after the take-back, came out of the ECO at
+3.9 ps, under its own margin.

Decided
-------

- The skew change closes setup at sign-off; kept.
- ``ECO_HOLD_MARGIN`` goes to 8 ps, 2 ps over the largest gap measured, with the reason beside
  it in the top's configuration.
- The ECO gets a second round on its own rerouted extraction: slew and capacitance repair (10 %
  in hand) and hold repair, with the inputs' flat-timing budget, then only the touched nets are
  routed again.
- The tree stage's repair is the open question: ``runs/022`` builds the top twice from the tree
  stage on, once with release 1.1's repair of setup and hold there and once with a setup-only
  repair that takes out no buffers.
