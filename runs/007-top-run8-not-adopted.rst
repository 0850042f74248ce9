Top: run 8, port buffers and wider hold margins, not adopted
============================================================

The sign-off check on run 6 failed ``electrical`` because 11 ports met logic with no buffer
(``core_rst_n``, ``east_tready``, ``ring_commit``, ``ring_out``, ``ring_shift`` and six more)
and left ``slack`` open on a hold miss of 12.7 ps at FF from ``u_stall_ctrl.stall_row[2]`` into
a scan input of the east strip. Run 8 tried three changes in a separate build folder:

- a hook that puts a BUFx4 at the pin of every switching port that meets logic or a tile pin,
  after the strip regions are released (218 buffers, at most 11.7 um from the pin);
- two buffers on the scan hop from the stall copy, which took that hold slack from 13.6 to
  23.1 ps against a 30 ps repair target;
- the repair's hold margin on the inputs raised from 15 to 25 ps, and on the tiles' scan
  inputs from 20 to 30 ps.

.. list-table:: Flat timing, run 7 against run 8 (ps)
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - SS setup WNS / TNS
     - +3.0 / 0
     - -86.7 / -2,656
   * - SS hold WNS / TNS
     - -8.5 / -94
     - -39.7 / -1,030
   * - FF hold WNS / TNS
     - -4.5 / -66
     - -48.6 / -4,929
   * - Hold buffers
     - 8,633
     - 12,194
   * - Ports with no buffer
     - 15
     - 0

The wider margins added about 3,500 hold buffers. The new worst setup path is ``scan_out[24]``,
with eight hold buffers behind its port buffer, and the new worst hold path at both corners is
a scan hop inside the east strip from ``total_sum[18]`` to ``force_value[14]``, where one stage
of a gated clock branch takes 78.5 ps and the capture clock arrives about 113 ps after the
launch clock. Run 8 was not adopted, and the committed flow stays at run 7's settings.

Next step, not done: keep the port buffers and the stall-hop padding, go back to run 7's
margins and raise them only on ``east_tready`` and the tiles' scan inputs, and balance the
east strip's gated clock branch.

Run 9 is run 7's flow with the only change that repair and scan-enable buffers get nets of
their own names (commit ``d261693``), built in a separate folder. Its flat timing at SS equals
run 7's to the picosecond (setup +3.0 ps, hold -8.5 ps, stall paths +56.2 / +27.3 ps,
broadcast from the row heads +106.0 / +81.7 ps), so the committed flow reproduces run 7. Run 9
was not taken through the sign-off command before landing.
