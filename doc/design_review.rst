Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second set of cases was raised against the plan later. Each row gives the
failing case, its severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusargs (``test=...``); flow and sign-off runs are in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stall budget (0.40 ns to the tile pin and 0.30 ns inside) was longer than the
       668 ps left after uncertainty and clock-gate setup, before derate.
     - high
     - About 600 ps of nominal path: 0.33 ns from the edge to each tile's ``stall`` pin,
       0.25 ns inside the tile, 0.58 ns to the west strip. The stall register is replicated
       per row and per strip and feeds leaf clock gates only.
     - Stall-path slack in placed and routed timing at both levels, and the worst stall-path
       slack from flat timing at SS and FF.
   * - R2
     - A read issued in the last cycle before a freeze returns its word in the first frozen
       cycle, when the read register cannot take it.
     - high
     - One-word hold register per bank, loaded in the first frozen cycle and selected in the
       first cycle after the freeze. No bank is enabled in a frozen cycle.
     - ``test=phases`` (ready low for 1 to 3 cycles at every phase of an atom slot) and
       ``test=backpressure`` runs, bit-exact.
   * - R3
     - ``scan_en`` was registered on its way to the tiles, so the tiles would shift one cycle
       after the top and the register itself would load chain data.
     - high
     - ``scan_en`` is a static, buffered, unregistered net to every tile and both strips,
       held by case analysis in each mode.
     - The scan shift simulation through every chain at the top.
   * - R4
     - The weight generator needs 48 multiply-round-add units at full rate, about 36,000
       cells, and the top about 48,000 cells, not 24,000 and 35,000.
     - high
     - Budgets raised, a trial synthesis of one Horner step before the rest, and the planned
       size corrected from the first synthesis.
     - First synthesis at both levels, cells per unit in ``runs/``.
   * - R5
     - A core reset under back-pressure had no effect, because the stall kept every clock
       gate closed.
     - medium
     - The stall copies read "not stalled" during core reset and every register that reset
       clears is clocked. ``west_tready`` and ``east_tvalid`` are held low.
     - ``test=reset`` (reset in mid-traffic with ``east_tready`` low) and the four-state
       reset simulation.
   * - R6
     - With every tile port registered on both sides the row sum took two cycles per column
       and the waves one.
     - medium
     - The waves are registered once per tile and ``sum_in`` feeds the adder from the pin,
       with its own 0.25 ns budget.
     - The latency check in every bench run, and the tile's ``sum_in`` port budget.
   * - R7
     - Latency counted from the first beat changes with the gap between the two beats.
     - medium
     - Latency counts from the ``west_tlast`` beat, leaving out stalled cycles.
     - ``test=gaps`` with random gaps between beats and records.
   * - R8
     - At 1 lane nothing paced the input, so atoms arriving every 2 cycles overran the lanes.
     - medium
     - ``LANES`` is in ``gse_pkg``, read by both levels, and ``west_tready`` is held low for 2
       cycles after each record at 1 lane.
     - The bench at 2 lanes, and a build and short run at 1 lane.
   * - R9
     - The area model ignored the scan-flop area, so the tile was at 75 % before clock tree
       and repair.
     - medium
     - Registers counted at 0.36 um2 (SDFHx1), tiles sized for 70 %.
     - First synthesis and placement, utilisation measured per level.
   * - R10
     - Only M6 runs west to east over the banks, with about 800 nets to cross.
     - low
     - The crossing uses M6 over the banks and every horizontal layer in the band above them,
       with the strap pitch and pin order chosen for it.
     - The first tile global route and its congestion map.

Found while fixing the arithmetic, flow control and floorplan
-------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - ``west_tready`` follows the stall one cycle late. Record A's last beat is accepted in
       cycle a, B's first beat in a+1 and B's last beat in a+2, which is the first frozen
       cycle. Counting only unfrozen cycles, B then arrives one cycle after A, and at 2 lanes
       its bank reads collide with A's. Holding B back a cycle makes its latency one longer.
     - high
     - B is launched one unfrozen cycle later and marked late, and the east strip has one
       register stage that late records skip. The delay never exceeds one cycle, because
       ``west_tready`` is low in the first unfrozen cycle after a freeze.
     - ``test=phases``, which must see a second beat taken in the first frozen cycle,
       ``test=backpressure`` runs, and the latency check in every run.
   * - R12
     - Placed with the plan's stall copies in the east strip, the stall reached column 0's
       tiles up to 339 ps late against their 0.33 ns share, about 600 um away.
     - high
     - Each row's reset and stall copies sit in the channel north of their row, sampling the
       port register's signal, and the west strip keeps its own copy. The row copies are
       clocked 35 ps late, because ``east_tready`` then had less room than the copies'
       outputs.
     - Stall-path slack in the top's placement and in flat timing at SS and FF (run 11:
       setup +66 / +322 ps, hold +90 / +44 ps); sign-off slack on ``east_tready`` (run 11).


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A receiver that waits for ``east_tvalid`` before raising ``east_tready`` held the
       stall with an empty pipeline, so nothing ever came out.
     - high
     - The stall is ``east_tvalid & ~east_tready`` registered at the port, so it rises only
       for a record that is offered and not taken. The two-entry output buffer still covers
       the cycle before the freeze.
     - ``test=malformed``, whose receiver raises ``east_tready`` only after
       ``east_tvalid``.
   * - S2
     - A core reset between the two beats of a record, with the sender still offering beat 1,
       could shift the framing of every later record.
     - high
     - Framing by ``west_tlast`` with a held-beat flag: a beat with ``west_tlast`` and no
       held beat 0 is accepted and discarded.
     - ``test=reset`` (reset between the beats, sender running).
   * - S3
     - A pair across a face of the periodic box is 0.5 spacings apart in the grid but 15.5
       apart by an ordinary difference, so its correction was lost.
     - medium
     - The displacement is the 24-bit difference modulo 16 spacings, read as signed.
     - ``test=extremes`` with pairs across each face, displacements cross-checked in the
       bench.
   * - S4
     - A record accepted soon after a legal commit could use old weights and a new kernel,
       and no waiting time was given.
     - medium
     - No record may be in flight at the commit's ``ring_clk`` edge T, and the next beat is
       accepted no earlier than the eighth ``core_clk`` edge after T.
     - ``test=ring`` (a record at exactly the eighth edge uses the new values).
   * - S5
     - The pair correction for the potential was undefined, so the potential could be read
       either way.
     - medium
     - The potential is not corrected. The specification and the interface say so, and the
       integrator accounts for it.
     - The model's potential field, checked bit-exact in every run, and ``test=extremes``
       with a single close neighbour.
