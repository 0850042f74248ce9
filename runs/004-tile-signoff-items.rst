Tile: first sign-off run and its layout items
=============================================

The first whole run of the sign-off command on the tile (layout of run 003) passed lock,
placement, grid, size, structure, design, lvs, macros, parasitics, corners, equiv, routing,
rtl, exceptions, constrained, sdc, drc, bench, mutants and setup and hold slack in every mode
and corner. It failed these::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[2], ...
    fail port_skew/func/SS/core_clk: 0.067718 ns (at most 0.037),
         u_bank_control.u_grid_bank.use_hold$_SDFF_PP0_/CLK at 0.3272, mean 0.2595
    fail slew/func/TT: 124 ps (at most 60), the same pin; 2 of 7235 pins over
    fail qualified/u_ring_segment.chain[*: u_ring_segment.kernel[0] takes
         u_ring_segment.chain with no select, enable or clock gate that follows from a listed
         synchroniser out of ring_clk
    fail period/ring_clk: the workload test=workload runs ring_clk at 0.25 ns

Causes and fixes:

- The scan stitch joined the last flop of each chain straight to its ``scan_out`` port. Every
  output port that no buffer drives now gets one beside its pin.
- Both bank clock pins and the registers beside the banks hung on one long leaf net. Each
  bank now has its own buffer beside its clock pin, fed from the register tree one level above
  the leaves, and the bank-side registers keep a leaf of their own.
- The commit reaches the tile as a pin, which the crossing search takes as an asynchronous
  input of its own, so the copy's clock gate does not count as following from a ring_clk
  synchroniser. The crossing is listed as scheme ``other`` with its reason, and the ring bench
  run checks a record at the eighth core edge after the commit.
- The workload loaded the ring at 0.25 ns for speed. It now runs ``ring_clk`` at 10 ns in the
  measured window, which starts at ``FIGURE workload_start_ns``.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - Figure
     - Run 003
     - After
   * - Ports with no buffer
     - 7
     - 0
   * - Port skew at SS / TT / FF
     - 67.7 / 43.2 / - ps
     - 20.5 / 13.6 / 9.2 ps
   * - Clock-pin slew at TT
     - 124 ps
     - 23.3 ps
   * - Hold buffers
     - 4,001
     - 1,974
   * - Utilisation
     - 71.7 %
     - 69.9 %
   * - Flow's own IR estimate
     - 1.36 %
     - 1.15 % VDD, 0.81 % VSS

Hold buffers fell because repair now pads only the endpoints under the margin, and because the
chains were threaded again behind the clock tree, leaf by leaf. The M5 straps were widened
from 0.12 to 0.216 um where the drop peaked. Coverage and gate-level runs failed in this run
only because the bench's ``phases`` run was being reworked at the time.
