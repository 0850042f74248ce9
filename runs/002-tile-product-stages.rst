Tile: one more cycle for the products
=====================================

At default effort the tile missed 0.740 ns by 68 ps in synthesis, on the gather lanes'
weight products (18x18 multiply and round in one stage). Placement adds wire delay, 5 %
derate and about 18 ps per path for scan flops, so this would have missed the placed target
of -37 ps by far.

We raised ``SUM_GAP`` by one (latency 32 cycles, still within 36) and used the cycle to split
the weight, square and xy products into three stages, with smaller partial-product pieces
in the first. Commit ``5cc4d41``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Worst internal slack
   * - Before, default effort
     - 45,879
     - 5,767
     - -68 ps
   * - After, default effort
     - 52,809
     - 7,235
     - -26 ps (+1 ps with the east outputs unconstrained)

With the east outputs unconstrained the tile misses 660 ps by 13 ps, so the internal margin
at 0.740 ns is about 67 ps. The remaining -44 ps is from the ``atom_out_pos`` register to its
port: before the clock tree, synthesis charges the register with an estimated clock latency
while the output budget counts from the ideal edge. After the tree the budget counts from the
mean clock arrival, so the flow judges it there.

Not done: sharing the correction's multipliers over the two cycles of an atom slot (about
1,200 cells for the squares), and any change at 1 lane.
