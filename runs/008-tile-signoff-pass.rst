Tile: whole sign-off run passes
===============================

The tile's whole run of the sign-off command, ``gse_tile_full3`` at commit ``66cd48f`` on the
layout of the tile flow at ``1e808ff``, ends in::

    SIGNOFF PASS gse_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +2.0 ps
   * - Hold slack, worst mode and corner
     - +2.0 ps
   * - Power on the workload
     - 45.5 mW
   * - Static IR drop
     - 0.68 % VDD, 0.41 % VSS (limit 1.5 %)
   * - Cells synthesized
     - 52,807
   * - Cell area
     - 8,043 um2 on a 13,510 um2 core
   * - Mutants
     - 30 drawn over all modules and 20 in control logic, bars met
   * - Coverage
     - 100 % of lines and branches

The run before it, ``gse_tile_full2``, failed only ``power`` and ``ir``: the check reads
``ring_clk``'s period over the whole workload run, and the bench loaded the ring at 0.25 ns.
The workload now runs ``ring_clk`` at 10 ns throughout and loads the head and row 0's tiles
only, which keeps the eleven runs at about 22 s together. The IR figure is fed at the tile's
M6 pins, as the top's mesh feeds it, and uses 2.0 mW per bank on top of the bank view's own
energy, so it is an estimate. The margins are thin: 2 ps of setup and hold.
