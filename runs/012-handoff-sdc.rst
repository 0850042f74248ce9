Hand-off: stand-alone SDC, SPEF by corner and manifest
======================================================

The constraints of both levels take their port budgets from ``at_mean_arrival``, which the
sign-off command installs and an integrator does not have. ``make handoff`` now writes each
level's SDC again for each mode: a router session loads the final netlist, its SPEF and the
Liberty of SS, TT and FF at once, reads the mode's SDC with ``at_mean_arrival`` available, and
writes the result with ``write_sdc`` (``scripts/handoff_sdc.tcl``). The budgets then stand as
``set_input_delay`` and ``set_output_delay`` with a ``-reference_pin`` on one register of each
clock:

.. list-table:: Reference registers of the written files
   :header-rows: 1

   * - Level
     - ``core_clk``
     - ``ring_clk``
   * - ``gse_tile``
     - ``u_bank_control.u_atom_bank.hold_word[26]``
     - ``u_ring_segment.chain[219]``
   * - ``vallenar_gse``
     - ``u_east_merge.receive_sum[103]``
     - ``u_ring_head.chain[313]``

With three corners loaded, ``write_sdc`` named the SS library in every ``set_driving_cell``,
and a session at FF stopped on it (STA-0115). The script takes the library name out of those
lines.

Check
-----

Each level and mode was then timed at SS and FF, one corner a session, on the flow's netlist
and SPEF (``scripts/handoff_slack.tcl``): once from the project's SDC with ``at_mean_arrival``,
once from the written file in a session where that procedure is not loaded.

.. list-table:: Worst slack (ps), project SDC against written SDC
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``gse_tile``, func
     - -1.491 / -1.139
     - 100.409 / 103.987
     - 4.910 / 4.910
     - 0.189 / 0.189
   * - ``gse_tile``, shift
     - 239.158 / 239.158
     - 269.408 / 269.408
     - 4.910 / 4.910
     - 0.189 / 0.189
   * - ``vallenar_gse``, func
     - 7.481 / 8.908
     - 118.707 / 117.949
     - 11.927 / 11.927
     - 6.195 / 6.195
   * - ``vallenar_gse``, shift
     - 153.807 / 153.807
     - 270.577 / 270.577
     - 11.927 / 11.927
     - 6.195 / 6.195

Hold and the shift mode agree exactly. Functional setup differs on port paths only:
``sum_in_fy[2]`` into ``u_row_sum.sum_out[105]`` (tile, SS), ``weight_out_wz[18]`` (tile, FF)
and ``east_tready`` into the stall and output registers (top). The cause is the reference
register. ``at_mean_arrival`` picks the register nearest the mean arrival at the corners that
the session has loaded, so a one-corner session, like the sign-off command's, gets a register
of its own at each corner. The written file has one register for all three, within 0.13 ps of
the mean at each corner in the tile. At SS the tile's ``sum_in_fy[2]`` is launched from
``u_gather.g_lane[0].u_lane.term[119]`` at 253.75 ps in the first session and from
``hold_word[26]`` at 253.40 ps with the written file, which is the 0.35 ps.

To confirm it, we wrote each functional SDC once more with one corner loaded. The file written
at SS gives exactly the project SDC's SS figures (tile -1.491 / 4.910, top 7.481 /
11.927), and the file written at FF the FF figures (tile 100.409 / 0.189, top 118.707 /
6.195). ``write_sdc`` therefore carries the budgets over unchanged. We kept the file for all
corners, because the one written at SS read the top's hold at FF 3.2 ps worse (3.037 against
6.195 ps).

SPEF by corner
--------------

The flow extracts once, in its final report, with the kit's only rules file and a single
process corner. The sign-off command extracts again with the same rules after setting its own
via resistances, and its SS, TT and FF files are identical byte for byte at both levels. The
extraction does not depend on the corner, so the hand-off keeps one SPEF for each level, the
flow's, which matches the handed-off netlist. The two extractions do differ:

.. list-table:: ``gse_tile`` func, project SDC, router session (ps)
   :header-rows: 1

   * - SPEF
     - Setup SS
     - Hold SS
     - Hold FF
   * - Flow's, handed off
     - -1.491
     - 4.910
     - 0.189
   * - Sign-off command's
     - +2.151
     - 4.717
     - 1.990

The sign-off run itself read +2.0 ps of setup at SS and +2.0 ps of hold at FF. At the top,
the sign-off command's SPEF leaves 2,053 drivers of the flow's netlist without parasitics
(the flow's SPEF 1,925, which are the unconnected east outputs of the last tile column and
tie cells), so that comparison was not made.

Tile views
----------

The hand-off's tile files are byte for byte those that the top's flow and sign-off runs read.
``make handoff`` compares them with the files that the top's sign-off configuration names,
and their checksums match the records of the sign-off runs:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
     - Record
   * - ``gse_tile.gds``
     - ``4d9db8c65049f051``
     - the tile's whole run (SIGNOFF PASS), with its DEF ``f1853c966595fde3``
   * - ``gse_tile.lef``
     - ``b5afe7c372b7dbc5``
     - the top's runs ``top_slack2`` and ``top_slack3``
   * - ``gse_tile_SS.lib``, ``_TT``, ``_FF``
     - ``84bd90ea7f54c4d8``, ``5e2fa70785314863``, ``4c0245d422ad0a39``
     - the same

With the committed flow files, every stage stamp of the top matches, and its floorplan stamp
covers the tile's LEF and its SS and FF Liberty.

Manifest
--------

The hand-off folder also holds the reference model and ``manifest.txt``, which the Makefile
writes with each file's level and SHA-256 and the commit that the folder was built from
(``0edc2b0``, with local changes). The whole hand-off, with its 20 router sessions, took
77 s.

Not run or not checked
----------------------

- Plain ``make handoff`` was not run. Uncommitted changes to the top's flow settings and ECO
  script in the working tree change the top's stage stamps from the floorplan on, so make
  would have built the top again. The hand-off ran as
  ``make -o gse_tile-views -o vallenar_gse-views handoff`` on the layouts of run 11 and of
  the tile's rerun, and its manifest says "with local changes".
- The written SDC was not run through the sign-off command's constraint checks.
- The slack figures above come from router sessions on the flow's SPEF, not from sign-off
  runs.
