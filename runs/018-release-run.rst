Make signoff from a clean checkout, the port registers' skew, and the release runs
==================================================================================

Each run below started from a clone of the repository in a folder of its own, with ``build/``
a link to an empty cache folder, on a machine of 15 cores and 48 GB that had just started
(nothing from earlier sessions on it). The README's "Getting started" was followed as written.

First clean run (``11f8044``)
-----------------------------

``make -j2 signoff`` started at 02:21:56. During the run the checkout was pulled to
``41f48f0``, which changes only the Makefile's sign-off job counts and the tools' README,
neither of them a stage input.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - From, to
     - Time
   * - Tile flow, synthesis to views (8 threads)
     - 02:22:09 to 02:25:28
     - 3 min 19 s
   * - Top flow, synthesis to views (8 threads)
     - 02:25:28 to 02:48:30
     - 23 min 2 s
   * - Tile's whole sign-off run, 7 jobs, beside the top's flow
     - 02:25:28 to 02:54:22
     - 28 min 54 s
   * - Top's whole sign-off run, 12 jobs
     - 02:54:22 to 04:12
     - about 78 min; the DRC deck 4,662 s of it (555 windows)

Verdicts::

    SIGNOFF PASS gse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vallenar_gse (not signed off): 27 passed; failed: routing, clocks; open: drc;
      not applicable: frozen, antenna, rebuilt, faults

The top's final DEF gave the same figures as run 15 of the earlier machine, to the last digit
that the run records (setup +10.359 ps, hold +1.489 ps). Its two failures:

- ``routing`` could not run: the kernel stopped one of its router sessions for want of memory
  (``openroad exited with -9``), because a release run of the tile had been started beside the
  top's run (below). Its other five items passed.
- ``clocks`` failed on the port registers' skew::

      fail port_skew/func/SS/core_clk: 0.04288 ns (at most 0.037),
        u_east_merge.east_tdata[100]$_DFFE_PP_/CLK at 0.741, mean 0.6981; 2 of 371 port registers over

  Run 15's ECO skews a register to a 16 ps margin with up to two buffers at its clock pin
  (``runs/017``). It gave ``east_tdata[100]`` two (46 ps) and the row stall copies one or two
  on top of the 35 ps that the tree gives them. Only the slack check had been run on run 15.

``drc`` stayed open on M4.W.3 alone (2,992 markers in the deck's 555 sampled windows; run 14's
run counted 3,080 in its own), so version 1.6d
of the command still counts the via arrays on the banks' pins at the top, and the 'tool:' row
stands. Everything else passed: lock, size, placement, structure, design, bench, crossings,
coverage, grid, equiv, electrical, macros, parasitics, slack, corners, rtl, gatesim, power,
exceptions, constrained, sdc, mutants, lvs, ir, levels, goals and record.

Two faults of the procedure, both fixed
---------------------------------------

- A release run of the tile was started from the same checkout with its job count on make's
  command line. Every stage hashes make's command-line variables, so the tile's stages from
  synthesis on started again. The run was stopped within a minute. Synthesis is deterministic
  (a fresh synthesis in a scratch folder gave the same netlist byte for byte), the stamps were
  recomputed with the stages' own hash commands and checked against the untouched route
  stamp. The synthesized netlist was written again with the same bytes (compared); the floorplan,
placement and tree databases were written again by the same steps and not compared, and no
later stage's files, the ones that the tile's run reads, were touched. The Makefile now keeps the
  sign-off job counts out of the variables that reach the stages (``41f48f0``).
- That release run, beside the top's whole run, took the memory that the top's router session
  needed (above), and three of its own gate-level builds were stopped as well. A whole or
  release run now goes alone, or beside the flow only.

Run 16: the port registers' skew
--------------------------------

The sign-off command holds every register on a port path to within 5 % of the period (37 ps)
of the mean clock arrival over those registers, unless the configuration lists it as an offset
("registers clocked apart for pin timing"). Timed flat in a session of our own on run 15's
layout (func, SS, extracted wires), the 372 ``core_clk`` port registers averaged 739.8 ps, and
the latest were::

    785.6  u_stall_ctrl.stall_row[3]     tree's late clock + two ECO buffers
    784.8  u_east_merge.east_tdata[100]  two ECO buffers (24.1 and 21.8 ps)
    778.9  u_stall_ctrl.stall_row[0]     tree's late clock + one ECO buffer
    777.5  u_stall_ctrl.stall_row[2]     tree's late clock + two ECO buffers
    770.4  u_east_merge.east_tdata[125]  one ECO buffer

The row stall copies are clocked late on purpose: ``east_tready`` reaches them across about
360 um of the die with 370 ps of the cycle gone, and the tree gives them 35 ps after the mean
of the top's registers (the specification's "late stall copies"); the ECO adds more where
their inputs stay within its 16 ps margin. ``east_tdata[100]`` took its second buffer because
after the first the ECO's own reading of its input was still within that margin; with both
buffers the flat session reads it at +42.5 ps.

Fixes, both in the route stage (``8b22c50``):

- The ECO finds the registers on port paths itself (the fan-out of every data input but
  ``scan_en``, which the flow's SDC leaves free, and the fan-in of every output) and takes back
  a clock buffer that puts one of them more than 30 ps after their mean, 7 ps inside the limit
  for the sign-off run's own extraction.
- The four row stall copies are listed under ``[[timing.offset]]`` in the sign-off
  configuration with that reason, and the ECO's bound leaves them out.

A first try counted every flop as a port register (11,890 of them, through ``scan_en``) and was
stopped; scan_en is now left out. A trial that moved the stall copies 90 um further east
instead, to shorten ``east_tready``'s path, was stopped at the tree: global placement pulled
the stall logic after them, and the path read -153 ps at the tree against about -101 ps for
the worst path of run 15 there.

.. list-table:: Run 16 against run 15 (route stage again; ``--only clocks,slack`` for run 16)
   :header-rows: 1

   * - Run
     - ECO clock buffers
     - Taken back at the bound
     - ECO's own setup / hold
     - Sign-off setup / hold
     - Port skew (sign-off)
   * - 15
     - 21
     - (no bound)
     - +14.9 / +4.6 ps
     - +10.4 / +1.5 ps
     - 42.9 ps, 2 of 371 over: FAIL
   * - 16
     - 19
     - 1 (``east_tdata[100]``'s second; its DEF shows one buffer)
     - +14.9 / +4.6 ps
     - +9.55 / +1.51 ps
     - PASS, 16 of 16; 4 listed registers not held to the mean

In the flat session the latest unlisted port register of run 16 is ``east_tdata[125]`` at
30.5 ps over the mean (sign-off reads about 2 ps less than that session).

Second clean run (``a6dbc30``): make signoff end to end
-------------------------------------------------------

``make -j2 signoff`` in a new clone at ``a6dbc30`` started at 04:30:56. Until 04:43 a release
run of the tile (below) went on beside it.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - From, to
     - Time
   * - Tile flow, synthesis to views (8 threads)
     - 04:30:56 to 04:33:45
     - 2 min 49 s
   * - Top flow, synthesis to views (8 threads)
     - 04:33:45 to 05:00:27
     - 26 min 42 s
   * - Tile's whole sign-off run, 7 jobs, beside the top's flow
     - 04:33:45 to 05:04:19
     - 30 min 34 s
   * - Top's whole sign-off run, 12 jobs, alone
     - 05:04:19 to 06:09:27
     - 65 min 8 s; the DRC deck 3,897 s of it (555 windows)
   * - Own checks, hand-off views and flat timing (make's last step), beside the top's
       release run
     - 06:09:27 to 06:54:48
     - 45 min 21 s; the top's scan flush 44 min of it

The tile's GDS, DEF, netlist, LEF and Liberty are byte for byte those of the first clean run,
and the top's final DEF, netlist, SPEF and GDS byte for byte those of run 16.

Verdicts::

    SIGNOFF PASS gse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN vallenar_gse (not signed off): 29 passed; open: drc; not applicable: frozen,
      antenna, rebuilt, faults

The top's open item is the 'tool:' row on rule M4.W.3::

    OPEN  drc          3 of 4 items passed, 3897 s
            fail rule/M4.W.3: 2992 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (110.23, 210.86) in vallenar_gse, ... [open: tool: ...]

Figures of the top's whole run: setup +9.55 ps (func, SS), hold +1.51 ps (FF), port skew
30.4 ps with the 4 listed offsets left out, drop 0.96 % VDD at ``u_tile_3_1`` and 1.27 % VSS
at ``u_tile_3_3`` (807 mW at the workload), coverage 100 % of lines and branches, mutants 30
of 30 and 18 of 20 (96 and 113 survive, as in ``runs/015``), 89,153 placed cells of its own
and 908,146 at all levels by the command's count. The tile's: setup +2.0 ps, hold +2.0 ps,
drop 0.68 %, 45.5 mW, mutants 29 of 30 and 19 of 20.

Own checks on the same layouts (``make handoff equiv checks vallenar_gse-flat_timing``):

- Equivalence of each final netlist with the RTL (the equivalence tool): exit 0 after 20 s
  (tile) and 17 s (top).
- Floorplan checks of both levels: pass (tile utilisation 68.4 % of core by cells, taps and
  banks; top 62.5 % of the strips; channels 5.940 to 6.108 um; W/H 1.6000).
- Threshold-voltage share: SLVT 20.8 % of the tile's 57,532 cells, 10.5 % of the top's 89,153,
  19.9 % of the block's 1,009,665 (limit 32 %).
- Frozen pipeline (``check-freeze``), four-state reset: pass.
- Scan flush: 9 of 9 tile chains (longest 833, 2,531 cycles) and 45 of 45 top chains
  (longest 3,332, 10,028 cycles at 10 ns).
- Skew across the hierarchy: 101.5 ps at SS (insertion 750.6 ps), 71.8 ps at FF (470.9 ps),
  limit 120 ps.
- DRC markers on the banks' pins (``check-drc-banks``, on this run's ``violations.txt``):
  pass, every marker of the failing rule on a bank pin of its layer.
- Flat timing, setup / hold (ps):

  .. list-table::
     :header-rows: 1

     * - Paths
       - SS
       - FF
     * - every path
       - +13.5 / +4.9
       - +129.9 / +0.2
     * - stall, all
       - +61.8 / +105.8
       - +319.7 / +43.0
     * - stall, copies to the tiles
       - +98.6 / +145.1
       - +337.5 / +77.0
     * - broadcast from the row heads
       - +95.4 / +82.3
       - +352.1 / +26.4
     * - broadcast from tile to tile
       - +186.9 / +91.9
       - +398.5 / +41.3

- Hand-off (``make handoff``): every view of both levels, and a manifest naming ``a6dbc30``.
  The SDC check, one corner a session, the project's SDC (``at_mean_arrival``) against the
  written one, worst slack in ps:

  .. list-table::
     :header-rows: 1

     * - Level, mode, corner
       - Setup
       - Hold
     * - ``gse_tile`` func SS
       - -1.491 / -1.139
       - 4.910 / 4.910
     * - ``gse_tile`` func FF
       - 100.409 / 103.987
       - 0.189 / 0.189
     * - ``vallenar_gse`` func SS
       - 16.051 / 15.914
       - 12.538 / 12.538
     * - ``vallenar_gse`` func FF
       - 116.499 / 116.347
       - -4.028 / 4.596
     * - shift, both levels, SS and FF
       - equal
       - equal

  The tile's setup at SS reads below zero with the flow's SPEF, as in ``runs/012`` (the
  sign-off run's own extraction reads +2.0 ps). New at the top is the hold at FF with the
  project's SDC: -4.0 ps on the output ``east_tdata[90]``, whose register is clocked at
  393.8 ps, against a reference register at 458.0 ps that ``at_mean_arrival`` picks in this
  session (the sign-off run's mean arrival at FF is 437.3 ps). The sign-off run passes hold at
  FF at +1.5 ps everywhere, and the written SDC reads +4.6 ps; the output hold of ``east_tdata``
  at FF is thin, and the integration notes say so. It is not a sign-off miss, and no change was
  made for it.

Release runs
------------

- ``gse_tile``: ``make release-gse_tile`` in the first clean checkout (``41f48f0``, the tile
  byte for byte that of ``a6dbc30``), 8 jobs, 04:14:19 to about 04:43 (28 min)::

      SIGNOFF PASS gse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  A first try at 4 jobs beside the first clean run's top whole run lost three gate-level
  builds for memory and ended in SIGNOFF FAIL (gatesim, power, ir, record); it was made again
  alone.
- ``vallenar_gse``: ``make release-vallenar_gse`` in the second clean checkout, 12 jobs,
  from 06:09:48 to about 07:18:35 (69 min; make's last step went on beside it until 06:54)::

      FAIL  drc          3 of 4 items passed, 4121 s
              fail rule/M4.W.3: 2992 of 'M4 vertical width may not be an even integer
              multiple of its minimum width' ... [open: tool: ...]
      SIGNOFF FAIL vallenar_gse (not signed off): 29 passed; failed: drc; not applicable:
        frozen, antenna, rebuilt, faults

  The release bars take the same figures as the whole run (setup +9.55 ps, hold +1.51 ps,
  807 mW) and fail only on the listed DRC row, which a release run may not leave open.
