Integration notes
=================

These notes are for the chip team that places ``vallenar_gse`` beside the pair-list unit and
the integrator. The port behaviour is in the interface document and the arithmetic in the
specification.

Views
-----

``make handoff`` gathers the hand-off views of both levels into ``build/handoff``: GDS with
the 16 tiles merged at the top, LEF, Liberty for SS, TT and FF (each corner written in a
session of its own, from the functional SDC without its driving-cell lines), the final
netlists with scan, one SPEF for each level, the SDC of each mode and the reference model. A
manifest there gives each file's level and checksum and the commit that the folder was built
from. The tile's LEF, Liberty and GDS are the files that the top's flow and sign-off runs
read. The kit has a single set of extraction rules, so the parasitics do not depend on the
corner and one SPEF serves SS, TT and FF. The sign-off command extracts again with its own
via resistances, and on the tile it reads setup at SS 3.6 ps better than the handed-off SPEF
does. Each mode's SDC is written by the router with the port budgets as plain commands, so it
needs no sign-off installation. Every budget refers to one register near the mean clock
arrival at all three corners, whereas the sign-off command picks a register at each corner,
so setup slack on port paths can differ from sign-off's by a few picoseconds. The written
files keep no comments, and the reason for each exception stands in the project's
constraints. The bank macros are black boxes in every view. Their timing is the kit's
typical view, so figures that rest on it are estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Routing
     - Supply pins
   * - ``vallenar_gse``
     - 658.368 x 411.480
     - M1 to M7
     - M9 mesh
   * - ``gse_tile``
     - 146.124 x 94.5
     - M1 to M6
     - M6 straps

The west stream, ``ring_in``, ``ring_shift``, ``ring_commit`` and ``scan_in`` are on the west
edge. The east stream, ``east_tready``, ``ring_out`` and ``scan_out`` are on the east edge. The
clocks, resets and ``scan_en`` are on the north edge.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Notes
   * - ``west_tdata``, ``west_tvalid``, ``west_tlast``
     - 330 ps input delay
     - the pair-list unit is adjacent
   * - ``west_tready``
     - 330 ps output delay
     - driven by a register
   * - ``east_tdata``, ``east_tvalid``
     - 370 ps output delay
     - driven by registers
   * - ``east_tready``
     - 370 ps input delay
     - registered at the port into the stall copies
   * - ``ring_*``
     - 4 ns on ``ring_clk``
     -
   * - every port in shift mode
     - 4 ns
     - both clocks at 10 ns

Budgets count from the mean clock arrival at the block's registers. Skew across the
hierarchy is kept within 120 ps, so the tiles' registers and the top's own see the same
edge. Every register on a port path is clocked within 5 % of the period (37 ps) of the mean
over those registers, except the four row stall copies that sample ``east_tready``: they are
clocked up to about 46 ps after that mean on purpose, so that ``east_tready`` has time to cross
the die (the specification's "late stall copies"). The hand-off SDC's ``east_tready`` budget,
its minimum input delay included, holds for them as for every other register: their later
clock is met inside the block, and the sign-off run checks the hold that it costs at SS, TT and
FF against that minimum.

Clocks and flat timing
----------------------

The figures below are from run 27 (the flow of ``cd1e335``, ``runs/026``), timed flat across
both levels with each level's extracted wires (``make vallenar_gse-flat_timing`` and ``make
check-skew``). Flat timing refers the port budgets to the top's own registers, as the top's
sign-off does. Release 1.2's figures are in ``runs/025``.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` insertion to the block's registers
     - 857.0 ps
     - 513.0 ps
   * - Skew across the hierarchy (limit 120 ps)
     - 96.9 ps
     - 63.7 ps
   * - Worst setup / hold, every path
     - +11.1 / +4.9 ps
     - +125.6 / +0.2 ps
   * - Stall registers into the tiles' stall pins, setup / hold
     - +101.1 / +83.5 ps
     - +358.3 / +44.2 ps
   * - Every path from the stall registers, setup / hold
     - +35.6 / +43.9 ps
     - +303.2 / +18.8 ps
   * - Broadcast from the row heads, setup / hold
     - +136.4 / +60.7 ps
     - +361.8 / +26.8 ps
   * - Broadcast from tile to tile, setup / hold
     - +169.2 / +82.0 ps
     - +397.6 / +33.7 ps

The sign-off command, which times the tiles by their Liberty views, reads setup at +9.60 ps
(SS, ``east_tready`` into ``east_tdata[72]`` of the east merge) and hold at +2.55 ps (FF,
``u_input_stage.beat0[22]`` into a scan input of the ring head) in every mode; flat timing's
thinnest hold is +0.2 ps at FF, inside tile ``u_tile_2_1`` (weight forwarder into the load
chain). The thinnest output hold at FF reads +54.9 ps at sign-off. A session of the hand-off
check with the project's SDC and the flow's SPEF, where ``at_mean_arrival`` picks its own
reference register, reads the top's hold at FF at +8.25 ps, and the written hand-off SDC the
same. A receiver should take the SDC's minimum output delay on ``east_tdata`` as a bound with a
few picoseconds to spare at FF.

Stream rules
------------

- ``east_tready`` may be driven independently of ``east_tvalid`` or may wait for it. The
  block stalls only for a record that is offered and not taken.
- Latency is 33 core cycles from the accepted ``west_tlast`` beat to the force record, leaving
  out stalled cycles, and the same for every atom.
- The potential field is not corrected for the listed pairs. An integrator that needs the
  short-range energy must subtract the pair potentials itself.
- After a core reset the first record may be lost if the sender was between its two beats.
- A reset pin that the block samples low at a single clock edge is a full reset of its domain.
  The edges at which each reset acts are in the interface document, section Resets.

Loading the ring
----------------

The ring is 9,941 bits: the head's 725 bits and 576 bits in each tile, from tile 0_0 to 3_3.
The last tile's bits are sent first. The rules that a commit must keep, including the span
in which ``core_clk`` must run, are in the interface document, section Ring. A ring reset
released while ``ring_commit`` is high is a commit and keeps the same rules.

Scan
----

There are 45 chains. Chains 9y to 9y + 8 run through the four tiles of row y (eight
``core_clk`` chains of about 3,330 flops and one ``ring_clk`` chain of 2,308), and chains 36 to
44 hold the top's own flops (eight ``core_clk`` chains of about 1,482 and one ``ring_clk``
chain of 735). SDFH has only QN, so each flop inverts: a chain's output is its input
inverted once per flop. ``scan_en`` is static in functional mode and not registered anywhere.

Power
-----

The top's M8/M9 mesh takes the supply: M9 straps of 1.6 um every 2.7 um across the die,
VDD and VSS in turn, and M8 straps of 1.6 um along each tile row, one pair beside each of the
tile's nine supply pin pairs. Over each tile's centre a VDD strap of M7, with a VSS strap to
either side, joins the tile's pins where the drop analysis feeds the tile's current. The
static-drop budget is 3 %, split 1.5 % for the tile and 1.5 % for the top. Each bank counts
2.0 mW for the analysis, which is an estimate.

The drop analysis assumes that the node chip lands VDD and VSS bumps on the mesh in a 25 um
checkerboard with 16 um pads, so that each rail's bumps are 50 um apart along a row
(``make bump_sources`` writes them as feed points for the routed top). The block draws about
0.8 W at the typical corner, 0.73 W of it in the 16 tiles at 45.5 mW each. At these bumps the
top's drop is 0.96 % on VDD and 1.27 % on VSS (run 27, as in runs 14, 16 and 25), and the
tile's own 0.68 %.

Open items
----------

Both levels are signed off (run 27, ``runs/026``): the whole runs of the sign-off command end in
SIGNOFF PASS at the tile and at the top. The README's "Open" list
names what is left; of that, the thin ``east_tdata`` output hold at FF (above) touches
integration. The tiles' GDS, which the top's GDS
holds, draws the banks' supply landings 72 nm high with one row of cuts (the specification's
Power section), so the top's DRC deck finds no rule broken inside the tiles.
