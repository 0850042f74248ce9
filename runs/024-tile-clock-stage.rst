Run 24: a second tile clock stage in the ECO
============================================

Run 23 failed only the project's skew check across the hierarchy: 128.1 ps at SS against 120 ps,
the tiles' earliest registers at 647.8 ps and the top's latest at 775.9 ps. The tiles sat
early: their registers spread from 647.8 to 683.6 ps while the top's mean was 697 ps. The ECO
puts ``ECO_TILE_CLOCK_STAGES`` BUFx4 stages before each tile's clock pin, ahead of its repairs;
this run raised that from one to two.

How it was run
--------------

In variant C's checkout (``runs/022``, whose routed database before the ECO is byte for byte run
23's), with the configuration of ``48ce3a4``, the ECO and the final stage were run again from
that database by the flow's own targets (``do-5_3_fillcell`` to ``do-gds``), and the final DEF,
netlist, SPEF and GDS copied to the level's ``final`` folder as the flow's final stage does
(dates fixed). The tile is release 1.1's. Not a sign-off run: ``make check-skew`` and own sums
only. ``runs/025`` is ``make signoff`` of ``48ce3a4`` from a clean checkout.

Results
-------

ECO log (its own extraction)::

    port_skew: 3 clock buffers sized up, latest port register +27.6 ps from the mean
    eco: 46 clock delay buffers for useful skew, 1 taken back at the port skew bound, 1 where a
      launched path fell under the margin or the end gained nothing
    hold_takeback: 4399 hold buffers taken back
    [INFO RSZ-0032] Inserted 181 hold buffers.          (round 1)
    worst slack max 13.76 / min -0.42                   (after round 1)
    worst slack max 13.03 / min 7.99                    (after round 2)

``make check-skew``::

    check_skew: vallenar_gse SS, 118414 core_clk sinks, insertion delay 669.8 to 775.9 ps
    check_skew:   top registers           11854 sinks, 669.8 to 775.9 ps
    check_skew:   u_tile_0_0 registers     6658 sinks, 677.0 to 704.5 ps
    PASS check_skew: core_clk skew 106.2 ps at SS, limit 120 ps
    check_skew: vallenar_gse FF, 118414 core_clk sinks, insertion delay 412.2 to 502.7 ps
    PASS check_skew: core_clk skew 90.5 ps at FF, limit 120 ps

The second stage moved the tiles' registers 24.7 ps later at SS. The top's own cells: 12,516.8
um2 by the sum over the final DEF (165.3 um2 of hold buffers), against 12,525.4 um2 in run 23.

What the later tile clock costs, from run 23's sign-off figures: paths from the tiles into the
top had 160 ps or more of setup at SS, and paths from the top into the tiles at least 28 ps of
hold at FF (the row heads' ``atom_in``) and 17 ps from the ``scan_in`` ports; the ECO repairs
hold after it adds the stage, so it sees the new arrivals.
