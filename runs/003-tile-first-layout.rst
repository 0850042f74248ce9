Tile: first layout to GDS
=========================

The tile was taken from synthesis to GDS and hand-off views on its designed floorplan, at
RTL ``5cc4d41`` and flow ``affc87a``. The first placement at 70 % on the plan's outline missed
badly and the outline was resized from the measured area.

.. list-table:: Placement at SS, 5 % derate, 22 ps uncertainty, ideal clocks
   :header-rows: 1

   * - Run
     - Utilisation
     - WNS
     - TNS
     - Failing endpoints
   * - RTL ``b079388``, 139 x 90 um core
     - 67 %
     - -55.9 ps
     - -4,845 ps
     - 474
   * - RTL ``5cc4d41``, 144.6 x 93.4 um core, no repair
     - 70 %
     - -57.6 ps
     - -1,126 ps
     - 37
   * - Same, scan flops sizeable, setup repair after placement
     - 68 %
     - +28.0 ps
     - 0
     - 0

Before repair, 35 of the 37 failing endpoints were ``u_correction.scaled[1]`` into the
neighbour-charge product, about 15 cells deep, launched from a flop that drives 13.3 fF with
126 ps clock-to-output. The flow had barred the scan flops from resizing, so the fix was to let
repair size them and to run a setup repair right after placement.

.. list-table:: Later stages
   :header-rows: 1

   * - Stage
     - Result
   * - Clock tree
     - setup +1.2 ps, hold +7.9 ps, 3,230 hold buffers
   * - Global route
     - no overflow, WNS +0.9 ps
   * - Detailed route
     - router violations 3,347 to 0
   * - Final, extracted, SS
     - setup +10.2 ps, hold +20.3 ps, minimum period 727.9 ps
   * - Final, extracted, FF
     - hold +4.3 ps in func and shift
   * - Area
     - 9,679 um2 of cells, 72 % utilisation, 59,579 cells of which 4,001 hold buffers, SLVT 19.7 %

Report lines::

    [INFO RSZ-0046] Found 1615 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3180 hold buffers.
    core_clk period_min = 727.90 fmax = 1373.81
    Worstcase IR drop: 8.57e-03 V

Open after this run: the 4,001 hold buffers push utilisation to 72 %, over the 70 % target;
both bank clock pins share one leaf net; the flow's own IR estimate (1.4 % per rail) is close
to the tile's 1.5 % share before the sign-off command adds 2.0 mW per bank; one M5 strap
overlaps the atom bank's east edge by 40 nm and gets no vias (55 PDN-0110 warnings). These
figures are the flow's own timing; the sign-off command had not run.
