Top: placement to a routed, merged GDS
======================================

The top was placed first with a scratch tile view of 93 x 61 um and then, once the tile was
routed, with its real views. Commits ``e9ddd3b`` (run 4) and the top-flow commit after
``1e808ff`` (run 7).

Placement
---------

The first real placement put about half of the east strip's logic in the west strip,
because global placement starts every cell in the middle of the die, over the tile array. The
result was -2,173 ps. Each unit's registers and the logic only they read are now held in their
own strip during global placement and released afterwards. Three further causes showed in the
paths:

- The row stall copies in the east strip reached column 0 up to 339 ps late. They now sit in
  the channel north of their row (finding R12 of the design review).
- ``scan_en`` became a chain of about 25 buffers (-466 ps). It now has its own tree of 1,011
  buffers in four levels for 12,641 loads.
- With SLVT allowed from the start, 42 % of the top's cells were SLVT. Repair now uses LVT
  first and admits SLVT only where needed (7.2 % at run 7), and the top's RTL was reworked to
  close with LVT cells (run record 001 and commit ``fbe34e9``).

Routing and flat timing
-----------------------

.. list-table:: Runs of the top (slack in ps; flat timing reads the top netlist with the 16
   tile netlists and their SPEF)
   :header-rows: 1

   * - Run
     - Change
     - Flat SS setup
     - Flat SS hold
     - Flat FF hold
     - Skew SS / FF
     - Flow IR (VDD)
   * - 1
     - original grid
     - -22.6
     -
     - +3.2
     - 114.0 / -
     - 4.48 %
   * - 4
     - hold repair only where missed
     - -8.4
     - +7.5
     - -13.8
     - 93.9 / 70.1
     - 1.85 %
   * - 5
     - new RTL and tile, logic kept through repair
     - +7.9
     - +10.3
     - -10.5
     - - / 95.3
     - 1.86 %
   * - 6
     - wider M5, more M7 over the strips
     - -6.5
     - +2.3
     - -14.4
     - 85.3 / 76.8
     - 1.05 %
   * - 7
     - hold margin on every input for repair, setup margin 10 ps
     - +3.0
     - -8.5
     - -4.5
     - 80.2 / 74.7
     - 1.03 %

Router violations were 0 in every run. At run 7 the worst stall-path slack was +56 ps (setup)
and +27 ps (hold) at SS and +299 / +11 ps at FF, and the worst broadcast slack from the row
heads +106 / +82 ps at SS and +332 / +45 ps at FF.

Flat hold misses where the flow meets hold because the flow sees the tiles as Liberty models,
while flat timing counts the port budgets from the mean clock arrival of all sinks, about
106,000 of which are tile registers that sit earlier than the top's own. The margins on the
inputs cut the FF hold total from -212 to -66 ps but did not close it. The router's own
repair had also been buffering about 24,000 nets over the tiles against crosstalk, which no
limit asks for, and is turned off.

The flow's IR estimate uses its default source model and leaves out the tiles' own power. With
a proposed 40 um checkerboard of 16 um bumps as the sources, the drop read 5.4 % (VDD) and
6.3 % (VSS) at run 6, worst at the far west edge, where one bump column serves the strip.
