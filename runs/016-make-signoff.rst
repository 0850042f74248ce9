make signoff from a clean checkout
==================================

``make signoff`` had never run end to end. This session ran it from clean checkouts in a
separate folder, fixed what stopped it, and timed each stage.

First attempt (``ac45141``)
---------------------------

Under ``make -j2 signoff`` the top's flow started at once beside the tile's: each top stage
target ran the top's own make, which runs the earlier stages itself, and only the top's
synthesis target waited for the tile's views. The top's synthesis would have read views that
did not exist yet. The run was stopped, and every top stage target now waits for the tile's
views (``ba29def``).

Second attempt (``ba29def``)
----------------------------

Started at 18:10 with ``NUM_CORES=6``. The tile's flow, from synthesis to its views, took
6 minutes (18:10 to 18:16). The tile's whole sign-off run then started beside the top's flow,
at 15 jobs, while two other top flows and a drop analysis ran on the machine. Three of its
gate-level simulation builds were killed by the kernel for want of memory (``Verilator threw
signal 9``), so ``power`` and ``ir`` could not run and ``record`` missed ``power_mw``; the other
25 checks passed::

    SIGNOFF FAIL gse_tile (not signed off): 25 passed; failed: power, ir, record

The top's flow was stopped at 18:59, when run 12 showed that the grid change had to be
redone. The tile's builds take about 9 GB each (three at once in the tile's run at 6 jobs),
so the README now gives ``SIGNOFF_WHOLE_JOBS=8`` for a 48 GB machine.

Stage times
-----------

.. list-table:: Measured in this session
   :header-rows: 1

   * - Stage
     - Time
     - Run
   * - Tile flow, synthesis to views
     - 6 min
     - second attempt
   * - Top flow, synthesis to GDS with the ECO
     - 44 min
     - run 14, 8 threads, beside the tile's whole run
   * - Tile's whole sign-off run, 6 jobs
     - 53 min 49 s
     - 19:04 to 19:58, SIGNOFF PASS
   * - Top's whole sign-off run, 12 jobs
     - 116 min 39 s: every check but drc within 43 min, the DRC deck 6,987 s (windows cut in
       14 min)
     - run 14, 20:35 to 22:31

A whole ``make -j2 signoff`` therefore needs the tile's flow (6 min), the longer of the tile's
whole run and the top's flow (about 55 min), and the top's whole run, which the DRC deck's
555 windows dominate.

Reproduction
------------

Rebuilt in the run 14 checkout, the tile's final DEF and netlist were byte for byte those that
the tile's whole run judged, and its GDS differed only in the time stamps that the GDS writer
puts into every library and cell record. The top's run finds the tile's verdict by the hash of
the tile's GDS file, so a rebuilt tile GDS needs the tile's whole run again; in the run 14
checkout we used the judged file instead, which differs only in those stamps. The flow now
sets every library and cell date of the merged GDS to 2000-01-01 before copying it
(``scripts/gds_fixed_dates.py``, ``9e7fce6``), and a rebuilt tile GDS is the judged file byte
for byte. ``runs/018`` has the first full ``make signoff`` from a clean checkout.
