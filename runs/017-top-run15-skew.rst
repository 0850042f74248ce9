Top: setup at the east port after the grid ECO
==============================================

Run 14's whole run missed setup by 4.9 ps on one end, at SS in ``func``::

    fail setup/func/SS: -0.004933 ns (at least 0), east_tready to u_stall_ctrl.stall_row[0]$_SDFF_PP0_/D;
    1 of 34434 endpoints miss

The routed-top ECO had read the same layout at +2.3 ps on its own extraction. Its useful-skew
step delays the clock of a register whose input still misses setup, and stops once the input
meets zero by the ECO's reading, so nothing was left for the 7 ps by which the sign-off run
reads the east port's paths worse (its extraction, and the reference register that
``at_mean_arrival`` picks in its session). Flat timing read the path at +13.5 ps.

Both trials below rebuilt only the route stage of run 14 (the floorplan, placement, tree and
global routes were kept) and were judged by the sign-off command's slack check alone.

.. list-table:: Sign-off slack check (ps)
   :header-rows: 1

   * - Run
     - Useful skew up to
     - Clock delay buffers
     - ECO's own setup / hold
     - Sign-off setup / hold
   * - 14
     - 0 ps
     - 3
     - +2.3 / +4.6
     - -4.9 / +1.5
   * - 15a
     - 8 ps
     - 4
     - +2.0 / +4.6
     - -4.6 / +1.5
   * - 15
     - 16 ps
     - 21
     - +14.9 / +4.6
     - +10.4 / +1.5

At 8 ps, ``u_stall_ctrl.stall_row[0]`` did not qualify by the ECO's own reading and kept its
clock. At 16 ps it and 20 other registers got a delay buffer each, and the slack check passed
all 36 items in both modes and at SS, TT and FF. The flow takes 16 ps (``59aa3b8``).

On run 15, flat timing reads SS setup +13.5 ps and hold +4.9 ps, FF setup +137.1 ps and hold
+0.2 ps, and the stall paths +61.8 / +105.8 ps at SS and +319.7 / +43.0 ps at FF. The 21
registers take their clocks one or two buffer delays later, and the skew check at SS reads
101.4 ps (run 14: 101.6 ps). No whole run, skew check at FF or scan flush has been made on
run 15 yet.
