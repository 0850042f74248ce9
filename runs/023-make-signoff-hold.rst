Run 23: make signoff from a clean checkout at 6ea952e (not released)
====================================================================

One ``make -j2 signoff SIGNOFF_TOP_RECORD=--record`` in a fresh clone at ``6ea952e`` with an
empty build folder, 21:07 to 22:56 on 2026-12-21, on the same machine (15 cores, 47 GB), alone
but for the table scripts and the tile's release run named below. Both whole sign-off runs
passed, the top's with its new goals met, but the project's own skew check failed, so the run
ended in make's error and the layout was not released; ``runs/024`` is the fix. ``--record`` wrote the top's
moved figures to ``runs/signoff.csv``, committed as ``10c6f61``; the tile's rows are unchanged.
The checkout was moved on to ``10c6f61`` (run records, README and that file only) while the own
checks ran, and the tile's release run used it.

Sign-off command
----------------

- ``gse_tile``: 21:09:18 to 21:30:48, SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt,
  levels and faults not applicable), ``record`` 17 of 17 against the file unchanged. The tile's
  flow has not changed since release 1.1.
- ``vallenar_gse``: 21:30:48 to 22:17:27 at 12 jobs, SIGNOFF PASS, 29 checks passed, ``record``
  not applicable in a recording run. DRC deck 2,792 s; ``goals`` 4 of 4, ``clocks`` 16 of 16,
  ``slack`` 36 of 36, ``ir`` 2 of 2, ``mutants`` 2 of 2.

.. list-table:: The top's figures at sign-off
   :header-rows: 1

   * - Figure
     - Release 1.1 (``runs/019``)
     - Run 23
   * - ``cell_area_um2`` (goal at most 12,700)
     - 13,317.28
     - 12,525.43
   * - ``power_mw`` (goal at most 807.1)
     - 807.144
     - 803.932
   * - of it the top's own cells (combinational / sequential / clock)
     - 79.74 (43.29 / 25.70 / 10.75)
     - 76.53 (39.98 / 25.74 / 10.80)
   * - ``setup_slack_ns`` at SS
     - +0.00955
     - +0.006494 (``east_tready`` into ``u_stall_ctrl.stall_row[3]``)
   * - ``hold_slack_ns`` at FF
     - +0.001511 (``u_east_merge.product`` into ``part``)
     - +0.003589 (a scan hop in the weight generator)
   * - ``east_tdata`` output hold at FF
     - +0.0373
     - +0.0534
   * - ``core_clk`` port skew in ``func``, SS / TT / FF (at most 37 ps)
     - 29.1 / 22.7 / 19.7 ps
     - 27.1 / 22.9 / 23.4 ps
   * - ``clock_skew_ns``
     - 0.0806
     - 0.1033
   * - Placed cells of the top's own / wire length
     - 89,153 / 770,961 um
     - 80,538 / 785,216 um
   * - Static drop, VDD / VSS
     - 0.96 / 1.27 %
     - 0.96 / 1.27 %

Hold buffers by class
---------------------

``make hold-classes`` on the same build (the class of the worst hold path through a buffer's
loads; tree / global route / ECO):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 (run 16)
     - Run 23
   * - Scan hops, top register to SI
     - 5,554 (4,228 / 1,193 / 133)
     - 410 (12 / 299 / 99)
   * - Row sums, tile to ``u_east_merge``
     - 2,759 (136 / 2,623 / 0)
     - 155 (4 / 151 / 0)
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
     - 54 (15 / 28 / 11)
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
     - 2,062, 175.6 um2 (72 / 1,811 / 179)

The repairs' own lines, from the run's logs::

    tree stage:    [INFO RSZ-0032] Inserted 82 hold buffers.
                   [INFO RSZ-0051] Resized 7146 instances: 2070 up, 0 up match, 1696 down, 3380 VT
    global route:  [INFO RSZ-0051] Resized 3602 instances: 1552 up, 0 up match, 591 down, 1459 VT
                   [INFO RSZ-0032] Inserted 6116 hold buffers.
    ECO:           eco: 74 hold buffers on setup paths under the margin
                   port_skew: 3 clock buffers sized up, latest port register +27.6 ps from the mean
                   eco: 46 clock delay buffers for useful skew, 1 taken back at the port skew bound,
                     1 where a launched path fell under the margin or the end gained nothing
                   hold_takeback: 4287 hold buffers taken back
                   [INFO RSZ-0032] Inserted 167 hold buffers.          (round 1)
                   [INFO RSZ-0032] Inserted 12 hold buffers.           (round 2)
                   worst slack max 11.97 / min 7.65                    (after round 2)

The scan hops keep 410 buffers against 5,554: after the restitch 859 of the hops in the top's
nine chains (12,589 registers) cross between leaf nets, against 4,542 before (``scan_leaves``
lines of the tree stage), and
those that need hold take measured hold buffers (not lock-up latches; the reason is beside the
setting in ``scan_leaves.tcl``). The scan flush of every chain passes (below) and so does
sign-off's ``shift`` mode.

The row sums keep 155 buffers. Their hold is met as the clock tree leaves the tiles' sum
registers and the east merge's capture registers: the flow has no step that moves those
arrivals for the row sums, and none was tried; the global route stage pads them on its wires and
the ECO takes back all but those that its extraction needs.

Extraction gap
--------------

``make hold-gap`` on this build (the flow's final extraction against sign-off's): at FF, 16,853
register ends, flow minus sign-off median +0.36 ps, 99 % +4.07 ps, max +6.77 ps; over the 297
ends that sign-off reads under 10 ps, 99 % +6.08 ps and max +6.55 ps. The ECO's 8 ps margin
keeps 1.45 ps over the largest; sign-off's worst hold is +3.59 ps.

Own checks
----------

``make handoff equiv checks vallenar_gse-flat_timing`` after the whole runs:

- Equivalence of each level's last netlist with its RTL: EQUIVALENT (exit 0) at both levels.
- ``check-floorplan`` passes at both levels; ``check-vt``: SLVT 20.8 % of the tile's 57,532
  cells, 9.2 % of the top's 80,538 (release 1.1: 10.5 % of 89,153), 19.9 % of the block's
  1,001,050; ``check-reset`` and ``check-freeze`` pass.
- ``check-scan``: the tile's 9 chains and the top's 45 chains (longest 3,332 flops, 10,028
  cycles) are traced and flushed with no mismatch: the restitched chains shift.
- ``check-skew``: **FAIL**, 128.1 ps at SS against 120 ps, from a tile register
  (``u_tile_2_0/u_bus_forwarder.weight_out_wz[32]``) at 647.8 ps to a row head register
  (``g_row_head[3].u_row_head.weight_wy[5]``) at 775.9 ps. The top's registers spread from 669.5
  to 775.9 ps, the tiles' from 647.8 to 683.6 ps (release 1.1: 101.5 ps across the hierarchy,
  latest register at 750.6 ps). The late end is the tree's west branch again (``runs/022``);
  the ECO's port skew step pulls in only port registers. The FF corner was not run, since the
  check stops at its first failing corner.
- make stopped at that failure: ``check-bank-clip`` and ``make handoff`` did not run. The
  tile's flow is unchanged since release 1.1, whose run passed its clip check.
- Flat timing, run alone afterwards in the same checkout (``make vallenar_gse-flat_timing``):
  SS setup +13.5 / hold +4.9 ps, FF setup +139.2 / hold +0.2 ps; stall paths into the tiles SS
  setup +62.7 / hold +143.1 ps, FF +322.9 / +74.9 ps; broadcast from the row heads SS +111.7 /
  +86.3 ps, FF +328.6 / +29.4 ps; tile to tile SS +187.8 / +91.8 ps, FF +399.2 / +42.1 ps
  (release 1.1: SS +13.5 / +4.9, FF +129.9 / +0.2 ps).

Release runs
------------

``make release-gse_tile`` in the same checkout, 22:23:52 to 22:45:57 at 7 jobs beside the own
checks: SIGNOFF PASS gse_tile, 29 passed. The top's release run was not made, as the layout
failed the skew check.
