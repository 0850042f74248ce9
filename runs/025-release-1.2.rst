Run 25: make signoff from a clean checkout at 48ce3a4
=====================================================

One ``make -j2 signoff SIGNOFF_TOP_RECORD=--record`` in a fresh clone at ``48ce3a4`` with an
empty build folder, 23:25 on 2026-12-21 to 01:04 (make exit 0), on the same machine (15 cores, 47 GB), alone but
for ``make hold-classes`` and ``make hold-gap`` on its build during the top's whole run. The
flow is run 23's with a second clock stage before each tile in the ECO (``runs/024``). The
top's final DEF and GDS are byte for byte run 24's.

Sign-off command
----------------

- ``gse_tile``: 23:27:09 to 23:47:42, SIGNOFF PASS, 29 checks passed (frozen, antenna,
  rebuilt, levels and faults not applicable), ``record`` against the file unchanged. The tile's
  flow is release 1.1's.
- ``vallenar_gse``: 23:47:42 to 00:33:21 at 12 jobs, SIGNOFF PASS, 29 checks passed, ``record``
  not applicable in the recording run (its figures committed as ``d2c083c``). ``goals`` 4 of 4
  (cell area 12,517 um2 at most 12,700; power 803.94 mW at most 807.1), ``clocks`` 16 of 16,
  ``slack`` 36 of 36, ``ir`` 2 of 2, ``mutants`` 30 of 30 and 18 of 20, ``drc`` 3 of 3.

.. list-table:: The top's figures at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1 (``runs/019``)
     - Run 25
   * - ``cell_area_um2`` (goal at most 12,700)
     - 13,317.28
     - 12,516.83
   * - ``power_mw`` (goal at most 807.1)
     - 807.144
     - 803.936
   * - ``setup_slack_ns`` at SS
     - +0.00955
     - +0.007611 (``east_tready`` into ``u_stall_ctrl.stall_row[3]``)
   * - ``hold_slack_ns`` at FF
     - +0.001511 (``u_east_merge.product`` into ``part``)
     - +0.003423 (``east_tdata[119]`` into ``fit_mask[81]``'s scan input)
   * - ``east_tdata`` output hold at FF
     - +0.0373
     - +0.0526
   * - ``core_clk`` port skew in ``func``, SS / TT / FF (at most 37 ps)
     - 29.1 / 22.7 / 19.7 ps
     - 27.3 / 26.3 / 26.8 ps
   * - ``clock_skew_ns``
     - 0.0806
     - 0.1031
   * - Placed cells of the top's own / wire length
     - 89,153 / 770,961 um
     - 80,459 / 785,129 um
   * - Static drop, VDD / VSS
     - 0.96 / 1.27 %
     - 0.96 / 1.27 %

Hold buffers by class
---------------------

``make hold-classes`` on the same build (tree / global route / ECO):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (run 16)
     - Run 25
   * - Scan hops, top register to SI
     - 5,554 (4,228 / 1,193 / 133)
     - 410 (12 / 299 / 99)
   * - Row sums, tile to ``u_east_merge``
     - 2,759 (136 / 2,623 / 0)
     - 34 (3 / 30 / 1)
   * - West stream inputs
     - 932 (923 / 0 / 9)
     - 767 (37 / 715 / 15)
   * - Row heads (``g_row_head``)
     - 721 (152 / 553 / 16)
     - 363 (0 / 345 / 18)
   * - Weight generator
     - 386 (148 / 226 / 12)
     - 166 (1 / 161 / 4)
   * - East merge
     - 227 (35 / 163 / 29)
     - 50 (0 / 47 / 3)
   * - ``scan_in`` inputs
     - 96 (82 / 7 / 7)
     - 78 (25 / 28 / 25)
   * - Tile ``scan_out`` to ``scan_out`` port
     - 31 (15 / 16 / 0)
     - 34 (0 / 34 / 0)
   * - Input stage
     - 48 (45 / 3 / 0)
     - 28 (0 / 25 / 3)
   * - ``east_tready``
     - 2 (0 / 0 / 2)
     - 25 (0 / 0 / 25)
   * - ``east_tdata`` and ``east_tvalid`` outputs
     - 33 (33 / 0 / 0)
     - 3 (3 / 0 / 0)
   * - Other classes
     - 51
     - 7
   * - All
     - 10,840, 944.6 um2 (5,809 / 4,823 / 208)
     - 1,965, 165.4 um2 (81 / 1,690 / 194)

The row sums keep 34 buffers against run 23's 155: the second tile clock stage launches the
tiles' sums 24.7 ps later at SS, which their hold needed. Their hold is met by the clock
arrivals as the tree and the two ECO stages leave them; no step moves the arrivals of the
tiles' sum registers or the east merge's capture registers on their own (not tried).

The repairs' own lines, from the run's logs::

    tree stage:    [INFO RSZ-0032] Inserted 82 hold buffers.
                   [INFO RSZ-0051] Resized 7146 instances: 2070 up, 0 up match, 1696 down, 3380 VT
    global route:  [INFO RSZ-0032] Inserted 6116 hold buffers.
    ECO:           port_skew: 3 clock buffers sized up, latest port register +27.6 ps from the mean
                   eco: 46 clock delay buffers for useful skew, 1 taken back at the port skew bound,
                     1 where a launched path fell under the margin or the end gained nothing
                   hold_takeback: 4399 hold buffers taken back
                   [INFO RSZ-0032] Inserted 181 hold buffers.          (round 1)
                   [INFO RSZ-0032] Inserted 13 hold buffers.           (round 2)
                   worst slack max 13.03 / min 7.99                    (after round 2)

Extraction gap
--------------

``make hold-gap`` on this build: at FF, 16,846 register ends, flow minus sign-off median
+0.36 ps, 99 % +3.97 ps, max +6.79 ps; over the 274 ends that sign-off reads under 10 ps,
99 % +6.10 ps and max +6.56 ps. The ECO's 8 ps margin keeps 1.44 ps over the largest.

Own checks
----------

``make handoff equiv checks vallenar_gse-flat_timing`` after the whole runs, 00:33 to 01:04:29
(make exit 0), beside the top's release run from 00:38:

- Equivalence of each level's last netlist with its RTL: EQUIVALENT (exit 0) at both levels; the
  top's in 11 s.
- ``check-floorplan`` passes at both levels (utilisation 68.4 % in the tile, 62.5 % of the top's
  strips); ``check-vt``: SLVT 20.8 % of the tile's 57,532 cells, 9.2 % of the top's 80,459,
  19.9 % of the block's 1,000,971; ``check-reset`` and ``check-freeze`` pass.
- ``check-scan``: the tile's 9 chains and the top's 45 chains (longest 3,332 flops, 10,028
  cycles at 10 ns) are traced and flushed with no mismatch.
- ``check-skew``: 106.2 ps at SS and 90.5 ps at FF across the hierarchy (limit 120 ps; release
  1.1: 101.5 and 71.8 ps). Insertion to the latest register 775.9 ps at SS.
- ``check-bank-clip``: passes on both banks.
- Flat timing: SS setup +11.7 / hold +4.9 ps, FF setup +128.5 / hold +0.2 ps; stall paths into
  the tiles SS +85.6 / +117.1 ps, FF +336.0 / +60.0 ps; broadcast from the row heads SS +133.5 /
  +60.2 ps, FF +342.5 / +14.2 ps; tile to tile SS +184.8 / +88.9 ps, FF +397.6 / +40.4 ps
  (release 1.1: SS +13.5 / +4.9, FF +129.9 / +0.2; heads' hold at FF +26.4 ps).
- Hand-off views gathered again (``build/handoff``), the manifest naming ``d2c083c``: the
  checkout had been moved on from ``48ce3a4`` to it for the release runs, and the two differ
  only in ``runs/`` and the README. The hand-off SDC check of the top in ``func`` at FF reads hold
  +7.85 ps with the project's SDC and +7.97 ps with the written one (release 1.1: -4.03 and
  +4.60 ps), setup +125.2 and +125.3 ps; at SS setup +13.5 and +12.7 ps, hold +10.0 ps.

Release runs
------------

``make release-vallenar_gse SIGNOFF_TOP_JOBS=9`` in the same checkout at ``d2c083c`` (the recorded
figures committed), 00:38:18 to 01:39:42, beside the own checks: SIGNOFF PASS vallenar_gse, 30
passed (``record`` 17 of 17 against the new figures, DRC deck 3,676 s).

``make release-gse_tile``, first from 01:07:02 beside the top's release run: SIGNOFF FAIL, 26
passed, ``power`` and ``ir`` not run because the bench's build lost its simulator to the
machine's memory (Verilator killed, signal 9), and ``record`` therefore missing ``power_mw``.
Run again alone from 01:40:33 to 02:01:02: SIGNOFF PASS gse_tile, 29 passed, ``record`` 17 of 17.

Release 1.2 is ``d2c083c``, tagged ``v1.2``.
