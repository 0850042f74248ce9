First synthesis at both levels
==============================

Both levels were synthesized at full size at 0.740 ns with the SS Liberty, registers kept
and the tile as a black box at the top. Commit ``b079388``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Worst slack (synthesis estimate)
   * - ``gse_tile``, 2 lanes
     - 45,879
     - 5,767
     - -166 ps (correction square, 18 logic levels of full adders)
   * - ``gse_tile``, 1 lane
     - 34,733
     - 4,610
     - not judged
   * - ``vallenar_gse``
     - 75,798
     - 9,588
     - -8 ps (``east_tdata`` register to its port)

The multipliers dominate both levels. A gather lane forms four 18x18 and four 32x18 products
every cycle, the correction twelve more per pair, and the weight generator has 48 Horner
steps of about 1,200 cells each. The plan's 17,000 cells per tile and 48,000 for the top were
far too low.

One lane would bring the whole block from about 771,000 to about 631,000 cells, nearer the
planned 320,000, but it would halve the throughput below the required one atom every 2
cycles. Both levels are within 1.5 times the planned 36,000 and 70,000 cells at 2 lanes, so
``LANES`` stays at 2.

The top's Horner step first used the synthesis tool's own 18x18 multiplier and missed by
about 80 ps in the full top. It now uses an explicit Booth carry-save tree with the upper add
in the second stage. The 40x13 charge product took about 690 ps in one stage and now spans
two.
