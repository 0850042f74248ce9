Run 26: reset pulses of one edge, flat timing that fails, and a new top layout
==============================================================================

Cause
-----

A reset pin that the synchroniser sampled low at a single edge was not a full reset. The reset
reaches its registers at three depths: straight from the synchroniser (the port registers),
through one registered copy (the strips and the ring head) and through a second copy in each
tile. With a one-cycle pulse at the synchroniser's output each copy was high for one cycle, at
edges 3, 4 and 5, so no copy overlapped the copy that fed it:

- core: the east merge's ``east_tvalid`` cleared at edge 3 and reloaded at edge 4 from the
  strip's next record, and ``align_valid`` cleared at edge 4 took the tiles' old atom wave at
  edge 5, so force records of dropped atoms left the block; at 1 lane ``west_tready`` rose one
  cycle late.
- ring: with ``ring_commit`` held high, the port registers cleared at edge 3 only, so T fell at
  edge 4 and the copies loaded the tiles' chains before these cleared at edge 5.

Fix
---

``8fde6c5``: each reset synchroniser holds its output high for at least three cycles (three flops
of history and an OR), so every depth clears at one common edge. A pulse sampled low at one or
two edges acts as one sampled at three; longer pulses end at the same edge as before. The change
is in the top only; the tile's RTL, netlist and layout are unchanged. The interface document's
Resets section gives the edges for short pulses (``d2fb542``).

``a5c6566`` adds the bench run ``reset_pulse`` (core pulses of 1 to 4 edges at six phases of a
full-rate stream, then a ring pulse of one edge with ``ring_commit`` high) as the twelfth bench
run at both levels, and ``make check-lanes1`` for the one-lane build.

.. list-table:: Bench runs, seed 10, in the simulator
   :header-rows: 1

   * - Run
     - Before ``8fde6c5``
     - At ``8fde6c5``
   * - ``reset_pulse``, 2 lanes
     - BENCH FAIL, ``core reset pulse low at 1 edges: west_tready is 1 after edge 4, expected 0``
       (with the ``west_tready`` checks taken out of a scratch copy: ``force record
       01084cf5...0683 presented with no atom record outstanding``)
     - BENCH PASS, 24 pulses drop 392 atom records in flight, 797 force records checked
   * - ``ring_reset_pulse``, 2 lanes
     - BENCH FAIL, ``force record 24: expected 000...0, got 80000000800000008000000000000000``
     - BENCH PASS
   * - ``reset_pulse`` and ``ring_reset_pulse``, 1 lane
     - BENCH FAIL, the same two lines
     - BENCH PASS
   * - ``reset_pulse``, seeds 1 to 15, 2 and 1 lanes
     - 15 of 15 fail
     - 15 of 15 pass

Flat timing
-----------

``scripts/flat_timing.tcl`` now exits 1 after writing its figures when a slack that it reports,
or either total, is negative, and prints one ``MISS`` line naming each path. Its first run on the
new layout (the flow of ``8fde6c5``, built in a scratch checkout) failed::

    flat_timing: MISS SS overall setup slack -29.6 ps from east_tready to u_east_merge.east_tdata[87]$_DFFE_PP_/D
    flat_timing: MISS SS setup total negative slack -1732.4 ps
    flat_timing: MISS FF overall hold slack -1.7 ps from u_east_merge.east_tdata[46]$_DFFE_PP_/QN to east_tdata[46]
    flat_timing: MISS FF hold total negative slack -6.9 ps

Every miss was a port path, timed against a reference register inside a tile
(``u_tile_0_1/u_bank_control.u_grid_bank.hold_word[0]``, clock at 871.8 ps). Read flat, the SDC's
``at_mean_arrival`` takes the mean over all 118,417 registers (820.4 ps at SS, 492.5 ps at FF),
where the top's sign-off, which sees the tiles as blocks, takes the mean over the top's own 11,857
(781.4 and 477.9 ps). ``6b8b350`` reads a copy of the SDC in which the helper's register list leaves
the tiles' registers out, and prints the reference used. The same layout then gave SS setup
+9.9 / hold +4.9 ps and FF setup +125.7 / hold +0.2 ps, with no negative total; the stall and
broadcast paths do not depend on the reference. ``make check-negative`` runs the script at SS with
300 ps of uncertainty (``tests/cases/bad_flat_timing.tcl``) and expects it to fail.

Run 26: make signoff at 6b8b350
-------------------------------

One ``make -j2 signoff SIGNOFF_TOP_RECORD=--record`` in a fresh clone at ``d2fb542`` with an empty
build folder, 17:23 on 2026-12-22, on the same machine (15 cores, 47 GB). At 17:47, during the
top's flow, the checkout moved to ``6b8b350``, which changes only ``scripts/flat_timing.tcl``,
read by the last step alone. A scratch build of the flow of ``8fde6c5`` ran beside the first half
hour (the first flat timing run above, on the same layout: its top's netlist, DEF and GDS are byte
for byte this run's).

- ``gse_tile``: 17:26:14 to 17:53:40 at 7 jobs, SIGNOFF PASS, 29 checks passed, ``record`` 17 of
  17. The tile's flow, netlist and layout are release 1.1's; its bench runs the twelve runs.
- ``vallenar_gse``: 17:53:40 to 18:43:28 at 12 jobs, SIGNOFF PASS, 29 checks passed (``record``
  not applicable in the recording run), ``goals`` 4 of 4 (cell area 12,548.6 um2, power
  804.25 mW), ``slack`` 36 of 36, ``clocks`` 16 of 16, ``mutants`` 30 of 30 and 18 of 20 (survivors
  96 and 113, as before), ``drc`` 3 of 3 in 2,981 s. Setup +10.98 ps at SS (``east_tready`` into
  ``east_tdata[72]``), hold +2.55 ps at FF (``u_input_stage.beat0[22]`` into a ring head scan
  input), ``east_tdata`` output hold at FF +59.1 ps, port skew 23.6 ps at FF.
- Own checks from 18:43: floorplan, threshold-voltage share (top 19.8 % SLVT over the block),
  four-state reset, frozen pipeline, one-lane runs and the tile's scan flush passed; then::

      FAIL check_skew: core_clk skew 121.0 ps at SS exceeds 120 ps, from u_ring_head.u_commit_sync.stage2$_DFF_P_/CLK to u_tile_0_2/u_bank_control.u_grid_bank.u_bank.u_macro/clk

  and make stopped, so the top's scan flush, the bank clip check and flat timing did not run on
  this layout in this run (flat timing had passed on it in the scratch build, above).

.. list-table:: Skew across the hierarchy at SS, run 26 (``make check-skew``)
   :header-rows: 1

   * - Sinks
     - Earliest (ps)
     - Latest (ps)
   * - top's own registers (11,857)
     - 760.2
     - 822.1
   * - tiles' registers
     - 800.5
     - 846.9
   * - tiles' banks
     - 859.3
     - 881.2

The new RTL's synthesis and placement gave the top's tree a different shape from release 1.2's:
its registers now sit at a mean of 785.7 ps at SS (sign-off's figure) against 697 ps, and the
ECO's two buffers before each tile, added in run 24 for the opposite case (the top's latest
register after the tiles' earliest), now put the tiles too late. ``make release-gse_tile`` in the
same checkout, 18:47:29 to 19:09:47 at 7 jobs beside the own checks: SIGNOFF PASS, 29 passed.

Fix: ``cd1e335`` sets ``ECO_TILE_CLOCK_STAGES`` to 1, which is expected to put the tiles about 25 ps
earlier (runs/024 measured 24.7 ps for one stage). The tree and everything before the ECO are
unchanged, so the top's registers stay where they are.

Run 27: one ECO buffer before each tile, at cd1e335
---------------------------------------------------

The same checkout, moved to ``cd1e335`` at 19:08. ``make vallenar_gse-views`` kept the tile's
stages and rebuilt the top's from the floorplan (its configuration is hashed by every stage);
the netlist is run 26's, and the tree and everything before the ECO came out as in run 26. The
ECO ended at setup +11.53 ps and hold +8.25 ps on its own extraction (run 26: +11.62 / +8.23).
``make check-skew`` and flat timing ran first, alone, as a gate before the whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (two buffers)
     - Run 27 (one buffer)
   * - Skew across the hierarchy at SS / FF
     - 121.0 ps / not run
     - 96.9 / 63.7 ps
   * - Insertion at SS / FF
     - 881.2 ps / not run
     - 857.0 / 513.0 ps
   * - Flat setup / hold at SS
     - +9.9 / +4.9 ps
     - +11.1 / +4.9 ps
   * - Flat setup / hold at FF
     - +125.7 / +0.2 ps
     - +125.6 / +0.2 ps
   * - Sign-off setup at SS / hold at FF
     - +10.98 / +2.55 ps
     - +9.60 / +2.55 ps
   * - Cell area of the top's own / power
     - 12,548.6 um2 / 804.25 mW
     - 12,544.5 um2 / 804.20 mW
   * - Hold buffers (``make hold-classes``)
     - 2,502, 212.3 um2
     - 2,483, 210.3 um2
   * - Port skew at FF / clock skew at sign-off
     - 23.6 / 56.9 ps
     - 23.7 / 57.7 ps

- ``vallenar_gse`` whole run (``make -o signoff-gse_tile signoff-vallenar_gse
  SIGNOFF_TOP_RECORD=--record``): 20:03:23 to 20:53:40 at 12 jobs, SIGNOFF PASS, 29 checks
  passed, ``goals`` 4 of 4, ``slack`` 36 of 36, ``clocks`` 16 of 16, ``ir`` 0.96 / 1.27 %,
  ``mutants`` 30 of 30 and 18 of 20, ``coverage`` 100 % of lines and branches, ``drc`` 3 of 3 in
  3,005 s. Setup +9.60 ps at SS (``east_tready`` into ``east_tdata[72]``), hold +2.55 ps at FF
  (``u_input_stage.beat0[22]`` into ``u_ring_head.coefficients[40]``'s scan input), thinnest
  output hold at FF +54.9 ps. The figures went to ``runs/signoff.csv`` (``8124a10``).
- The tile's whole run is run 26's: the tile's inputs are the same at ``cd1e335``, and its
  stages were kept.
- Hold buffers by class (tree / global route / ECO): west stream inputs 977 (72 / 905 / 0),
  top-to-top scan hops 485, weight generator 458, row heads 214, ``east_tdata`` outputs 140, the
  rest 209; no row-sum buffer. ``make hold-gap`` on run 26's layout: over the register ends
  under 10 ps at sign-off, the flow's extraction reads hold up to 7.85 ps better than
  sign-off's (margin 8 ps); over the port ends, from 1.87 ps worse to 5.58 ps better.
- Own checks (``make handoff equiv checks vallenar_gse-flat_timing``) from 20:34, beside the
  last 20 minutes of the whole run, to 21:43:11, exit 0, beside the top's release run
  from 21:00. Hand-off SDC check: top func FF hold +8.25 ps (project SDC and written), the
  tile's figures as in release 1.0; equivalence of the top's final netlist exit 0 in 12 s (the
  tile's kept from run 26); floorplan and pin checks, threshold-voltage share (top 7.9 % of
  81,400 cells, block 19.8 % of 1,001,912), four-state reset, frozen pipeline, one-lane runs,
  scan flush 9 of 9 and 45 of 45 chains, skew 96.9 ps at SS and 63.7 ps at FF, the bank clip
  check and flat timing (SS +11.1 / +4.9 ps, FF +125.6 / +0.2 ps, no negative total) pass.
- ``make vallenar_gse-flat_timing_negative`` on this layout: exit 2 with ``flat_timing: FAIL SS:
  12 negative slack figure(s)``, as ``make check-negative`` expects. ``make check-lanes1-bad``
  (in the working checkout): ``lanes1: FAIL reset_pulse seed 10, exit 1``, exit 2. The rest of
  ``make check-negative`` was not run this round; its checks and bad inputs are unchanged.

- ``make release-vallenar_gse SIGNOFF_TOP_JOBS=9`` at ``8124a10`` (``runs/signoff.csv`` of this
  run committed), 21:00:24 to 22:05:37, beside the own checks: SIGNOFF PASS, 30 passed,
  ``record`` included. With the tile's release run of run 26 this is release 1.3.

Not checked
-----------

- The bench's gate-level runs of ``reset_pulse`` ran only inside the sign-off command's
  ``gatesim`` (24 of 24 passed at each level); the one-lane build was simulated on the RTL only.
- The ECO's tile stage count is set by hand; one is right for this layout's tree, not derived.
