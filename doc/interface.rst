Vallenar-GSE interface
======================

The block takes atom and load records on a 256-bit AXI4-Stream at its west edge and sends
128-bit force records on an AXI4-Stream at its east edge. A serial ring on its own clock
loads the polynomial coefficients, the kernel table and the output shift. Every port below
belongs to ``vallenar_gse``; the tile's ports follow at the end.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``west_tdata``
     - in
     - 256
     - west
     - ``core_clk``
     - record beat
   * - ``west_tvalid``
     - in
     - 1
     - west
     - ``core_clk``
     - beat offered
   * - ``west_tlast``
     - in
     - 1
     - west
     - ``core_clk``
     - marks the second beat of a record
   * - ``west_tready``
     - out
     - 1
     - west
     - ``core_clk``
     - beat taken when high with ``west_tvalid``; driven by a register
   * - ``east_tdata``
     - out
     - 128
     - east
     - ``core_clk``
     - force record
   * - ``east_tvalid``
     - out
     - 1
     - east
     - ``core_clk``
     - force record offered; driven by a register
   * - ``east_tready``
     - in
     - 1
     - east
     - ``core_clk``
     - force record taken when high with ``east_tvalid``
   * - ``ring_in``
     - in
     - 1
     - west
     - ``ring_clk``
     - serial ring data
   * - ``ring_shift``
     - in
     - 1
     - west
     - ``ring_clk``
     - shift the ring
   * - ``ring_commit``
     - in
     - 1
     - west
     - ``ring_clk``
     - copy the ring into the core registers
   * - ``ring_out``
     - out
     - 1
     - east
     - ``ring_clk``
     - end of the ring
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     - north
     -
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - north
     -
     - asynchronous active-low resets of each domain
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable, static in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` (45)
     - west, east
     -
     - one bit per chain

Records
-------

A record is two beats, with ``west_tlast`` on the second. Bits not listed are ignored and
should be driven as zero.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - kind: 0 atom, 1 grid load, 2 atom load, 3 reserved
   * - 25:2
     - x, unsigned 4.20 (atom only)
   * - 49:26
     - y, unsigned 4.20 (atom only)
   * - 73:50
     - z, unsigned 4.20 (atom only)
   * - 86:74
     - charge, signed 13-bit (atom only)

.. list-table:: Beat 1 of an atom record
   :header-rows: 1

   * - Bits
     - Field
   * - 8k+7
     - slot k valid, for k = 0..15
   * - 8k+6 : 8k
     - slot k atom index in bank k

.. list-table:: Beat 1 of a load record
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - word address
   * - 23:8
     - bank mask, bit k selects bank k of tile (k mod 4, k div 4)
   * - 127:64
     - the word

A grid load writes the word into the grid bank of every selected tile and an atom load into
the atom bank. A grid word at address ``{column, z}``, with ``column = {y0[3:2], x0[3:2]}``,
holds the potential at z in bits 31:0 and at ``(z + 1) mod 16`` in bits 63:32. Atom ``n`` of
a bank occupies word ``2n`` (x in bits 23:0, y in bits 47:24) and word ``2n + 1`` (z in bits
23:0, charge in bits 36:24). Loads make no force record.

.. list-table:: Force record (``east_tdata``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - potential
   * - 63:32
     - force x
   * - 95:64
     - force y
   * - 127:96
     - force z

Force records leave in the order in which their atom records arrived, one for each atom
record. The arithmetic is in the specification (:doc:`specification`).

Flow control
------------

Records are framed by ``west_tlast``. A beat without ``west_tlast`` is held as beat 0 and
replaces any beat 0 already held. A beat with ``west_tlast`` completes a record if a beat 0
is held and is otherwise accepted and discarded, so a stream that starts in the middle of a
record, for example after a core reset, loses that record and no more. A record of kind 3
is accepted and discarded.

At 2 lanes the block takes one record every 2 core cycles, so a stream with a beat in every
cycle runs at full rate (``FIGURE cycles_per_atom 2``). At 1 lane ``west_tready`` is also held
low in the 2 cycles after each ``west_tlast`` beat, while the record register holds a record,
and in the cycle after a launch. In unfrozen traffic that paces records 4 cycles apart, and
after a freeze it keeps every record's launch on time.

``east_tready`` must not wait for ``east_tvalid``; the stall is only raised for a record that
is offered and not taken, so such a receiver cannot hang the block. A low ``east_tready``
with ``east_tvalid`` high in cycle t freezes every pipeline register in cycle t + 1, and
``west_tready`` falls in cycle t + 2. Records already past the last pipeline stage wait in a
two-entry output buffer, and a beat taken in the first frozen cycle waits in the record
register. Latency, counted as the specification defines it, is 33 core cycles for every atom
record at 2 lanes and 35 at 1 lane.

Ring
----

The ring is one shift chain through the top's ring head and then tiles 0_0, 0_1, 0_2, 0_3,
1_0 and so on to 3_3, whose end drives ``ring_out``. ``ring_in``, ``ring_shift`` and
``ring_commit`` are registered once on ``ring_clk`` at the west port. At each ``ring_clk``
edge at which the registered ``ring_shift`` is high, every segment moves one bit toward
``ring_out`` and the head takes the registered ``ring_in``. A segment of N bits shifts as
``chain <= {in, chain[N-1:1]}``, so after a full load the first bit sent lies in bit 0 of
the last tile and the last bit sent in bit N-1 of the head. The full ring is
``725 + 16 * 576 = 9941`` bits.

.. list-table:: Ring head (725 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 18(5q + j) + 17 : 18(5q + j)
     - coefficient ``c[q][j]`` of polynomial q (0..3 are W0..W3, 4..7 are D0..D3), j = 0..4
   * - 724:720
     - output shift

.. list-table:: Tile ring segment (576 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 18(4s + j) + 17 : 18(4s + j)
     - kernel coefficient ``kc[s][j]`` of segment s = 0..7, j = 0..3

A commit copies every segment into its core registers. ``ring_commit`` is registered, passed
to every tile, synchronised into ``core_clk`` by two flip-flops in each partition, and its
rising edge loads the copies. Let T be the ``ring_clk`` edge at which ``ring_commit`` is
first sampled high. No record may be in flight at T, ``ring_shift`` must be low at T and at
the next ``ring_clk`` edge, and no beat may be accepted before the eighth ``core_clk`` edge
after T. Records whose last beat is accepted from then on use the new values. A shift during
traffic changes only the chain, never the values in use.

Resets
------

Each reset pin is synchronised in its own domain and distributed as a registered synchronous
reset to the tiles.

- A core reset alone clears every valid bit, the record register, the held beat 0, the
  output buffer and the slot pacing. It keeps the banks and the core copies of the ring.
  While it is asserted ``west_tready`` and ``east_tvalid`` are low and the stall copies read
  "not stalled", so a reset under back-pressure takes effect. The commit synchronisers are not
  reset by it, so a core reset never loads the copies.
- A ring reset alone clears the shift chains and the registered ring controls. It leaves the
  core copies and traffic untouched.
- No port accepts a transfer while its domain is in reset. ``west_tready``, ``east_tvalid``
  and the stall copies take their reset from the synchroniser's output, one cycle ahead of the
  distributed copies, so they are idle from the third ``core_clk`` edge after ``core_rst_n``
  falls for as long as any copy is asserted. After release the first beat is accepted at the
  second edge after the synchroniser's first stage samples ``core_rst_n`` high. The ring's port
  registers follow the same scheme on ``ring_clk``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A load and any later atom read the same bank word
     - The later atom sees the loaded word. Loads travel in the atom wave and write in the slot where an atom would read.
   * - Two loads to the same word
     - The later one wins.
   * - Commit with a record in flight, or a beat accepted before the eighth ``core_clk`` edge after T
     - Not allowed. The record may use old weights with a new kernel, or the reverse.
   * - Ring shift during traffic
     - Allowed. Forces keep the committed values.
   * - Core reset with records in flight
     - The records are dropped and no force record is sent for them.
   * - Core reset between the two beats of a record
     - The held beat 0 is dropped; the second beat, if still offered, is accepted and discarded.
   * - Ring reset during traffic
     - Traffic and forces are unaffected.
   * - Beat with ``west_tlast`` when no beat 0 is held
     - Accepted and discarded.
   * - Two beats without ``west_tlast``
     - The second replaces the first as beat 0.
   * - Record of kind 3
     - Accepted and discarded.

Tile ports
----------

``gse_tile`` has no parameters. Each wave's valid bit is high for one cycle per record and the
wave's data is held until the next record. ``weight_in_valid`` is raised for atom records only.
Wave and sum ports are registered inside the tile once,
except ``sum_in``, which feeds the row-sum adder directly and must arrive within 0.25 ns of
the clock edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Contents
   * - ``atom_in_valid``, ``atom_in_kind``, ``atom_in_late``
     - in
     - 1, 2, 1
     - west
     - record present, kind, late mark
   * - ``atom_in_pos``
     - in
     - 72
     - west
     - x in 23:0, y in 47:24, z in 71:48; for a load, the word in 63:0
   * - ``atom_in_charge``
     - in
     - 13
     - west
     - the atom's charge
   * - ``atom_in_slot``
     - in
     - 32
     - west
     - slot of the row's tile x in bits 8x+7:8x; for a load, the address in 7:0 and the row's four mask bits in 11:8
   * - ``weight_in_valid``
     - in
     - 1
     - west
     - weights present
   * - ``weight_in_wx``, ``weight_in_dx``
     - in
     - 72 each
     - west
     - W and D of x offsets 0..3, offset k in bits 18k+17:18k
   * - ``weight_in_wy``, ``weight_in_dy``
     - in
     - 18 each
     - west
     - W and D of the row's y offset
   * - ``weight_in_wz``, ``weight_in_dz``
     - in
     - 72 each
     - west
     - W and D of z offsets 0..3
   * - ``sum_in_pot``, ``sum_in_fx``, ``sum_in_fy``, ``sum_in_fz``
     - in
     - 40 each
     - west
     - row sum from the west neighbour
   * - ``atom_out_*``, ``weight_out_*``, ``sum_out_*``
     - out
     - as above
     - east
     - the same, registered
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     - north
     - clocks
   * - ``core_rst``, ``ring_rst``
     - in
     - 1 each
     - north
     - registered synchronous resets, active high
   * - ``stall``
     - in
     - 1
     - north
     - registered stall
   * - ``ring_shift``, ``ring_commit``
     - in
     - 1 each
     - north
     - registered ring controls (``ring_clk``)
   * - ``scan_en``
     - in
     - 1
     - north
     - static, unregistered
   * - ``tile_x``, ``tile_y``
     - in
     - 2 each
     - north
     - position straps, tied at the top
   * - ``ring_in``, ``ring_out``
     - in, out
     - 1 each
     - west, east
     - ring chain
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - west, east
     - eight ``core_clk`` chains and, in bit 8, the ``ring_clk`` chain
