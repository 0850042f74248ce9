Runs
====

One row per run that reached a stage worth recording. Slack at SS unless marked; hold at FF.
Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - 001
     - ``b079388``
     - both
     - synthesis
     - -166 (tile), -8 (top)
     -
     -
     -
     -
     - 8,098 (tile)
   * - 002
     - ``5cc4d41``
     - tile
     - synthesis
     - -26
     -
     -
     -
     -
     - 8,667
   * - 003a
     - ``b079388``
     - tile
     - placement
     - -55.9
     - -4,845
     -
     -
     -
     -
   * - 003b
     - ``affc87a``
     - tile
     - GDS and views
     - +10.2
     - 0
     - +4.3
     - 0
     - 0
     - 9,679
   * - 004
     - ``1e808ff``
     - tile
     - GDS and views, sign-off fixes
     - +10.7 (flow), +2.0 (sign-off)
     - 0
     - +2.0
     - 0
     - 0
     - 9,439
   * - 006 run 4
     - ``e9ddd3b``
     - top
     - GDS, flat timing
     - -8.4 (flat)
     - -8.4
     - -13.8 (flat FF)
     - 0
     - 0
     - 12,137 (strips)
   * - 006 run 7
     - ``67bf94e``
     - top
     - GDS, flat timing, sign-off run
     - +3.0 (flat), -27.3 (sign-off, port)
     - -0.06 (sign-off)
     - -4.5 (flat FF), -9.7 (sign-off FF)
     - 0
     - 0
     - 12,235 (strips)
   * - 007 run 8
     - not committed
     - top
     - GDS, flat timing
     - -86.7 (flat)
     - -2,656
     - -48.6 (flat FF)
     - 0
     - 0
     -
   * - 007 run 9
     - ``d261693``
     - top
     - GDS, flat timing
     - +3.0 (flat)
     - 0
     - -8.5 (flat SS)
     - 0
     - 0
     -
   * - 008
     - ``66cd48f``
     - tile
     - whole sign-off run, SIGNOFF PASS
     - +2.0
     - 0
     - +2.0
     - 0
     - 0
     - 8,043
   * - 010 run 10
     - ``3a044c8``
     - top
     - GDS, timing ECO, whole sign-off run (stopped in DRC)
     - +2.0 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 0
     - 0
     - 13,538 (top's own)
   * - 010 run 11
     - ``3bea6fc``
     - top
     - GDS, timing ECO, whole sign-off run
     - +2.3 (sign-off), +13.5 (flat)
     - 0
     - +2.7 (sign-off), -5.8 (flat FF)
     - 0
     - 0
     - 13,538 (top's own)
   * - tile rerun
     - ``10775d0``
     - tile
     - whole sign-off run, SIGNOFF PASS
     - +2.0
     - 0
     - +2.0
     - 0
     - 0
     - 8,043
   * - 013 run 12
     - ``84841ac``
     - top
     - GDS, timing ECO (grid D in the floorplan)
     - -39.3 (ECO, extracted), -30.0 (flat SS)
     -
     - +5.9 (ECO), -1.1 (flat FF)
     - 0
     - 0
     - 13,425 (top's own)
   * - 013 run 13
     - ``9be16da``
     - top
     - clock tree, stopped (tree as late as run 12's)
     -
     -
     -
     -
     -
     -
   * - 013 run 14
     - ``6112ac2``
     - top
     - GDS, timing ECO with the grid drawn on the routed top, whole sign-off run (FAIL on
       slack and a stale ir row, drc open on M4.W.3 alone)
     - -4.9 (sign-off), +2.3 (ECO), +13.5 (flat)
     - -4.9 (sign-off)
     - +1.5 (sign-off), +0.2 (flat FF)
     - 0
     - 0
     - 13,543 (top's own)
   * - tile rerun
     - ``9be16da``
     - tile
     - whole sign-off run, SIGNOFF PASS (54 min at 6 jobs)
     - +2.0
     - 0
     - +2.0
     - 0
     - 0
     - 8,043
   * - 017 run 15
     - ``59aa3b8``
     - top
     - route stage again with useful skew to 16 ps, sign-off slack check
     - +10.4 (sign-off), +14.9 (ECO)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0
     -
   * - 018 first clean run
     - ``11f8044``
     - both
     - ``make -j2 signoff`` from a clean checkout: tile SIGNOFF PASS; top SIGNOFF FAIL on clocks
       (port skew, 42.9 ps against 37) and routing (a session stopped for memory), drc open on
       M4.W.3 alone
     - +10.4 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0
     - 13,318 (top's own)
   * - 018 run 16
     - ``8b22c50``
     - top
     - route stage again with the port-skew bound, sign-off ``--only clocks,slack``: both pass
     - +9.55 (sign-off), +14.9 (ECO)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0
     -
   * - 018 tile release
     - ``41f48f0``
     - tile
     - ``signoff run --release`` on the first clean run's tile: SIGNOFF PASS (28 min at 8 jobs)
     - +2.0
     - 0
     - +2.0
     - 0
     - 0
     - 8,043
   * - 018 run 16, second clean run
     - ``a6dbc30``
     - both
     - ``make -j2 signoff`` from a clean checkout: tile SIGNOFF PASS; top SIGNOFF OPEN on the
       DRC 'tool:' row alone; every own check passes. Top release run: SIGNOFF FAIL on that row
     - +9.55 (sign-off), +13.5 (flat)
     - 0
     - +1.51 (sign-off), +0.2 (flat FF)
     - 0
     - 0
     - 13,317 (top's own)
   * - 019 tile landings in the floorplan
     - ``7fa4a90``
     - tile
     - ``make -j2 signoff`` from a clean checkout, stopped at the tile's verdict: SIGNOFF FAIL on
       ``record`` (power 46.377 against 45.463 mW; another placement and tree). Not adopted
     - +7.2
     - 0
     - +4.8
     - 0
     - 0
     - 8,126
   * - 019 release 1.1
     - ``d819d3d``
     - both
     - ``make -j2 signoff`` from a clean checkout: SIGNOFF PASS at both levels, every own check
       passes; ``make release``: SIGNOFF PASS at both levels
     - +9.55 (sign-off), +13.5 (flat)
     - 0
     - +1.51 (sign-off), +0.2 (flat FF)
     - 0
     - 0
     - 13,317 (top's own)
   * - 020 top hold trial 1
     - ``d819d3d`` + ``runs/020-top-hold-trial-1.patch``
     - top
     - routed and finished, own timing session only: setup misses on ``east_tready``'s paths.
       Not adopted
     - -6.0 (final SPEF), -7.4 (ECO)
     -
     - +2.0
     -
     -
     - 12,520 (top's own)
   * - 021 top hold trial 2
     - ``cf41cda`` with the ECO's hold margin at 6 ps and no second ECO round
     - top
     - finished; sign-off command's partial run: setup met, hold -1.8 ps on a row sum, slew
       352 ps on a row sum's net, port skew 57.7 ps on the input stage. Not adopted
     - +2.98 (sign-off)
     -
     - -1.82 (sign-off)
     -
     -
     - 12,526 (top's own)
   * - 022 B
     - ``cf41cda`` with a setup-only tree stage repair that takes out no buffer
     - top
     - finished; sign-off command's partial run: clocks, electrical, power pass; setup -1.4 ps
       into a row head's weight gate. Not adopted
     - -1.38 (sign-off)
     -
     - +3.78 (sign-off)
     -
     -
     - 12,751 (top's own)
   * - 022 C
     - ``e1d6ff3``
     - top
     - finished; sign-off command's partial run (slack, clocks, electrical, placement, power):
       placement, power, electrical and slack pass (clocks not finished; judged by run 023 on
       the same layout)
     - +11.9 (own session)
     -
     - +7.6 (own session, FF)
     -
     -
     - 12,525 (top's own)
   * - 023
     - ``6ea952e``
     - both
     - ``make -j2 signoff`` from a clean checkout: SIGNOFF PASS at both levels (top: goals met),
       own checks: skew across the hierarchy FAIL (128.1 ps at SS); tile release run PASS. Not
       released
     - +6.49 (sign-off), +13.5 (flat)
     - 0
     - +3.59 (sign-off), +0.2 (flat FF)
     - 0
     - 0
     - 12,525 (top's own)
   * - 024
     - ``48ce3a4``, ECO and final stage on run 23's routed top
     - top
     - finished; ``check-skew`` 106.2 ps at SS, 90.5 ps at FF
     - +13.0 (ECO)
     -
     - +8.0 (ECO)
     -
     -
     - 12,517 (top's own)
   * - 025 release 1.2
     - ``48ce3a4``
     - both
     - ``make -j2 signoff`` from a clean checkout: SIGNOFF PASS at both levels (top: goals met),
       every own check passes; ``make release``: SIGNOFF PASS at both levels (the tile's
       second run; the first lost its bench build to memory beside the top's release run)
     - +7.61 (sign-off), +11.7 (flat)
     - 0
     - +3.42 (sign-off), +0.2 (flat FF)
     - 0
     - 0
     - 12,517 (top's own)
   * - 026
     - ``6b8b350`` (reset synchronisers' hold, ``8fde6c5``)
     - both
     - ``make -j2 signoff`` from a clean checkout: SIGNOFF PASS at both levels (top: goals met);
       ``check-skew`` FAIL, 121.0 ps at SS; ``make release-gse_tile``: SIGNOFF PASS
     - +10.98 (sign-off), +9.9 (flat)
     - 0
     - +2.55 (sign-off), +0.2 (flat FF)
     - 0
     - 0
     - 12,549 (top's own)
   * - 027 release 1.3
     - ``cd1e335`` (one ECO buffer before each tile)
     - top
     - whole run SIGNOFF PASS (goals met), ``check-skew`` 96.9 ps at SS, every own check passes;
       ``make release-vallenar_gse``: SIGNOFF PASS (release 1.3 with the tile's of run 26)
     - +9.60 (sign-off), +11.1 (flat)
     - 0
     - +2.55 (sign-off), +0.2 (flat FF)
     - 0
     - 0
     - 12,545 (top's own)
