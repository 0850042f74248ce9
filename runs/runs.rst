Runs
====

One row per run that reached a stage worth recording. Slack at SS unless marked; hold at FF.
Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - 001
     - ``b079388``
     - both
     - synthesis
     - -166 (tile), -8 (top)
     -
     -
     -
     -
     - 8,098 (tile)
   * - 002
     - ``5cc4d41``
     - tile
     - synthesis
     - -26
     -
     -
     -
     -
     - 8,667
   * - 003a
     - ``b079388``
     - tile
     - placement
     - -55.9
     - -4,845
     -
     -
     -
     -
   * - 003b
     - ``affc87a``
     - tile
     - GDS and views
     - +10.2
     - 0
     - +4.3
     - 0
     - 0
     - 9,679
