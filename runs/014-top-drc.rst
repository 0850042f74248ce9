Top: the DRC deck
=================

The sign-off command runs the flow's KLayout deck on a fifth of the top's 10 um windows (555 of
2,772, drawn with a weight on signal wiring), each cut from the GDS with a 0.6 um margin in
which every touching shape stays whole, and counts a marker only where it touches its own
window. It fails on each rule outside the stock list that stock blocks break too.

Earlier partial runs
--------------------

No whole run had finished the deck before. The rules quoted for run 10's partial run came from
the windows' raw marker files, which also hold the markers in the cut margin. Read the way the
command counts them, the 311 windows that run 11's whole run finished (at ``e39ab7b``) give:

.. list-table:: Run 11, 311 of 555 windows, markers outside the stock list
   :header-rows: 1

   * - Rule
     - In the marker files
     - Touching their window
     - Where
   * - M4.W.3
     - 376
     - 283
     - tiles: via arrays of the banks' supply grid
   * - GCUT.AUX.1
     - 422
     - 0
     - cut margin
   * - M4.W.5
     - 238
     - 0
     - cut margin
   * - M2.A.1, M5.W.5, M3.A.1, M2.S.2, M2.S.6, V1.M2.EN.2, M6.W.5, V4.M4.EN.1, M3.W.1
     - 24, 14, 10, 9, 9, 7, 2, 2, 1
     - 0
     - cut margin

The margin markers sit 0.5 to 0.6 um outside their window, on the cut line: GCUT.AUX.1 where
a gate cut is kept whole but the gate it cuts lies beyond the cut (x = 30.51 and 39.26 um,
the edges of the windows at 29.93 and 39.90 um), M4.W.5 and M2.A.1 where a wire or via
landing is sliced. V6.M7.AUX.2, V7.M8.AUX.2 and GATE.S.1 are on the stock list.

M4.W.3 on the banks' pins
-------------------------

All 283 counted markers lie on ``VIA_via4_5_216_96_2_1_250_58``, the arrays that join each
bank's M4 supply rails to the tile's M5 straps (660 in each tile). The rule forbids an M4
shape whose height is an even multiple of 24 nm, and the arrays' M4 landing is 216 x 96 nm,
because the bank's rails (``fakeram_256x64``) are 96 nm high themselves::

    PIN VDD ... LAYER M4 ; RECT 0.048 0.384 16.672 0.480 ;

The landing lies inside the rail. At the tile, the bank is a black box, and the command draws
its pins and does not count markers that lie inside them on their layer (the tile's run passes
drc). At the top the tile is a macro with its own GDS, which has no bank cell in it, so the
same via landings count: the command exempts a black box's pins only at the level that places
it. The rails are the kit's and the landing cannot be made other than as high as the rail, so
the layout was not changed. The item stays in ``signoff/pending`` as a fault of the command,
and ``make check-drc-banks`` stands in: it reads the whole run's report and its
``drc/violations.txt``, places every bank pin of the LEF into the top through the tile's and
the top's DEF, and fails unless every marker of a failing rule lies on a bank pin of the
rule's layer (``scripts/check_drc_banks.py``; its bad input in ``tests/cases/`` fails it).

Run 14's new supply shapes
---------------------------

Run 14 draws M8, M9 and the tile-centre M7 straps on the routed top, with via arrays placed by
script. The flow's deck on a 21 x 16 um clip of run 14's GDS around the centre of
``u_tile_0_0`` (three centre straps, their arrays onto the tile's pins and onto four M8
straps) gave no marker outside the stock list away from the clip's edges: the only ones were
GCUT.AUX.1, M4.W.3, M4.W.5 and V4.M4.EN.1 on the cut line itself.

Whole run
---------

Run 14's whole run (``e75a7c1``, 12 jobs) cut the 555 windows from 20:55 to 21:09 and
finished the deck at 22:31, 6,987 s after the run started::

    OPEN  drc          3 of 4 items passed, 6987 s
            fail rule/M4.W.3: 3080 of 'M4 vertical width may not be an even integer multiple
            of its minimum width' at (110.23, 210.86) ...
            note: 752406 markers lie in 14 rules that stock blocks break too, and are not judged

M4.W.3 is the only rule beyond the stock list, and ``make check-drc-banks`` on that run puts
every one of its 3,080 markers on a bank pin::

    drc_banks: 1 failing rules (M4.W.3), 3080 markers, 7968 bank pin shapes in 16 tiles
    PASS drc_banks: every marker of the failing rules lies on a bank pin on its layer

.. list-table:: Rules beyond the stock list, counted as the command counts them
   :header-rows: 1

   * - Run
     - Windows
     - M4.W.3
     - Other rules
   * - Run 11 (partial)
     - 311 of 555
     - 283
     - none
   * - Run 14
     - 555 of 555
     - 3,080
     - none
