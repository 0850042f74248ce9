The banks' supply landings and the top's DRC deck (release 1.1)
===============================================================

Release 1.0 left the top's ``drc`` check open on one rule, M4.W.3, with 2,992 markers on the
via arrays that join the tiles' M5 straps to the banks' M4 supply rails. The row in
``signoff/pending`` called it a fault of the command, on the claim that the landing could not
be made other than as high as the rail. That claim was wrong, and this record fixes the
markers at their cause, in the tile's own layout.

The cause
---------

The tile's bank grid (``add_pdn_connect -grid banks -layers {M4 M5}`` in the tile's grid
script) gives the grid generator's via ``via4_5_216_96_2_1_250_58``: two rows of 216 x 24 nm
cuts, 34 nm apart, in an M4 landing of 216 x 96 nm, which is the full height of the bank's rail
(``fakeram_256x64``, pin ``VDD``, M4, y 0.384 to 0.480 um from the bank's origin; ``VSS`` at 0
to 0.096 and every 0.768 um). Each tile holds 660 of them, 330 on each bank.

The flow's deck flags every M4 shape whose vertical extent is an even multiple of 24 nm::

    m4vedg = m4.width(481.nm, projection).edges.with_angle(90)
    (m4vedg.with_length(48.nm) + m4vedg.with_length(96.nm) + ... + m4vedg.with_length(480.nm))
      .output("M4.W.3", "M4.W.3 : M4 vertical width may not be an even integer multiple of its minimum width")

In the tile's own run the command draws the bank's LEF pins, the landing merges with the rail,
and the long rail has no such edge. The tile's GDS holds no bank cell, so at the top the
216 x 96 nm landing stands alone, and both of its 96 nm vertical edges are flagged. That is
the tile's own shape breaking a rule, not the command misreading it.

The landing
-----------

Each replaced via has one row of cuts in a landing three widths high:

.. list-table:: The new via, nm from its origin (the centre of the old landing)
   :header-rows: 1

   * - Layer
     - Old (``via4_5_216_96_2_1_250_58``)
     - New (``bank_via4_5_216_96_2_1_250_58_l72``)
   * - M4
     - -108 -48 108 48 (96 high)
     - -108 -48 108 24 (72 high, from the rail's lower edge)
   * - V4
     - -108 -41 108 -17 and -108 17 108 41
     - -108 -24 108 0 (one row)
   * - M5
     - -108 -41 108 41
     - the same

On a rail at 0.384 to 0.480 um the landing lies at 0.384 to 0.456 um and the cut row at 0.408
to 0.432 um, so the cut is enclosed by 24 nm above and below. The deck's other rules on it:

- M4.AUX.1 (horizontal M4 edges on a 24 nm grid): both edges are the rail's lower edge and 72
  nm above it; the rails themselves sit on the grid.
- V4.M4.EN.1 (11 nm on two opposite sides): 24 nm above and below.
- V4.M5.AUX.2 (the cut as wide as M5 across M5): 216 nm, the strap's width, as before.
- V4.AUX.1 (the cut inside M4 and M5), M4.W.5 (44 nm horizontal width: 216 nm), M4.S.1 to
  M4.S.5: the new landing lies inside the old one, so no spacing to another shape gets
  smaller, and the bank's M4 is closed to the router (the bank's LEF has an M4 obstruction
  over its whole area), so no signal wire lies beside it. V4.S.1-2-3 (33 nm between cuts): one
  row, and the next via on a rail is 5.1 um away.

The via is one of the block's own (``odb::dbVia_create`` with explicit boxes,
``flow/gse_tile/bank_vias.tcl``): every placed grid via whose M4 landing height is an even
multiple of 24 nm is swapped for it at the same origin, net and shape type. The database
carries the via with its shapes, so the DEF (``VIAS`` section), the GDS streamed from the DEF
and the deck see the same landing. No kit file is touched.

First attempt: after the grid generator
---------------------------------------

The swap first ran as the floorplan's ``POST_PDN_TCL``, right after the grid generator
(``7fa4a90``). The clip check below passed (no M4.W.3, nothing new beyond the stock list), the
tile's whole run passed DRC, LVS and the drop (0.64 % VDD, 0.47 % VSS), but it ended in
SIGNOFF FAIL on ``record``::

    FAIL  record       16 of 17 items passed
            fail power_mw: 46.377, recorded as 45.463 (within 0.909)

The change had given another placement and clock tree: 614 clock buffers against 516, 2,379
hold buffers against 2,086, cell area 8,126.3 against 8,043.1 um2 (+1.0 %), setup +7.2 and
hold +4.8 ps against +2.0 and +2.0 ps. The bank's M4 is closed to signals, so the landings
themselves reach no route; the placer and router read the grid's shapes, and a smaller landing
under the bank was enough to send them along another path. The layout was no worse in timing,
but 0.9 mW more in each tile is 14.6 mW more at the top, and its views would have moved the
top off the layout that release 1.0 closed. ``make signoff`` stopped at the tile's verdict;
the top's whole run did not start.

Second attempt: on the routed tile
----------------------------------

The swap now runs as the final stage's first hook (``PRE_FINAL_REPORT_TCL``), on the routed and
filled tile, before its final database, DEF, netlist, SPEF and GDS are written (``d819d3d``)::

    bank_vias: via4_5_216_96_2_1_250_58 (landing 96 nm) becomes bank_via4_5_216_96_2_1_250_58_l72 (landing 72 nm, one cut row)
    bank_vias: 660 placed via4_5_216_96_2_1_250_58 replaced

The tile's netlist and SPEF, and its LEF and Liberty views at SS, TT and FF, are byte for byte
those of release 1.0 (built again from ``a6dbc30`` in a folder of its own and compared);
only its DEF and GDS differ, by the 660 vias. The top therefore builds the same layout as run
16 up to its final stage, which merges the new tile GDS.

Clip check
----------

``make check-bank-clip`` (``scripts/drc_clip.py``) cuts the tile's final GDS 3 um around each
bank, flattens the clip, runs the flow's deck on it and sets aside markers within 0.6 um of
the clip's edge. The tile's GDS has no bank cell, so the clip is the tile as the top sees it.
It fails if M4.W.3 has a marker inside. Markers inside the clip:

.. list-table:: The flow's deck on a clip around each bank (markers away from the edge)
   :header-rows: 1

   * - Rule
     - Grid bank, 1.0
     - Grid bank, 1.1
     - Atom bank, 1.0
     - Atom bank, 1.1
   * - M4.W.3
     - 660
     - 0
     - 660
     - 0
   * - M1.S.2, LIG.S.4-5, M4.S.5, M5.S.5, V0.S.1
     - 31, 38, 24, 24, 3
     - the same
     - 31, 39, 36, 16, 6
     - the same
   * - V2.M3.AUX.2, V5.M6.AUX.2
     - 400, 862
     - the same
     - 80, 623
     - the same

Every rule but M4.W.3 is on the command's stock list, and each count is that of release 1.0.
The 660 markers are the two 96 nm edges of each of a bank's 330 landings. The check's bad
input, ``tests/cases/bad_bank_landing.clipedit``, adds one 216 x 96 nm M4 landing on the grid
bank's first VDD rail, and the check fails on it::

    FAIL drc_clip: markers inside the clip on M4.W.3 (2)

The release 1.0 tile GDS fails it too (660 on each bank, above).

The supply path
---------------

One row of cuts in place of two doubles the resistance of each via onto a bank rail. Each
bank has 330 of them, in parallel, joined to the M5 straps that the M6 straps feed. The tile's
drop, fed at its M6 pins, reads 0.68 % on VDD and 0.41 % on VSS in the tile's whole run below
(worst VDD point at ``clkbuf_bank_1``, a clock buffer beside the grid bank), against 0.68 % on
VDD in release 1.0: the change does not show at two decimals.

Retired
-------

The pending row ``vallenar_gse:drc:rule/M4.W.3`` is gone from ``signoff/pending`` (the file is
empty). ``make check-drc-banks`` (``scripts/check_drc_banks.py``), which held every marker of a
failing rule at the top to the banks' pins, and its bad inputs ``bad_drc_report.json`` and
``bad_drc_violations.txt`` stood in for that row alone, and are retired with it;
``make check-bank-clip`` holds the landings to the rule instead.

make signoff from a clean checkout (``d819d3d``)
------------------------------------------------

A clone of the repository in a folder of its own, ``build/`` a link to an empty cache folder,
on a machine of 15 cores and 48 GB; ``make -j2 signoff`` started at 13:43:06. A trial of the
next job's top flow (``runs/020``) ran in another build folder beside parts of it, under
``nice`` at 4 threads (13:43 to 14:19, the top's tree and global route) and 3 threads (15:05
to 15:26, beside the top's DRC deck); the times below include that load.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - From, to
     - Time
   * - Tile flow, synthesis to views (8 threads)
     - 13:43:06 to 13:46:28
     - 3 min 22 s
   * - Top flow, synthesis to views (8 threads)
     - 13:46:28 to 14:17:06
     - 30 min 38 s
   * - Tile's whole sign-off run, 7 jobs, beside the top's flow
     - 13:46:28 to 14:21:00
     - 34 min 32 s
   * - Top's whole sign-off run, 12 jobs
     - 14:21:00 to 15:35:24
     - 74 min 24 s; the DRC deck 4,453 s of it (555 of the die's 2,772 windows)
   * - Hand-off views, equivalence, own checks, flat timing
     - 15:35:24 to 16:23:00
     - 47 min 36 s

Verdicts::

    SIGNOFF PASS gse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vallenar_gse: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``drc`` check::

    PASS  drc          3 of 3 items passed, 4453 s
            note: the deck ran on 555 of the die's 2772 windows; --seed draws others
            note: 753243 markers lie in 14 rules that stock blocks break too, and are not judged

The tile's files other than its DEF and GDS are byte for byte those of release 1.0 (compared
with a build of ``a6dbc30``). The top's layout was not compared file by file with release
1.0's, which this machine did not hold, but its sign-off figures equal those recorded from
run 16 to the last digit (setup 0.00955 ns, hold 0.001511 ns, 807.144 mW, 13,317.28 um2,
770,961 um of wire). Both levels'
``record`` checks pass against ``runs/signoff.csv`` unchanged, so the file is not recorded
again.

.. list-table:: Figures against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (``runs/018``)
     - Release 1.1
   * - Top setup / hold, sign-off
     - +9.55 / +1.51 ps
     - +9.55 / +1.51 ps
   * - Tile setup / hold, sign-off
     - +2.0 / +2.0 ps
     - +2.0 / +2.0 ps
   * - Flat timing, SS setup / hold; FF setup / hold
     - +13.5 / +4.9; +129.9 / +0.2 ps
     - the same
   * - Stall paths, flat, SS setup / hold; FF setup / hold
     - +61.8 / +105.8; +319.7 / +43.0 ps
     - the same
   * - Broadcast from the row heads, flat, SS; FF
     - +95.4 / +82.3; +352.1 / +26.4 ps
     - the same
   * - Skew across the hierarchy, SS / FF
     - 101.5 / 71.8 ps
     - the same
   * - Static drop, top VDD / VSS; tile VDD
     - 0.96 / 1.27 %; 0.68 %
     - 0.96 / 1.27 %; 0.68 % (0.41 % VSS)
   * - Port skew, sign-off, largest item (``ring_clk`` at FF); ``core_clk`` at SS
     - 30.4 ps; within 37 ps
     - 30.4 ps; 29.1 ps
   * - Power, block; cell area, top's own
     - 807.1 mW; 13,317.3 um2
     - the same
   * - Utilisation, tile placed / top strips; channels
     - 68.4 % / 62.5 %; 5.940 and 6.108 um
     - the same
   * - SLVT share, tile / top / block
     - 20.8 / 10.5 / 19.9 %
     - the same
   * - Scan flush
     - 9 of 9 and 45 of 45 chains
     - the same
   * - Equivalence, final netlists
     - exit 0 (20 s tile, 17 s top)
     - exit 0 (20 s tile, 15 s top)
   * - DRC deck at the top
     - M4.W.3: 2,992 markers
     - no rule beyond the stock list

The hand-off views were gathered in the same run (``make handoff``), with ``manifest.txt``
naming ``d819d3d``. The hand-off SDC check reads as in release 1.0, the top's thin
``east_tdata`` output hold at FF included (-4.028 ps with the project's SDC, +4.596 ps with the
written one, +1.51 ps at sign-off).

Release runs
------------

In the same checkout, on the layouts that ``make signoff`` built (``make release-gse_tile``
beside the own checks, ``make release-vallenar_gse`` alone after them)::

    15:36:02 release run of gse_tile starts
    SIGNOFF PASS gse_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    16:08:22 release run of gse_tile ends
    16:23:58 release run of vallenar_gse starts
    PASS  drc          3 of 3 items passed, 4080 s
    SIGNOFF PASS vallenar_gse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    17:32:08 release run of vallenar_gse ends

Release 1.1 is ``d819d3d``, tagged ``v1.1``; later commits hold this record and documents only.
