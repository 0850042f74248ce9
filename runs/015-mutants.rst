Surviving mutants
=================

The whole runs up to ``10775d0`` left tile mutants 7, 92, 94, 98 and 104 and top mutants 96
and 113 alive. The bench compared only what leaves the east port, so a gated branch that kept
clocking in a frozen cycle and reloaded an unchanged value went unseen, and so did a record
kind or a valid that no port shows.

Tests added
-----------

- ``loads`` gained two grid loads to the two words of one column, back to back, and then the
  atom that reads both. Under mutant 98 (the stall left out of a load gate's enable) a freeze
  at the wrong moment writes the second load in place of the first, and the force record
  comes out wrong: ``BENCH FAIL ... force record 25: expected fff7138a..., got fff71432...``.
- The bench drives a tile of its own (``lone_tile``) at its ports, with the top's record
  spacing, freezes, core resets of 1 to 4 cycles, about 420 loads and 90 atoms. It checks
  that each valid output follows its input, holds while frozen and is low once ``core_rst``
  has been high at two edges, that wave data changes only when a record is loaded, and that
  ``sum_out`` changes only when an atom record reaches the row-sum stage. Mutant 94 (every
  record kind taken as an atom) fails it with ``lone tile: sum_out changed at an unfrozen edge
  with no atom record at the row-sum stage``, mutant 104 (the reset value of
  ``weight_out_valid``) with ``lone tile: weight_out_valid rose with no record offered``.
- ``tb/gse_freeze_check.sv`` binds a check into the tile control, bus forwarder, input stage,
  weight generator, Horner units, row heads and east merge: no pipeline clock gate may pulse,
  and no stall-enabled register may change, at an edge where the stall is registered. The
  sign-off command refuses a bench that reaches into the design (``bench/inside``), and its
  mutant runs simulate a flattened netlist whose inner names are gone, so this check runs in
  the simulator alone (``make check-freeze``). Mutants 7 and 92 fail it
  (``gated clock 23 pulsed at a frozen edge``, the gate of atom stage 9), and 98 too; its two
  mutated copies of the tile control in ``tests/cases/`` are its bad inputs in
  ``make check-negative``.

Results
-------

.. list-table:: Sign-off ``--only bench,mutants`` with the new bench (``build/signoff/mut_tile``, ``mut_top``)
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all modules
     - Mutants, control
     - Surviving
   * - ``gse_tile``, before
     - 15 of 15
     - 29 of 30
     - 16 of 20
     - 7, 92, 94, 98, 104
   * - ``gse_tile``, after
     - 15 of 15
     - 29 of 30
     - 19 of 20
     - 7, 92
   * - ``vallenar_gse``, before
     - 15 of 15
     - 30 of 30
     - 18 of 20
     - 96, 113
   * - ``vallenar_gse``, after
     - 15 of 15
     - 30 of 30
     - 18 of 20
     - 96, 113

The bench's simulation time went from 23.7 s to 24 to 28 s.

Why the rest survive the sign-off runs
--------------------------------------

Records reach every tile at least 2 unfrozen cycles apart: the input stage's gap counter
counts unfrozen cycles and launches only at ``CYCLES_PER_ATOM``, and each column adds exactly
one register.

- Tile 7 and 92 (``atom_clk[9]`` with the stall left out, or always on). The gate loads
  ``kernel_active[2]``, ``segment[2]``, ``argument[2]`` and ``horner_first`` from stage-8
  registers and the kernel copy, which is constant while records are in flight, and only
  stage-10 registers read them. An extra load while an atom sits at stage 9 copies that same
  atom's stage-8 values, since stage 8 could only change with a second atom one cycle behind.
  So only those four registers differ, in frozen cycles alone. That breaks the rule that every
  pipeline register freezes, which ``make check-freeze`` catches, but it reaches no port at
  the records' spacing. At the tile's own pins, records one cycle apart would show it.
- Top 96 (``u_tile_3_0`` takes every record kind as an atom). A load becomes a phantom atom
  in its own slot. Its bank reads change no contents, and the hold register that it may fill
  is read only by the phantom's next stage and cleared at the next unfrozen edge. Its only
  visible effect is ``u_tile_3_0.sum_out`` changing in the load's slot. ``u_tile_3_1``
  samples ``sum_in`` only in its own atom slots, one cycle after ``u_tile_3_0`` writes that
  atom's sum, and the phantom's write is at least 2 cycles from any such write. The east
  merge decides atoms by their kind itself. The lone tile kills the same mutation at the
  tile's level (94).
- Top 113 (``u_tile_1_2.weight_out_valid`` stuck high outside reset). ``u_tile_1_3`` reloads
  its weight registers from ``u_tile_1_2``'s at every unfrozen edge, and they differ from the
  design's only when a weight wave reached ``u_tile_1_2`` at a reset edge, for an atom that the
  reset drops. An atom reads the weights at stages 10 and 11, right after its own wave loads
  them, and ``u_tile_1_3.weight_out_valid`` drives ``wave_valid[1][4]``, which nothing reads.
  The lone tile kills it at the tile's level (104).

A scratch harness ran each of 7, 92, 96, 98, 104 and 113 beside the unmutated RTL over the 17
runs of the earlier bench and compared every port in every cycle: no difference, where a
mutant that the bench kills differed at once. These are arguments and a simulation, not a
formal proof of equivalence.
