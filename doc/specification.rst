Vallenar-GSE block specification
================================

Vallenar-GSE is the Gaussian-split Ewald force-gather and pair-correction unit of the node
chip. Every atom of the home box passes through it once per time step. For each atom it
gathers a 4x4x4 stencil of grid potentials with separable Gaussian weights, subtracts up to
16 short-range pair corrections, multiplies by the atom's charge and sends one 128-bit force
record east. It runs at 1.35 GHz (0.740 ns) on ASAP7, as a top level (``vallenar_gse``) with
16 identical hardened tiles (``gse_tile``), each holding one grid bank and one atom bank.

The port and register level behaviour, the record layouts and the rules for requests that
meet on one resource are in the interface document (:doc:`interface`). This document fixes
the arithmetic, the pipeline, the clocks and the physical plan.

Organisation
------------

The tiles form four rows of four. Instances are ``u_tile_Y_X``, with row Y counted from the
south and column X from the west. Tile (x, y) serves the grid points whose x and y coordinates
are congruent to x and y modulo 4, and holds atom bank ``k = 4y + x``.

The top's west strip holds the input stage, the weight generator, the four row heads and the
ring head. Each row head drives an atom wave and, ``WAVE_GAP`` cycles later, a weight wave
into the west edge of its row. Every tile registers both waves once and drives them to its
east neighbour, so a wave advances one column per cycle. Each tile also adds its partial
force to a running row sum that enters from its west neighbour and leaves, registered, to
its east neighbour. The east strip adds the four row sums, multiplies by the atom's charge,
rounds, saturates and drives the east port.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Input stage
     - top, west
     - record framing by ``west_tlast``, skid register, decode, slot pacing, ``west_tready``
   * - Weight generator
     - top, west
     - 24 Horner evaluations per atom (3 axes, 4 offsets, weight and derivative)
   * - Row heads
     - top, west
     - one register stage per row, selection of the row's y weight, slots and bank mask
   * - Ring head
     - top, west
     - shift chain and core copy of the weight coefficients and the output shift
   * - Row merge and output
     - top, east
     - four-row adder, charge product, rounding, saturation, two-entry output buffer, stall registers
   * - Bus forwarder
     - tile
     - registers the atom and weight waves once and drives them east
   * - Gather lanes
     - tile
     - ``LANES`` lanes, one grid point per lane per cycle, four 40-bit sums
   * - Correction lanes
     - tile
     - one pair per atom, 8-segment cubic kernel in r squared
   * - Bank control
     - tile
     - grid and atom bank addressing, load writes, read capture and one-word hold registers
   * - Ring segment
     - tile
     - shift chain, commit synchroniser and core copy of the kernel coefficients
   * - Row sum
     - tile
     - adds the tile's partial to ``sum_in`` and registers ``sum_out``

``LANES`` is set in ``gse_pkg``, which both levels read. At 2 lanes an atom slot is 2 core
cycles and at 1 lane 4 cycles (``CYCLES_PER_ATOM``).

Size and lanes
--------------

The first synthesis at SS gave far more cells than the plan's estimates, because the
multipliers dominate: each gather lane forms four 18x18 and four 32x18 products per cycle,
the correction twelve more per pair, and the weight generator 48 Horner steps.

.. list-table:: First synthesis, cells (registers)
   :header-rows: 1

   * - Level
     - Plan
     - 2 lanes
     - 1 lane
   * - ``gse_tile``
     - 17,000
     - 43,468 (5,749)
     - 34,733 (4,610)
   * - ``vallenar_gse`` own logic
     - 48,000
     - 75,798 (9,588)
     -
   * - Whole block
     - 320,000
     - about 771,000
     - about 631,000

One lane comes nearer the planned size, but it halves the throughput to one atom every 4
cycles, below the required one atom every 2 cycles. Both levels fit the sign-off limits at 2
lanes (1.5 times the planned 36,000 and 70,000 cells), so ``LANES`` stays at 2 and the
planned sizes are taken from the measured ones. No function is added or removed to reach a
size.

Arithmetic
----------

All values are two's complement unless marked unsigned. ``rne(v, s)`` is ``v / 2**s``
rounded to the nearest integer, ties to the even integer; ``rne(v, 0) = v``. ``wrapN(v)`` keeps
the low N bits of ``v`` and reads them as signed. ``sat32(v)`` clamps ``v`` to
``[-2**31, 2**31 - 1]``.

Positions
~~~~~~~~~

A position component ``p`` is unsigned 4.20 in grid spacings. Its integer part is
``ip = p[23:20]`` and the stencil base is ``i0 = (ip - 1) mod 16``. The stencil points are
``(i0 + k) mod 16`` for offsets ``k = 0..3``. The polynomial argument is
``h = p[19:2] - 2**17``, an 18-bit signed value with weight ``2**-18`` that runs from -0.5 to
just under 0.5. Bits 1:0 of the fraction are not used by the weights.

Weight polynomials
~~~~~~~~~~~~~~~~~~

Eight polynomials of degree 4 serve all three axes: ``W0..W3`` give the weight of offsets 0
to 3 and ``D0..D3`` their derivatives with respect to the atom position. Coefficients
``c[q][j]`` are 18-bit signed Q2.15. Each polynomial is evaluated in Horner form, as in "Low
Power Embedded Speech Recognition System Based on a MCU and a Coprocessor", Section 2,
equation (5)::

    acc = c[q][4]
    for j = 3 downto 0:
        acc = wrap18(rne(acc * h, 18) + c[q][j])

The result is Q2.15. The fitted functions are the Gaussian ``exp(-d**2 / (2 sigma**2))``
with ``d = (k - 1) - f``, ``f`` the fraction and ``sigma = 0.6`` grid spacings, and its
derivative with respect to the atom position, ``d / sigma**2`` times the same Gaussian.

Gather
~~~~~~

Tile (tx, ty) takes, on each axis, the one stencil offset whose point has its residue:
``kx = (tx - i0x) mod 4`` and ``x0 = (i0x + kx) mod 16``, and likewise ``ky`` and ``y0``. It
uses ``wx = W[kx](hx)``, ``dx = D[kx](hx)``, ``wy = W[ky](hy)``, ``dy = D[ky](hy)`` and, for each
``kz``, ``wz[kz] = W[kz](hz)`` and ``dz[kz] = D[kz](hz)``.

The tile reads two grid words of its bank, at ``{y0[3:2], x0[3:2], i0z}`` and at
``{y0[3:2], x0[3:2], (i0z + 2) mod 16}``. The potentials ``phi[0..3]`` are, in order, bits
31:0 and 63:32 of the first word and bits 31:0 and 63:32 of the second, each signed 32-bit.
The bank is used as loaded; the block does not check that neighbouring words agree.

The products, each an 18-bit signed Q2.15 value, are::

    wxy = wrap18(rne(wx * wy, 15))
    dxy = wrap18(rne(dx * wy, 15))
    xdy = wrap18(rne(wx * dy, 15))
    m0[kz] = wrap18(rne(wxy * wz[kz], 15))
    m1[kz] = wrap18(rne(dxy * wz[kz], 15))
    m2[kz] = wrap18(rne(xdy * wz[kz], 15))
    m3[kz] = wrap18(rne(wxy * dz[kz], 15))

and the tile's gathered sums, for components ``c = 0..3`` (potential, x, y, z), are the
exact 40-bit sums ``G[c] = sum over kz of rne(phi[kz] * mc[kz], 15)``.

Pair correction
~~~~~~~~~~~~~~~

Neighbour slot ``k`` of an atom record names an atom of bank ``k``, so tile ``k`` makes at
most one pair per atom. With the slot's valid bit set, the tile reads words ``{index, 0}``
and ``{index, 1}`` of its atom bank: ``nx = w0[23:0]``, ``ny = w0[47:24]``, ``nz = w1[23:0]``
and the neighbour charge ``qn = w1[36:24]`` (signed 13-bit). Then, per axis::

    d = wrap24(p - n)                 (signed 4.20: the displacement modulo 16 spacings)
    s = rne(d * d, 20)                (unsigned 8.20)
    r2 = sx + sy + sz

The wrapped difference makes a pair across a face of the periodic box as close as it is in
the grid. If ``r2 >= 4.0`` (``r2 >= 2**22``) the pair is beyond the cut-off of 2 spacings and
contributes nothing. Otherwise the segment is ``seg = r2[21:19]`` and the argument
``h = r2[18:1] - 2**17``, and the kernel is a cubic of that segment::

    acc = kc[seg][3]
    for j = 2 downto 0:
        acc = wrap18(rne(acc * h, 18) + kc[seg][j])
    K = acc

The fitted kernel is the Gaussian difference
``K(s) = exp(-s / (2 * 0.6**2)) - exp(-s / (2 * 0.45**2))`` over ``s = r**2``. The correction of
each force component is ``corr = rne(K * d, 15) * qn``, exact in 40 bits.

The potential component is not corrected. The kernel table holds the pair force only, so the
potential that leaves the block still contains the smooth part of each listed pair, and the
integrator must account for it if it needs the short-range energy.

Tile partial, row sums and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's partial is ``P[0] = G[0]`` and ``P[c] = G[c] - corr[c]`` for the three force
components, in 40 bits. Row sums and the four-row sum are exact 40-bit sums of the partials,
wrapping at 40 bits. The output of component ``c`` is
``F[c] = sat32(rne(S[c] * q, shift))`` with ``q`` the atom's 13-bit charge and ``shift`` the
5-bit output shift from the ring.

Pipeline and latency
--------------------

Latency counts from the core cycle in which ``west_tlast`` is accepted to the cycle in which
the record's force is first presented on ``east_tdata``, leaving out every cycle in which the
registered stall is asserted. It is ``LATENCY = 31 + CYCLES_PER_ATOM`` core cycles, 33 at 2
lanes, against a requirement of at most 36.

For an atom whose atom wave is at a tile's ``atom_in`` pins in cycle T, the weight wave is at
its ``weight_in`` pins in cycle ``T + WAVE_GAP`` (9) and the atom's row sum at its ``sum_in``
pins in cycle ``T + SUM_GAP`` (``17 + CYCLES_PER_ATOM``). The tile adds its partial to
``sum_in`` in that cycle and ``sum_out`` holds the result in the next, when the east neighbour
needs it. Column 0's ``sum_in`` is tied to zero.

.. list-table:: Stages at 2 lanes
   :header-rows: 1

   * - Step
     - Cycle of the step's result
   * - ``west_tlast`` accepted
     - 0
   * - Record register and decode
     - 1
   * - Atom wave at column 0 pins
     - 3
   * - Weight wave at column 0 pins
     - 12
   * - Row sum at column 3 ``sum_in`` pins
     - 25
   * - Column 3 ``sum_out``
     - 26
   * - East receive, row merge, charge product in two stages, output shift, rounding and saturation
     - 27 to 32
   * - Force register (skipped by late records), record presented
     - 33

Atom fields travel one wave ahead of the weights, so bank reads and the pair correction run
while the weight generator works.

Freezing and the late mark
~~~~~~~~~~~~~~~~~~~~~~~~~~

``west_tready`` is a register at the west port that follows the stall one cycle later. In
the first frozen cycle it can therefore still accept a beat. If that beat completes a record
whose first beat came in the last cycle before the freeze, the record counts as accepted one
unfrozen cycle after its predecessor, which is too close for the tiles' banks. The input
stage then launches it one unfrozen cycle later than usual and marks it late. The east strip
has one register stage that late records skip, so their latency is the same as every other
record's. A record never needs more than one cycle of delay, because ``west_tready`` is low
in the first unfrozen cycle after a freeze.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Notes
   * - ``core_clk``
     - 0.740 ns (1.35 GHz)
     - north pin, tree to the 16 tile pins and both strips
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - asynchronous to ``core_clk``, north pin
   * - ``core_rst_n``, ``ring_rst_n``
     - active low
     - asynchronous at the pins, synchronised in their own domain, then distributed as registered synchronous resets
   * - mode ``func``
     -
     - ``scan_en`` = 0
   * - mode ``shift``
     - both clocks at 10 ns
     - ``scan_en`` = 1

Uncertainty is 22 ps for setup and 8 ps for hold on every clock in both modes, with 5 % OCV
derates. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF.

``scan_en`` is a static net, buffered from its north pin to every tile and both strips and
never registered. Every register is a scan flop and every pipeline group sits behind a clock
gate whose enable includes the stall and whose test enable is ``scan_en``. Chains never mix
``core_clk`` and ``ring_clk`` registers.

Stall
-----

The stall is ``east_tvalid & ~east_tready`` registered at the east port, so a receiver that
waits for ``east_tvalid`` before raising ``east_tready`` never stops the block while the
output is empty. The register is replicated there, one copy for each tile row and one for
each strip. Their outputs disable every clock gate and pipeline register in the top and all
16 tiles in the next cycle. While core reset is asserted the stall copies read "not stalled".

Budget for the stall net: 740 ps less 22 ps of uncertainty, about 55 ps of clock-gate setup
at SS and about 60 ps for the 5 % derate and the gate's early clock leaves about 600 ps of
path. The top gets 0.33 ns from the clock edge to a tile's ``stall`` pin and the tile 0.25 ns
from the pin to its last clock-gate or bank enable. The west strip, about 430 um from the
port, has its own branch with 0.58 ns.

The row copies sample ``east_tready`` about 300 um from its pin with 370 ps of the cycle gone,
so they are clocked 35 ps after the mean of the top's registers as a stated useful skew. The
late clock moves slack from the copies' outputs, which reach the tiles' ``stall`` pins with
room to spare, to their input. The routed-top repair may add up to two more buffer delays
there. The copies are therefore the only registers on port paths whose clocks stand apart
from the others by more than 5 % of the period: the sign-off configuration lists them as
offsets, and the repair keeps every other register on a port path within 30 ps of their mean.

Floorplan
---------

The outline was derived from the measured placed areas at the RTL freeze. Rows are 0.27 um
and sites 0.054 um.

Tile
~~~~

The tile's placed cells, taps and both banks need 9,439 um2 at RTL ``8f94cf8``. At 70 % that
is 13,484 um2 of core. The core is 144.612 x 93.42 um (2,678 sites by 346 rows), and the die
146.124 x 94.5 um (13,809 um2) with 0.756 um and 0.54 um of margin. The aspect keeps the top
near 1.6 with four tiles across and four up.

- Both banks sit flush with the south edge near the middle, the grid bank in R0 with its pins
  facing west toward the gather lanes and the atom bank mirrored with its pins facing east
  toward the correction lanes. A 4 um strip beside each pin edge is kept for hold buffers.
- Inputs are on the west edge and each output on the east edge at the same y as its input
  twin, alternating M4 and M6, so tiles in a row join by straight wires across the channel.
  The weight wave is in the lower half. Controls are on M5 at the north edge with the clocks
  in the middle.
- The banks block M1 to M4. West-east nets cross them on M6 and in the band above them on
  every horizontal layer; the M6 straps run at 10.8 um, twice the platform pitch, which leaves
  608 of the 656 M6 tracks over the banks for signals.

Top
~~~

The tiles are placed at a pitch of 152.064 x 100.608 um, so the channels are 5.940 um wide
and 6.108 um tall (at most 12 um), and the pitch keeps every tile pin on the top's tracks. The
array is 602.316 x 396.324 um. The top's own cells need 9,924 um2 in the west strip and
2,213 um2 in the east strip, which at 62 % is 16,006 and 3,568 um2 of rows. With 3.1 um of
rows lost beside the array on each side and the die 1.6 times as wide as it is tall, the core
height comes to 409.32 um (1,516 rows) and the die to 658.368 x 411.480 um (270,905 um2,
W/H = 1.6000). The west strip is 42.120 um wide, the east strip 11.772 um, and the margins
north and south are 6.6 and 6.4 um.

- The per-row reset and stall copies sit in the channel north of their row, 60 um east of the
  middle, and the west strip has its own copy. Placed from the east strip, the stall to column
  0 missed by up to 339 ps.
- West stream pins face the input stage, the east stream and ``east_tready`` face the output
  buffer, and the clocks, resets and ``scan_en`` are on the north edge.
- Top signals route on M1 to M7, with M7 over the tiles left mostly free for them.
- Every switching port has a buffer at its pin, placed after setup repair so that it stays
  there.
- The last timing repair works on the routed and extracted top, before the fill cells. It
  also adds one buffer stage before each tile's clock pin, which keeps the skew across the
  hierarchy within 120 ps. Its useful skew delays a register's clock by at most two buffer
  steps, and a register on a port path only while its clock stays within 30 ps of the mean
  over those registers.

Power
-----

The tile has M1 and M2 rails, M5 straps (0.216 um wide) and M6 straps, with its supply pins on
M6 and M5 pairs over each bank down to the bank's M4 pins. The vias onto the banks' 96 nm M4
rails have one row of cuts in an M4 landing 72 nm high, drawn inside the rail from its lower
edge: a landing of the rail's full height is an even multiple of the layer's 24 nm width, which
the DRC deck forbids wherever the tile stands without its banks, as at the top. The top has the same rails and
straps in its strips and channels, at 2.7 um (M5) and 5.4 um (M6) in the strips, M7 straps of
0.544 um every 10.8 um joined to every tile's M6 pins, and an M8/M9 mesh over the whole die.

Each tile's current is taken up where the drop analysis feeds it, at the tile's centre x: a
VDD strap of M7 stands on that line over the tile's body, with a VSS strap 0.2 um to either
side, each joined to the tile's nine pin pairs of its net. M8 runs along each tile row at
5.4 um, with a VSS strap 0.5 um below and a VDD strap 0.5 um above each pin pair, and M9 runs
across the die at 5.4 um, both 1.6 um wide. M8 and M9 carry no signals. These are drawn on the
routed top, because a denser M8 and M9 in the floorplan moved the clock tree about 100 ps
later.

The 3 % static drop is shared 1.5 % to the tile and 1.5 % to the top, because the two drops
add. Each bank counts 2.0 mW for the analysis on top of its view's own clock energy, and
figures that rest on the banks' typical-only view are estimates.

The node chip feeds the block from bumps over the die, and the top's drop is judged from
them, not from every strap of the mesh. We assume VDD and VSS bumps in a checkerboard at a
25 um pitch, so that each rail's bumps stand 50 um apart along a row and 35 um apart on the
diagonal, with 16 um pads that land on the M9 straps beneath them. The block draws about
3 W/mm2 at the typical corner, over 4 A/mm2 at 0.7 V, through an M9 and M8 mesh of
0.4 ohm a square. ``scripts/bump_sources.py`` turns the bump array into feed points on the
routed top's straps (``make bump_sources``).

Scan and clock gating
---------------------

Every register is a scan flop (SDFH, which has only QN, so each stage inverts) and every
pipeline group sits behind a clock gate (ICGx1) whose test enable is ``scan_en``. The tile has
eight ``core_clk`` chains of 832 or 833 flops and one ``ring_clk`` chain of 577, threaded west
to east, ``scan_in[k]`` on the west edge and ``scan_out[k]`` on the east. At the top, chain k
of every tile in row y is one chain from ``scan_in[9y + k]`` to ``scan_out[9y + k]``, and the
top's own flops form eight ``core_clk`` chains of about 1,482 flops and one ``ring_clk`` chain
of 735 on ``scan_in[44:36]``. No chain ends on a synchroniser's first stage. The banks are not
scanned.

RTL freeze
----------

The RTL was frozen at commit ``8f94cf8``, with line and branch coverage at 100 % at both
levels and the mutant bars met. Any later RTL change names the report, review finding or
failing test that called for it. The outline above, 658.368 x 411.480 um for the top and
146.124 x 94.5 um for the tile, is the one to add to the limits as a goal on die area.
