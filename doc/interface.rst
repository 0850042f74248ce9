Vallenar-GSE interface
======================

The block takes atom and load records on a 256-bit AXI4-Stream at its west edge and sends one
128-bit force record for each atom record on an AXI4-Stream at its east edge. A serial ring on
its own clock loads the weight polynomials, the kernel tables and the output shift. These notes
give what a testbench sees at the pins of ``vallenar_gse`` and, at the end, at the pins of the
hardened tile ``gse_tile``. How a force record is computed is in the block specification
(section Arithmetic), and the reference model ``gse_model_pkg`` computes it bit for bit.

Ports
-----

Every port on ``core_clk`` is sampled or launched at the rising edge of ``core_clk``, and every
port on ``ring_clk`` at the rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Timing
     - Function
   * - ``west_tdata``
     - in
     - 256
     - ``core_clk``
     -
     - 330 ps input delay
     - record beat, bits 127:0 read
   * - ``west_tvalid``
     - in
     - 1
     - ``core_clk``
     -
     - 330 ps input delay
     - beat offered
   * - ``west_tlast``
     - in
     - 1
     - ``core_clk``
     -
     - 330 ps input delay
     - marks the second beat of a record
   * - ``west_tready``
     - out
     - 1
     - ``core_clk``
     - 0
     - register, 330 ps output delay
     - beat taken when high with ``west_tvalid``
   * - ``east_tdata``
     - out
     - 128
     - ``core_clk``
     - not reset
     - register, 370 ps output delay
     - force record
   * - ``east_tvalid``
     - out
     - 1
     - ``core_clk``
     - 0
     - register, 370 ps output delay
     - force record offered
   * - ``east_tready``
     - in
     - 1
     - ``core_clk``
     -
     - 370 ps input delay
     - force record taken when high with ``east_tvalid``
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     -
     - registered at the port, 4 ns input delay
     - serial ring data
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     -
     - registered at the port, 4 ns input delay
     - shift the ring
   * - ``ring_commit``
     - in
     - 1
     - ``ring_clk``
     -
     - registered at the port, 4 ns input delay
     - copy the ring into the core registers on a rising edge
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - 0
     - last bit of the chain, 4 ns output delay
     - end of the ring
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 0.740 ns, 10 ns in shift mode
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - 10 ns, asynchronous to ``core_clk``
     - ring clock
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - asynchronous
     -
     - synchronised in their own domain
     - active-low reset of each domain
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - not registered
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 45 each (``SCAN_CHAINS``)
     - per chain
     -
     - 4 ns in shift mode
     - one bit per scan chain

Records
-------

A record is two beats, with ``west_tlast`` on the second. The block ignores every bit that the
tables below do not list, including bits 255:128 of both beats. Beat 0 of a load carries only
the kind.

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
     - slot k valid, for k = 0 to 15
   * - 8k+6 : 8k
     - slot k atom index in bank k

Bank k belongs to tile (k mod 4, k div 4). A slot with its valid bit set names atom ``index`` of
that tile's atom bank as a neighbour. A slot with the bit clear makes no pair.

.. list-table:: Beat 1 of a load record
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - word address
   * - 23:8
     - bank mask, bit k selects the bank of tile (k mod 4, k div 4)
   * - 127:64
     - the word

A grid load writes the word into the grid bank of every selected tile and an atom load into
the atom bank. A load with an empty mask writes nothing. Loads make no force record.

The banks hold these words:

- Grid point (x, y, z) belongs to the grid bank of tile (x mod 4, y mod 4). Word
  ``{y[3:2], x[3:2], z}`` of that bank holds the potential at (x, y, z) in bits 31:0 and at
  (x, y, (z + 1) mod 16) in bits 63:32, both signed 32-bit. The block uses the words as loaded
  and does not check that neighbouring words agree.
- Atom n (0 to 127) of an atom bank is word 2n, with x in bits 23:0 and y in bits 47:24, and
  word 2n + 1, with z in bits 23:0 and the signed charge in bits 36:24. The other bits are
  ignored.

.. list-table:: Force record (``east_tdata``)
   :header-rows: 1

   * - Bits
     - Field
     - Value (block specification, section Arithmetic)
   * - 31:0
     - potential
     - F[0], q times the potential at the atom
   * - 63:32
     - force x
     - F[1], q times the x gradient of the potential less the pair terms. The force on the atom is its negative.
   * - 95:64
     - force y
     - F[2], the same in y
   * - 127:96
     - force z
     - F[3], the same in z

Each field is a signed 32-bit value, saturated.

West stream
-----------

A beat is accepted at a rising edge at which ``west_tvalid`` and ``west_tready`` are both high,
and ``west_tdata`` and ``west_tlast`` are read only then. We say that the beat is accepted in the
cycle that ends with that edge.

- ``west_tready`` comes from a register and does not depend on ``west_tvalid``. At 2 lanes it
  is high in every cycle except the cycle after a frozen cycle (see East stream) and during a
  core reset (see Resets).
- In the first frozen cycle ``west_tready`` is therefore still high. A beat accepted then waits
  in the input stage until the pipeline moves again.
- At 1 lane ``west_tready`` is also low in the 2 cycles after each accepted beat with
  ``west_tlast``, a discarded one included, and from the cycle after a beat that completes an
  atom or load record until the cycle after that record leaves the record register.
- A record leaves the record register at the end of the first unfrozen cycle that follows its
  last beat and comes at least ``CYCLES_PER_ATOM`` unfrozen cycles after the cycle in which the
  previous record left. The first record after a core reset leaves at the end of the first
  unfrozen cycle after its last beat.

Records are framed by ``west_tlast`` alone, so a sender that starts in the middle of a record,
for example after a core reset, loses that record and no more:

- A beat without ``west_tlast`` is held as beat 0 and replaces any beat 0 already held.
- A beat with ``west_tlast`` completes a record if a beat 0 is held. Otherwise it is accepted
  and discarded.
- A completed record of kind 3 is discarded.

Each atom or load record takes one slot of ``CYCLES_PER_ATOM`` core cycles, 2 at 2 lanes and 4
at 1 lane. A discarded beat or record takes no slot. At 2 lanes a sender that offers a beat in
every cycle therefore runs at full rate, and with ``east_tready`` held high a stream of atom
records gives one force record every 2 cycles. The workload run measures this interval and
prints it as ``FIGURE cycles_per_atom``.

East stream
-----------

A force record is taken at a rising edge at which ``east_tvalid`` and ``east_tready`` are both
high.

- Once a record is offered, ``east_tdata`` holds it and ``east_tvalid`` stays high until the
  record is taken. The only exception is a core reset, which withdraws it.
- ``east_tready`` may be driven independently of ``east_tvalid``, or it may wait for
  ``east_tvalid`` before rising. It has no effect in a cycle in which ``east_tvalid`` is low.
- A cycle that follows a cycle with ``east_tvalid`` high and ``east_tready`` low is frozen. The
  stall register samples ``east_tvalid & ~east_tready`` at the port, and in the frozen cycle
  every pipeline register in the top and in the 16 tiles holds. A refusal in cycle t freezes
  cycle t + 1, and ``west_tready`` is low in cycle t + 2.
- A record that reaches the output in the cycle of the refusal waits in a two-entry output
  buffer behind the record on offer. The buffer never needs more room, because the freeze
  follows one cycle later.
- Force records leave in the order in which their atom records were accepted. Back-pressure
  delays them by the number of frozen cycles and changes neither their values nor their
  latency.

Latency
-------

The latency of an atom record counts the cycles from the one in which its last beat is
accepted to the first one in which its force record is offered, leaving out frozen cycles. It
is ``LATENCY`` = 33 core cycles at 2 lanes (35 at 1 lane) for every atom record. For a record
whose last beat is accepted in cycle a, p is the cycle for which exactly ``LATENCY`` of the
cycles a + 1 to p are not frozen, so p = a + 33 at 2 lanes without back-pressure. The force
record of an atom record is first offered in cycle p, which is never frozen. The latency is
the same for a record whose second beat is accepted in the first frozen cycle (block
specification, section Freezing and the late mark). The testbench checks it for every force
record.

Ring
----

The ring is one shift chain of 9,941 bits on ``ring_clk``. It runs through the ring head in the
top's west strip and then through the tiles 0_0, 0_1, 0_2, 0_3, 1_0 and so on to 3_3, whose
last bit drives ``ring_out``. A commit copies it into the core
registers that the pipeline reads.

Shifting works as follows:

- ``ring_in``, ``ring_shift`` and ``ring_commit`` are registered once at the west port. Each
  ``ring_clk`` edge at which ``ring_shift`` is high samples one bit of ``ring_in``, and the whole
  chain moves by one bit at the next edge.
- A segment of N bits moves as ``chain <= {in, chain[N-1:1]}``, so bit 0 of one segment passes
  to bit N-1 of the next.
- ``ring_out`` is bit 0 of tile 3_3's chain, without a further register.

We read the whole ring as one word R[9940:0], with R[0] at ``ring_out``. After a load, the last
9,941 bits sent fill the ring, the first of them in R[0] and the last in R[9940]. The head holds R[9940:9216], and tile
(x, y), with k = 4y + x, holds R[576(15 - k) + 575 : 576(15 - k)]. During a load ``ring_out``
shows the old contents, R[m] after m moves.

.. list-table:: Ring head (725 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 18(5q + j) + 17 : 18(5q + j)
     - coefficient ``c[q][j]`` of polynomial q (0 to 3 are W0 to W3, 4 to 7 are D0 to D3), j = 0 to 4
   * - 724:720
     - output shift

.. list-table:: Tile ring segment (576 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 18(4s + j) + 17 : 18(4s + j)
     - kernel coefficient ``kc[s][j]`` of segment s = 0 to 7, j = 0 to 3

A commit is a rising edge of the registered ``ring_commit``. Let T be the ``ring_clk`` edge at
which ``ring_commit`` is first sampled high. The registered level passes to every tile and is
synchronised into ``core_clk`` by two flip-flops in the top and in each tile. Its rising edge
loads every core copy at the third ``core_clk`` edge after T, or at the fourth if a first stage
misses the first edge. Holding ``ring_commit`` high makes no further commit, and the ring may
shift meanwhile. The next commit needs ``ring_commit`` sampled low at one ``ring_clk`` edge
first.

A commit must keep these rules:

- No record may be in flight at T. A record is in flight from the cycle in which its last beat
  is accepted to the cycle before p (see Latency), for loads as well as atom records, so T may
  fall in cycle p.
- ``ring_shift`` must be low at T and at the next ``ring_clk`` edge, so that the chain holds
  still while the copies load it.
- No beat may be accepted before the eighth ``core_clk`` edge after T. A beat may be accepted at
  that edge, and every record whose last beat is accepted from then on uses the new values.

A shift during traffic changes only the chain, never the values in use.

Either clock may stop or run slower than its period, except that ``core_clk`` runs at 0.740 ns
from the last ``ring_clk`` edge before T to the eighth ``core_clk`` edge after T. The core's
synchronisers must see the registered ``ring_commit`` low before T, or the commit is not made.

Resets
------

Each reset pin is asynchronous and active low. It passes a two-flip-flop synchroniser in its
own domain and is then distributed as a registered synchronous reset, which each tile registers
once more. The synchroniser holds its output for at least three cycles, so a pulse that it
samples low at one edge or more is a full reset of its domain.

Below, edge 1 is the first edge of the domain's clock at which the synchroniser's first stage
samples the new level of the pin. Edges after a fall count from the fall and edges after a rise
from the rise. A pulse sampled low at only one or two edges acts as one sampled low at edges 1
to 3, so its rise counts from edge 4 of the fall.

A core reset (``core_rst_n``) acts as follows:

- At edge 3 after ``core_rst_n`` falls, ``west_tready`` and ``east_tvalid`` go low and the stall
  register reads "not stalled". A beat accepted up to edge 3 is discarded, and a record still on
  offer is withdrawn.
- The input stage and the east strip clear at edge 4 and the tiles at edge 5. The reset clears
  every valid bit, the held beat 0, the record register, the output buffer and the slot pacing.
  Every register that it clears is clocked during the reset, also under back-pressure, because
  the stall reads "not stalled".
- It keeps the banks and the core copies of the ring. The commit synchronisers are not reset,
  so a core reset never loads the copies, and a commit during a core reset loads them as usual.
- After ``core_rst_n`` rises, ``west_tready`` rises at edge 3, so the first beat can be accepted
  at edge 4. After a pulse sampled low at one or two edges, these are edges 6 and 7 of the
  fall.

A ring reset (``ring_rst_n``) acts as follows:

- From edge 3 after ``ring_rst_n`` falls, the port registers of ``ring_in``, ``ring_shift`` and
  ``ring_commit`` read 0. The head's chain clears at edge 4 and the tiles' chains at edge 5, and
  ``ring_out`` is then low.
- After ``ring_rst_n`` rises, the port registers sample their pins again from edge 3, or from
  edge 6 of the fall after a pulse sampled low at one or two edges. If ``ring_commit`` is still
  high at that edge, the release is a commit of the cleared chain with T at that edge, and it
  must keep the commit rules (see Ring).
- It leaves the core copies and the traffic untouched if ``ring_commit`` is low when the reset
  ends.

Scan
----

``scan_en`` is 0 in functional mode and 1 in shift mode, in which both clocks run at 10 ns. It
is static and never registered, so the top and all tiles shift together. ``scan_in[n]`` and
``scan_out[n]`` are the two ends of chain n:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 9y to 9y + 7
     - ``core_clk``
     - chains 0 to 7 of the four tiles of row y, from column 0 to column 3
   * - 9y + 8
     - ``ring_clk``
     - ring chains of the four tiles of row y
   * - 36 to 43
     - ``core_clk``
     - the top's own flops
   * - 44
     - ``ring_clk``
     - the top's own ring-domain flops

Chain lengths and the inversion at every flop are in the block specification (section Scan and
clock gating). The chains exist only in the netlist, because the flow stitches them after
placement. In RTL simulation ``scan_in`` is not connected and ``scan_out`` is 0.

Requests that meet
------------------

Bank reads and writes happen in record order, so an atom record sees every load accepted before
it and none accepted after it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A load writes a word that a later atom record reads
     - The atom record sees the loaded word. Loads travel in the atom wave and write in the slot where an atom record would read.
   * - An atom record and a later load of a word that it reads
     - The atom record sees the old word.
   * - Two loads to the same word
     - The later one wins.
   * - Commit with a record in flight, or a beat accepted before the eighth ``core_clk`` edge after T
     - Not allowed. The record may use old weights with a new kernel, or the reverse.
   * - Ring shift during traffic
     - Allowed. Forces keep the committed values.
   * - ``ring_commit`` held high while the ring shifts
     - No commit until the next rising edge of the registered ``ring_commit``.
   * - Core reset with atom records in flight
     - The records are dropped and no force record is sent for them. A record on offer is withdrawn.
   * - Core reset with a load in flight
     - Each selected bank word keeps its old value or takes the new one. A load whose last beat is accepted at edges 1 to 3 of the reset (see Resets) writes nothing.
   * - Core reset between the two beats of a record
     - The held beat 0 is dropped. The second beat, if still offered, is accepted and discarded.
   * - Commit during a core reset
     - The copies load as usual.
   * - Ring reset during traffic
     - Traffic and forces are unaffected if ``ring_commit`` is low when the reset ends. A release with ``ring_commit`` high is a commit and must keep the commit rules.
   * - Ring reset with ``ring_commit`` still high when it ends
     - A commit of the cleared chain.
   * - Beat with ``west_tlast`` when no beat 0 is held
     - Accepted and discarded.
   * - Two beats without ``west_tlast``
     - The second replaces the first as beat 0.
   * - Record of kind 3
     - Accepted and discarded.

Tile ports
----------

``gse_tile`` has no parameters. It registers the atom wave and the weight wave once and drives
the registered copies east, and it adds its partial force to the row sum. The straps
``tile_x`` and ``tile_y`` tell it its position.

- Each wave's valid bit is high for one unfrozen cycle per record, and the wave's data holds
  from then until the next record. Records come at least ``CYCLES_PER_ATOM`` unfrozen cycles
  apart. ``weight_in_valid`` is raised for atom records only, ``WAVE_GAP`` (9) unfrozen cycles
  after the record's atom wave.
- Every output is driven by a register. The wave inputs are registered once inside the tile.
  ``sum_in`` feeds the row-sum adder directly and must arrive within 0.25 ns of the clock edge.
- For an atom record whose atom wave is at ``atom_in`` in cycle T, ``sum_in`` is read in cycle
  T + ``SUM_GAP`` and ``sum_out`` changes at the edge that ends that cycle, counting unfrozen
  cycles. Loads and frozen cycles leave ``sum_out`` alone.
- With ``stall`` high, every ``core_clk`` register at the tile's pins holds and the banks are
  not enabled.
- ``core_rst`` and ``ring_rst`` are registered once more inside the tile. ``atom_out_valid`` and
  ``weight_out_valid`` are low from the second edge at which ``core_rst`` is high. The wave
  data, ``sum_out`` and the banks are not reset.
- The chain moves at each ``ring_clk`` edge at which ``ring_shift`` is high, and the tile
  synchronises ``ring_commit`` itself.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Contents
   * - ``atom_in_valid``, ``atom_in_kind``, ``atom_in_late``
     - in
     - 1, 2, 1
     - ``core_clk``
     - record present, kind, late mark (passed through to the east strip)
   * - ``atom_in_pos``
     - in
     - 72
     - ``core_clk``
     - x in 23:0, y in 47:24, z in 71:48, or for a load the word in 63:0
   * - ``atom_in_charge``
     - in
     - 13
     - ``core_clk``
     - the atom's charge (passed through to the east strip)
   * - ``atom_in_slot``
     - in
     - 32
     - ``core_clk``
     - slot of the row's tile x in bits 8x+7:8x, or for a load the address in 7:0 and the row's four mask bits in 11:8
   * - ``weight_in_valid``
     - in
     - 1
     - ``core_clk``
     - weights present
   * - ``weight_in_wx``, ``weight_in_dx``
     - in
     - 72 each
     - ``core_clk``
     - W and D of x offsets 0 to 3, offset k in bits 18k+17:18k
   * - ``weight_in_wy``, ``weight_in_dy``
     - in
     - 18 each
     - ``core_clk``
     - W and D of the row's y offset
   * - ``weight_in_wz``, ``weight_in_dz``
     - in
     - 72 each
     - ``core_clk``
     - W and D of z offsets 0 to 3
   * - ``sum_in_pot``, ``sum_in_fx``, ``sum_in_fy``, ``sum_in_fz``
     - in
     - 40 each
     - ``core_clk``
     - row sum from the west neighbour, 0 at column 0
   * - ``atom_out_*``, ``weight_out_*``, ``sum_out_*``
     - out
     - as above
     - ``core_clk``
     - the same, registered, to the east neighbour
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     -
     - clocks
   * - ``core_rst``
     - in
     - 1
     - ``core_clk``
     - registered synchronous reset, active high
   * - ``ring_rst``
     - in
     - 1
     - ``ring_clk``
     - registered synchronous reset, active high
   * - ``stall``
     - in
     - 1
     - ``core_clk``
     - registered stall
   * - ``ring_shift``, ``ring_commit``
     - in
     - 1 each
     - ``ring_clk``
     - registered ring controls from the ring head
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, not registered
   * - ``tile_x``, ``tile_y``
     - in
     - 2 each
     - static
     - position straps, tied at the top
   * - ``ring_in``, ``ring_out``
     - in, out
     - 1 each
     - ``ring_clk``
     - ring chain
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - per chain
     - eight ``core_clk`` chains and, in bit 8, the ``ring_clk`` chain
