// Self-checking top-level testbench of vallenar_gse against the reference model.
`timescale 1ns/1ps

module gse_tb;

  import gse_pkg::*;
  import gse_model_pkg::*;

  // SETTINGS
  localparam int RESET_ENTRY = 6;          // core cycles from core_rst_n low until the ports must be idle
  localparam int HANG_CYCLES = 2000;
  localparam real RING_NS = 10.0;
  localparam real RING_PHASE_NS = 3.333;   // odd picoseconds keep ring_clk edges off core_clk edges
  localparam longint WATCHDOG_NS = 1000000;
  localparam real PIN_DELAY_NS = 0.1;      // a reset pin moves this long after a clock edge

  // Runs other than the ring run clock the ring at 0.25 ns so that a full 9941-bit load takes about
  // 3,400 core cycles instead of 134,000. Only the ring controls and the commit level cross.
  localparam real FAST_RING_NS = 0.25;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_WAIT_VALID} ready_mode_t;

  typedef struct {
    logic [255:0] data;
    logic last;
    int gap;
    logic drop;                            // a load that a core reset will drop in flight
    logic mark;                            // its acceptance places a reset pulse
  } beat_t;

  typedef struct {
    logic [127:0] force_value;
    int accept_active;
    int accept_cycle;
    int number;
  } expect_t;

  // CLOCKS AND RESETS
  real period_ns = 0.74;
  real ring_ns = FAST_RING_NS;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // PORTS
  logic [255:0] west_tdata = '0;
  logic west_tvalid = 1'b0;
  logic west_tlast = 1'b0;
  logic west_tready;
  logic [127:0] east_tdata;
  logic east_tvalid;
  logic east_tready = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_commit = 1'b0;
  logic ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  vallenar_gse dut (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .core_rst_n  (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out),
    .west_tdata  (west_tdata),
    .west_tvalid (west_tvalid),
    .west_tlast  (west_tlast),
    .west_tready (west_tready),
    .east_tdata  (east_tdata),
    .east_tvalid (east_tvalid),
    .east_tready (east_tready),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_commit (ring_commit),
    .ring_out    (ring_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(ring_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_ns / 2.0);
    end
  end

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  int core_edges = 0;
  int active = 0;

  beat_t west_queue [$];
  beat_t current;
  logic current_valid = 1'b0;
  logic west_accept = 1'b0;
  logic west_enable = 1'b1;
  logic west_flush = 1'b0;
  int last_accept_edge = 0;

  logic [255:0] held_beat0;
  logic held_valid = 1'b0;
  expect_t expect_queue [$];
  int atoms_accepted = 0;
  int loads_accepted = 0;
  int loads_dropped = 0;
  int discarded = 0;

  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_low_percent = 0;
  int ready_low_cycles = 0;

  logic prev_east_valid = 1'b0;
  logic prev_east_ready = 1'b0;
  logic [127:0] prev_east_data;
  logic prev_rst_n = 1'b0;
  logic prev_stall = 1'b0;
  logic prev_beat0_accept = 1'b0;
  int reset_cycles = 0;
  logic monitoring = 1'b0;
  int idle_cycles = 0;
  logic hang_check = 1'b1;

  int checked = 0;
  int unexpected = 0;
  int late_cases = 0;
  int run_cycles = 0;                      // cycles out of core reset
  int frozen_cycles = 0;                   // of those, cycles with the stall registered
  int busy_cycles = 0;                     // cycles out of reset with an atom record outstanding
  int busy_frozen_cycles = 0;              // of those, frozen
  int latency_min = 0;                     // measured latency of the checked records, unfrozen cycles
  int latency_max = 0;
  int wall_latency_min = 0;                // the same in clock cycles, frozen ones included
  int wall_latency_max = 0;
  int latency_records = 0;
  int pairs_inside = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int presented_cycles [$];

  logic east_matched = 1'b0;

  // freeze placement, by the active cycles since the last west_tlast beat or, past the slot
  // phases, at a beat 0 whose second beat follows at once
  int freeze_target = -1;
  int freeze_length = 0;
  int freeze_hits [CYCLES_PER_ATOM + 1][3] = '{default: '{default: 0}};
  int last_tlast_active = 0;
  logic commit_watch = 1'b0;
  int commit_edge = 0;

  // A reset pulse counts edges from edge 0, the clock edge just before the pin falls, so edge 1 is
  // the first edge that samples it low. Release is the first edge at which the design acts as if
  // the pin were sampled high again.
  int pulse_edge0 = -1;
  int pulse_low_edges = 0;                 // edges that sample the pin low
  int pulse_release = 0;
  int pulse_dropped = 0;
  int pulse_first_accept = 0;
  int mark_edge = 0;
  logic expect_zero_forces = 1'b0;
  int nonzero_records = 0;

  event presented;

  // CHECKS

  // The first error is also printed as a BENCH FAIL line, because the simulator may stop at it.
  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      $display("BENCH FAIL in run %s seed %0d at cycle %0d: %s", test_name, seed, cycle, message);
    end
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // FRAMING AND SCOREBOARD

  function automatic void count_pairs(logic [255:0] beat0, logic [255:0] beat1);
    for (int k = 0; k < TILES; k++) begin
      logic [7:0] slot;
      logic [63:0] word0;
      logic [63:0] word1;
      longint r2;
      slot = beat1[8 * k +: 8];
      if (slot[7]) begin
        word0 = atom_bank[k][{slot[6:0], 1'b0}];
        word1 = atom_bank[k][{slot[6:0], 1'b1}];
        r2 = square_r2(displacement(beat0[B0_X_LSB +: POS_W], word0[23:0]))
           + square_r2(displacement(beat0[B0_Y_LSB +: POS_W], word0[47:24]))
           + square_r2(displacement(beat0[B0_Z_LSB +: POS_W], word1[23:0]));
        if (r2 < CUTOFF_R2) begin
          pairs_inside++;
        end
      end
    end
  endfunction

  function automatic void take_record(logic [255:0] beat0, logic [255:0] beat1, logic drop);
    expect_t entry;
    if (drop) begin
      loads_dropped++;
      return;
    end
    case (beat0[1:0])
      KIND_ATOM: begin
        entry.force_value = force_record(beat0, beat1);
        entry.accept_active = active;
        entry.accept_cycle = cycle;
        entry.number = atoms_accepted;
        expect_queue.push_back(entry);
        atoms_accepted++;
        count_pairs(beat0, beat1);
        for (int c = 0; c < 4; c++) begin
          if (entry.force_value[32 * c +: 32] == 32'h7fffffff) begin
            saturated_high++;
          end
          if (entry.force_value[32 * c +: 32] == 32'h80000000) begin
            saturated_low++;
          end
        end
      end
      KIND_GRID_LOAD, KIND_ATOM_LOAD: begin
        apply_load(beat0, beat1);
        loads_accepted++;
      end
      default: begin
        discarded++;
      end
    endcase
  endfunction

  function automatic void take_beat(logic [255:0] data, logic last, logic drop);
    if (!last) begin
      held_beat0 = data;
      held_valid = 1'b1;
    end else if (held_valid) begin
      held_valid = 1'b0;
      take_record(held_beat0, data, drop);
    end else begin
      discarded++;
    end
  endfunction

  // CYCLE STEP
  // Everything is driven and sampled at the falling edge: the values seen here are the ones the
  // design samples at the next rising edge, and registered outputs do not move in between.
  always @(negedge core_clk) begin
    logic stall;
    logic east_new;
    logic progress;

    cycle++;
    progress = 1'b0;

    // west driver
    if (west_accept) begin
      current_valid = 1'b0;
    end
    if (west_flush) begin
      west_queue.delete();
      current_valid = 1'b0;
      west_flush = 1'b0;
    end
    if (!current_valid && west_enable && west_queue.size() > 0) begin
      if (west_queue[0].gap > 0) begin
        west_queue[0].gap--;
      end else begin
        current = west_queue.pop_front();
        current_valid = 1'b1;
      end
    end
    west_tvalid = current_valid;
    west_tlast = current_valid ? current.last : 1'($urandom);
    west_tdata = current_valid ? current.data : {8{$urandom}};

    // registered stall as the design sees it in this cycle
    stall = prev_east_valid && !prev_east_ready && core_rst_n && prev_rst_n;
    if (!stall) begin
      active++;
    end
    if (core_rst_n && prev_rst_n) begin
      run_cycles++;
      if (stall) begin
        frozen_cycles++;
      end
      if (expect_queue.size() > 0) begin
        busy_cycles++;
        if (stall) begin
          busy_frozen_cycles++;
        end
      end
    end

    // west_tready follows the stall one cycle later
    if (prev_stall && core_rst_n && prev_rst_n && west_tready === 1'b1) begin
      fail("west_tready is high in the cycle after a frozen cycle");
    end

    // east receiver
    case (ready_mode)
      READY_ALWAYS: east_tready = 1'b1;
      READY_RANDOM: east_tready = ($urandom % 100) >= ready_low_percent;
      READY_LOW: east_tready = 1'b0;
      READY_WAIT_VALID: east_tready = prev_east_valid && !prev_east_ready && ($urandom % 4 != 0);
    endcase
    if (freeze_target >= 0 && !stall && east_tvalid === 1'b1 && ready_low_cycles == 0 && core_rst_n) begin
      logic taken;
      int since_last;
      logic place;
      taken = west_tvalid && (west_tready === 1'b1);
      since_last = (taken && west_tlast) ? 0 : active - last_tlast_active;
      if (freeze_target < CYCLES_PER_ATOM) begin
        place = since_last == freeze_target;
      end else begin
        place = taken && !west_tlast && west_queue.size() > 0 && west_queue[0].last && west_queue[0].gap == 0;
      end
      if (place) begin
        ready_low_cycles = freeze_length;
        freeze_hits[freeze_target][freeze_length - 1]++;
        freeze_target = -1;
      end
    end
    if (ready_low_cycles > 0) begin
      east_tready = 1'b0;
      ready_low_cycles--;
    end

    // core reset
    if (!core_rst_n) begin
      reset_cycles++;
    end else begin
      reset_cycles = 0;
    end
    if (reset_cycles == RESET_ENTRY) begin
      expect_queue.delete();
      held_valid = 1'b0;
      monitoring = 1'b1;
    end
    if (reset_cycles >= RESET_ENTRY) begin
      if (west_tready !== 1'b0) begin
        fail($sformatf("west_tready is %b during core reset", west_tready));
      end
      if (east_tvalid !== 1'b0) begin
        fail($sformatf("east_tvalid is %b during core reset", east_tvalid));
      end
    end
    if (core_rst_n && prev_rst_n && reset_cycles == 0 && cycle > 20) begin
      if (west_tready !== 1'b0 && west_tready !== 1'b1) begin
        fail("west_tready is unknown");
      end
      if (east_tvalid !== 1'b0 && east_tvalid !== 1'b1) begin
        fail("east_tvalid is unknown");
      end
    end

    // core reset pulse
    // Records whose last beat is accepted up to edge 3 are dropped, and so is a held beat 0. From
    // edge 3 no force record may be offered until the first record accepted after the pulse.
    if (pulse_edge0 >= 0) begin
      int pulse_edge;
      logic ready_expected;
      pulse_edge = core_edges - pulse_edge0;
      if (pulse_edge == 3) begin
        pulse_dropped += expect_queue.size();
        expect_queue.delete();
        held_valid = 1'b0;
      end
      if (pulse_edge >= 1 && pulse_edge <= pulse_release + 3) begin
        ready_expected = pulse_edge < 3 || pulse_edge >= pulse_release + 2;
        // At 1 lane the slot pacing also lowers west_tready outside the reset.
        if ((LANES > 1 || (pulse_edge >= 3 && pulse_edge <= pulse_release + 2)) && west_tready !== ready_expected) begin
          fail($sformatf("core reset pulse low at %0d edges: west_tready is %b after edge %0d, expected %b",
                         pulse_low_edges, west_tready, pulse_edge, ready_expected));
        end
      end
    end

    // west acceptance at the coming edge
    west_accept = west_tvalid && (west_tready === 1'b1);
    if (west_accept) begin
      progress = 1'b1;
      last_accept_edge = core_edges + 1;
      if (current.mark) begin
        mark_edge = last_accept_edge;
      end
      if (pulse_edge0 >= 0 && pulse_first_accept == 0 && last_accept_edge - pulse_edge0 > 3) begin
        pulse_first_accept = last_accept_edge - pulse_edge0;
      end
      if (commit_watch) begin
        commit_watch = 1'b0;
        if (last_accept_edge != commit_edge + 8) begin
          fail($sformatf("first beat after the commit accepted at core edge %0d after T, expected the eighth",
                         last_accept_edge - commit_edge));
        end
      end
      if (west_tlast && stall && !prev_stall && prev_beat0_accept) begin
        late_cases++;
      end
      if (west_tlast) begin
        last_tlast_active = active;
      end
      take_beat(west_tdata, west_tlast, current.drop);
    end
    prev_beat0_accept = west_accept && !west_tlast;

    // east presentation and transfer, judged only once a reset has acted
    east_new = 1'b0;
    if (!monitoring) begin
      east_matched = 1'b0;
    end else if (east_tvalid === 1'b1) begin
      east_new = !(prev_east_valid && !prev_east_ready);
      if (!east_new && east_tdata !== prev_east_data) begin
        fail($sformatf("east_tdata changed from %h to %h while the record was held", prev_east_data, east_tdata));
      end
      if (east_new) begin
        presented_cycles.push_back(cycle);
        east_matched = expect_queue.size() > 0;
        if (!east_matched) begin
          unexpected++;
          fail($sformatf("force record %h presented with no atom record outstanding", east_tdata));
        end else begin
          if (east_tdata !== expect_queue[0].force_value) begin
            fail($sformatf("force record %0d: expected %h, got %h", expect_queue[0].number,
                           expect_queue[0].force_value, east_tdata));
          end else begin
            checked++;
          end
          if (expect_zero_forces && east_tdata !== '0) begin
            fail($sformatf("force record %0d: %h after the ring reset, expected every field 0", expect_queue[0].number,
                           east_tdata));
          end
          if (east_tdata !== '0) begin
            nonzero_records++;
          end
          begin
            int latency;
            int wall_latency;
            latency = active - expect_queue[0].accept_active;
            wall_latency = cycle - expect_queue[0].accept_cycle;
            if (latency_records == 0 || latency < latency_min) latency_min = latency;
            if (latency_records == 0 || latency > latency_max) latency_max = latency;
            if (latency_records == 0 || wall_latency < wall_latency_min) wall_latency_min = wall_latency;
            if (latency_records == 0 || wall_latency > wall_latency_max) wall_latency_max = wall_latency;
            latency_records++;
          end
          if (active - expect_queue[0].accept_active != LATENCY) begin
            fail($sformatf("force record %0d: latency %0d, expected %0d (accepted in cycle %0d)",
                           expect_queue[0].number, active - expect_queue[0].accept_active, LATENCY,
                           expect_queue[0].accept_cycle));
          end
        end
        ->presented;
      end
      if (east_tready) begin
        progress = 1'b1;
        if (east_matched && expect_queue.size() > 0) begin
          void'(expect_queue.pop_front());
        end
        east_matched = 1'b0;
      end
    end else if (prev_east_valid && !prev_east_ready && core_rst_n && prev_rst_n) begin
      fail("east_tvalid fell before the record was taken");
    end

    // hang detection
    if (progress || !(current_valid || expect_queue.size() > 0) || !hang_check) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles == HANG_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles with work outstanding", HANG_CYCLES));
        $display("BENCH FAIL hang in run %s seed %0d", test_name, seed);
        $finish;
      end
    end

    prev_east_valid = east_tvalid === 1'b1;
    prev_east_ready = east_tready;
    prev_east_data = east_tdata;
    prev_rst_n = core_rst_n;
    prev_stall = stall;
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  // STIMULUS

  logic [POS_W-1:0] center [3];

  // Functions that touch no bench state are kept out of line. Inlined at every call site, they made
  // the compiled bench several times larger and its build take minutes.
  function automatic logic [255:0] atom_beat0(logic [POS_W-1:0] x, logic [POS_W-1:0] y, logic [POS_W-1:0] z,
                                              logic [CHARGE_W-1:0] charge);
    /* verilator no_inline_task */
    logic [255:0] beat;
    beat = '0;
    beat[B0_KIND_LSB +: 2] = KIND_ATOM;
    beat[B0_X_LSB +: POS_W] = x;
    beat[B0_Y_LSB +: POS_W] = y;
    beat[B0_Z_LSB +: POS_W] = z;
    beat[B0_CHARGE_LSB +: CHARGE_W] = charge;
    return beat;
  endfunction

  function automatic logic [POS_W-1:0] jitter(logic [POS_W-1:0] base, int spread);
    /* verilator no_inline_task */
    return base + POS_W'($urandom_range(0, 2 * spread) - spread);
  endfunction

  function automatic logic [POS_W-1:0] near(int axis, int spread);
    return jitter(center[axis], spread);
  endfunction

  function automatic logic [CHARGE_W-1:0] typical_charge();
    /* verilator no_inline_task */
    return CHARGE_W'($urandom_range(0, 2046) - 1023);
  endfunction

  function automatic logic [255:0] random_slots(int valid_percent);
    /* verilator no_inline_task */
    logic [255:0] beat;
    beat = '0;
    for (int k = 0; k < TILES; k++) begin
      beat[8 * k +: 8] = {1'(($urandom % 100) < valid_percent), 7'($urandom)};
      if (!beat[8 * k + 7] && ($urandom % 2)) begin
        beat[8 * k +: 8] = 8'h00;
      end
    end
    return beat;
  endfunction

  task automatic send_beat(logic [255:0] data, logic last, int gap);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.gap = gap;
    beat.drop = 1'b0;
    beat.mark = 1'b0;
    west_queue.push_back(beat);
  endtask

  task automatic send_record(logic [255:0] beat0, logic [255:0] beat1, int gap0 = 0, int gap1 = 0);
    send_beat(beat0, 1'b0, gap0);
    send_beat(beat1, 1'b1, gap1);
  endtask

  task automatic send_load(logic [1:0] kind, logic [7:0] address, logic [15:0] mask, logic [63:0] word,
                           int gap0 = 0, int gap1 = 0);
    logic [255:0] beat0;
    logic [255:0] beat1;
    beat0 = '0;
    beat0[B0_KIND_LSB +: 2] = kind;
    beat1 = '0;
    beat1[B1_LOAD_ADDR_LSB +: 8] = address;
    beat1[B1_LOAD_MASK_LSB +: 16] = mask;
    beat1[B1_LOAD_DATA_LSB +: 64] = word;
    send_record(beat0, beat1, gap0, gap1);
  endtask

  task automatic send_random_atom(int spread, int valid_percent, int gap0 = 0, int gap1 = 0);
    send_record(atom_beat0(near(0, spread), near(1, spread), near(2, spread), typical_charge()),
                random_slots(valid_percent), gap0, gap1);
  endtask

  function automatic logic [63:0] typical_potentials();
    /* verilator no_inline_task */
    logic [31:0] low;
    logic [31:0] high;
    low = 32'($urandom_range(0, 32'h0200_0000) - 32'h0100_0000);
    high = 32'($urandom_range(0, 32'h0200_0000) - 32'h0100_0000);
    return {high, low};
  endfunction

  function automatic logic [63:0] atom_words(logic [POS_W-1:0] x, logic [POS_W-1:0] y, logic [POS_W-1:0] z,
                                             logic [CHARGE_W-1:0] charge, int which);
    /* verilator no_inline_task */
    // unused bits carry noise, which the block must ignore
    if (which == 0) begin
      return {16'($urandom), y, x};
    end
    return {27'($urandom), charge, z};
  endfunction

  task automatic load_neighbour(int bank, int index, logic [POS_W-1:0] x, logic [POS_W-1:0] y,
                                logic [POS_W-1:0] z, logic [CHARGE_W-1:0] charge, int gap = 0);
    send_load(KIND_ATOM_LOAD, 8'(2 * index), 16'(1 << bank), atom_words(x, y, z, charge, 0), gap);
    send_load(KIND_ATOM_LOAD, 8'(2 * index + 1), 16'(1 << bank), atom_words(x, y, z, charge, 1));
  endtask

  // Every bank word is loaded twice, first into all banks and then into a random half with another
  // value, so that no word is left unknown and neighbouring banks mostly differ.
  task automatic init_banks();
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 0; address < BANK_WORDS; address++) begin
        send_load(KIND_GRID_LOAD, 8'(address), pass == 0 ? 16'hffff : 16'($urandom), typical_potentials());
      end
      for (int index = 0; index < BANK_WORDS / 2; index++) begin
        logic [POS_W-1:0] x;
        logic [POS_W-1:0] y;
        logic [POS_W-1:0] z;
        logic [15:0] mask;
        logic [CHARGE_W-1:0] charge;
        x = near(0, 3 << 20);
        y = near(1, 3 << 20);
        z = near(2, 3 << 20);
        charge = typical_charge();
        mask = pass == 0 ? 16'hffff : 16'($urandom);
        send_load(KIND_ATOM_LOAD, 8'(2 * index), mask, atom_words(x, y, z, charge, 0));
        send_load(KIND_ATOM_LOAD, 8'(2 * index + 1), mask, atom_words(x, y, z, charge, 1));
      end
    end
  endtask

  // RING

  // Sends zeros, then the last count bits of the image. After a ring reset has cleared the chain,
  // a partial load therefore leaves exactly the image in it when the image's low bits are zero.
  logic [RING_W-1:0] chain_image;
  logic ring_out_seen [$];

  task automatic ring_load(logic [RING_W-1:0] image, int count = RING_W, int padding = 0);
    ring_out_seen.delete();
    for (int i = 0; i < padding + count; i++) begin
      @(negedge ring_clk);
      ring_out_seen.push_back(ring_out);
      ring_shift = 1'b1;
      ring_in = i < padding ? 1'b0 : image[RING_W - count + i - padding];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // The bits leaving ring_out during a full load must be the previous chain contents, bit 0
  // first. The interface fixes no delay from the chain end to the pin, so offsets of 0 to 4 ring
  // cycles are accepted.
  function automatic void check_ring_out();
    logic found;
    found = 1'b0;
    for (int offset = 0; offset <= 4 && !found; offset++) begin
      found = 1'b1;
      for (int n = 0; n < RING_W && found; n++) begin
        if (ring_out_seen[n + offset] !== chain_image[n]) begin
          found = 1'b0;
        end
      end
    end
    if (!found) begin
      fail("ring_out did not carry the previous chain contents");
    end
  endfunction

  // Raises ring_commit and returns at T, the ring edge that first samples it. The level is held
  // for 16 core cycles so that the core synchronisers see it at any ring speed, or until
  // ring_commit_release when hold is set.
  task automatic ring_commit_at(logic hold = 1'b0);
    repeat (2) @(negedge ring_clk);
    ring_commit = 1'b1;
    @(posedge ring_clk);
    commit_edge = core_edges;
    commit();
    if (!hold) begin
      fork
        begin
          repeat (16) @(posedge core_clk);
          @(negedge ring_clk);
          ring_commit = 1'b0;
        end
      join_none
    end
  endtask

  task automatic ring_commit_release();
    @(negedge ring_clk);
    ring_commit = 1'b0;
  endtask

  function automatic void stage_perturbed();
    stage_fitted();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int s = 0; s < KERNEL_SEGMENTS; s++) begin
        for (int j = 0; j < KERNEL_TERMS; j++) begin
          next_kernel_coef[tile][s][j] = next_kernel_coef[tile][s][j] + COEF_W'($urandom_range(0, 6) - 3);
        end
      end
    end
  endfunction

  function automatic void clear_staged_kernels();
    clear_staged_kernels_from(0);
  endfunction

  function automatic void clear_staged_kernels_from(int first_tile);
    for (int tile = first_tile; tile < TILES; tile++) begin
      for (int s = 0; s < KERNEL_SEGMENTS; s++) begin
        for (int j = 0; j < KERNEL_TERMS; j++) begin
          next_kernel_coef[tile][s][j] = '0;
        end
      end
    end
  endfunction

  function automatic void stage_cleared();
    for (int q = 0; q < WEIGHT_POLYS; q++) begin
      for (int j = 0; j < WEIGHT_TERMS; j++) begin
        next_weight_coef[q][j] = '0;
      end
    end
    next_output_shift = '0;
    clear_staged_kernels();
  endfunction

  function automatic void stage_random();
    for (int q = 0; q < WEIGHT_POLYS; q++) begin
      for (int j = 0; j < WEIGHT_TERMS; j++) begin
        next_weight_coef[q][j] = COEF_W'($urandom);
      end
    end
    next_output_shift = SHIFT_W'($urandom_range(8, 20));
    for (int tile = 0; tile < TILES; tile++) begin
      for (int s = 0; s < KERNEL_SEGMENTS; s++) begin
        for (int j = 0; j < KERNEL_TERMS; j++) begin
          next_kernel_coef[tile][s][j] = COEF_W'($urandom);
        end
      end
    end
  endfunction

  // LONE TILE
  // A tile of the bench's own, driven at its ports, shows what the array hides: a tile's outputs
  // between atom records, in a freeze and in reset. Its records keep the top's pacing, and the
  // weights of an atom follow WAVE_GAP unfrozen cycles after it.
  localparam logic [1:0] LONE_X = 2'd1;
  localparam logic [1:0] LONE_Y = 2'd2;

  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic late;
    logic [3*POS_W-1:0] pos;
    logic [CHARGE_W-1:0] charge;
    logic [ROW_SLOT_W-1:0] slot;
  } atom_wave_t;

  typedef struct packed {
    logic valid;
    logic [4*COEF_W-1:0] wx;
    logic [4*COEF_W-1:0] dx;
    logic [COEF_W-1:0] wy;
    logic [COEF_W-1:0] dy;
    logic [4*COEF_W-1:0] wz;
    logic [4*COEF_W-1:0] dz;
  } weight_wave_t;

  typedef struct {
    atom_wave_t wave;
    int gap;                               // unfrozen cycles after the previous record
  } lone_record_t;

  logic lone_rst = 1'b1;
  logic lone_stall = 1'b0;
  atom_wave_t lone_atom_in = '0;
  weight_wave_t lone_weight_in = '0;
  logic [3:0][SUM_W-1:0] lone_sum_in = '0;
  atom_wave_t lone_atom_out;
  weight_wave_t lone_weight_out;
  logic [3:0][SUM_W-1:0] lone_sum_out;
  logic lone_ring_out;
  logic [TILE_CHAINS-1:0] lone_scan_out;

  gse_tile lone_tile (
    .atom_in_valid    (lone_atom_in.valid),
    .atom_in_kind     (lone_atom_in.kind),
    .atom_in_late     (lone_atom_in.late),
    .atom_in_pos      (lone_atom_in.pos),
    .atom_in_charge   (lone_atom_in.charge),
    .atom_in_slot     (lone_atom_in.slot),
    .weight_in_valid  (lone_weight_in.valid),
    .weight_in_wx     (lone_weight_in.wx),
    .weight_in_dx     (lone_weight_in.dx),
    .weight_in_wy     (lone_weight_in.wy),
    .weight_in_dy     (lone_weight_in.dy),
    .weight_in_wz     (lone_weight_in.wz),
    .weight_in_dz     (lone_weight_in.dz),
    .sum_in_pot       (lone_sum_in[0]),
    .sum_in_fx        (lone_sum_in[1]),
    .sum_in_fy        (lone_sum_in[2]),
    .sum_in_fz        (lone_sum_in[3]),
    .ring_in          (1'b0),
    .scan_in          ({TILE_CHAINS{1'b0}}),
    .atom_out_valid   (lone_atom_out.valid),
    .atom_out_kind    (lone_atom_out.kind),
    .atom_out_late    (lone_atom_out.late),
    .atom_out_pos     (lone_atom_out.pos),
    .atom_out_charge  (lone_atom_out.charge),
    .atom_out_slot    (lone_atom_out.slot),
    .weight_out_valid (lone_weight_out.valid),
    .weight_out_wx    (lone_weight_out.wx),
    .weight_out_dx    (lone_weight_out.dx),
    .weight_out_wy    (lone_weight_out.wy),
    .weight_out_dy    (lone_weight_out.dy),
    .weight_out_wz    (lone_weight_out.wz),
    .weight_out_dz    (lone_weight_out.dz),
    .sum_out_pot      (lone_sum_out[0]),
    .sum_out_fx       (lone_sum_out[1]),
    .sum_out_fy       (lone_sum_out[2]),
    .sum_out_fz       (lone_sum_out[3]),
    .ring_out         (lone_ring_out),
    .scan_out         (lone_scan_out),
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst         (lone_rst),
    .ring_rst         (!ring_rst_n),
    .stall            (lone_stall),
    .ring_shift       (1'b0),
    .ring_commit      (1'b0),
    .scan_en          (1'b0),
    .tile_x           (LONE_X),
    .tile_y           (LONE_Y)
  );

  // The lone tile draws from a generator of its own, so the array's runs see the same stimulus
  // with or without it.
  logic [31:0] lone_random_state = 32'h2545f491;

  function automatic logic [31:0] lone_random();
    lone_random_state ^= lone_random_state << 13;
    lone_random_state ^= lone_random_state >> 17;
    lone_random_state ^= lone_random_state << 5;
    return lone_random_state;
  endfunction

  function automatic int lone_range(int low, int high);
    return low + int'(lone_random() % 32'(high - low + 1));
  endfunction

  lone_record_t lone_queue [$];
  weight_wave_t lone_weights [$];
  int lone_weight_due [$];
  int lone_quiet = 0;
  int lone_freeze_left = 0;
  int lone_freeze_percent = 0;
  int lone_reset_left = 0;
  int lone_settle = 0;

  // the edge just past: inputs as the tile sampled them, and outputs before it
  logic lone_checking = 1'b0;
  logic lone_was_stall = 1'b0;
  logic lone_was_rst = 1'b1;
  logic lone_was_rst_before = 1'b0;
  atom_wave_t lone_was_atom_in;
  weight_wave_t lone_was_weight_in;
  atom_wave_t lone_was_atom_out;
  weight_wave_t lone_was_weight_out;
  logic [3:0][SUM_W-1:0] lone_was_sum_out;
  logic [SUM_GAP:1] lone_atom_stage = '0;

  int lone_atoms = 0;
  int lone_loads = 0;
  int lone_sum_updates = 0;
  int lone_freezes = 0;
  int lone_resets = 0;
  logic lone_done = 1'b0;

  // A valid output is high only for a record offered at an unfrozen edge or held over a frozen one,
  // is low once core_rst has been high at two edges, and outside reset follows its input.
  function automatic void lone_check_valid(string wave, logic now, logic held, logic offered);
    logic expected;
    expected = lone_was_stall ? held : offered;
    if (now === 1'b1 && expected !== 1'b1) begin
      fail($sformatf("lone tile: %s_out_valid rose with no record offered", wave));
    end
    if (lone_was_rst && lone_was_rst_before && now !== 1'b0) begin
      fail($sformatf("lone tile: %s_out_valid is %b in reset", wave, now));
    end
    if (!lone_was_rst && !lone_was_rst_before && now !== expected) begin
      fail($sformatf("lone tile: %s_out_valid is %b, expected %b", wave, now, expected));
    end
  endfunction

  function automatic void lone_check();
    logic atom_load;
    logic weight_load;

    // wave registers
    lone_check_valid("atom", lone_atom_out.valid, lone_was_atom_out.valid, lone_was_atom_in.valid);
    lone_check_valid("weight", lone_weight_out.valid, lone_was_weight_out.valid, lone_was_weight_in.valid);
    atom_load = !lone_was_stall && lone_was_atom_in.valid;
    weight_load = !lone_was_stall && lone_was_weight_in.valid;
    if (lone_atom_out[ATOM_WAVE_W-2:0] !== (atom_load ? lone_was_atom_in[ATOM_WAVE_W-2:0]
                                                      : lone_was_atom_out[ATOM_WAVE_W-2:0])) begin
      fail("lone tile: atom wave data is not the last record offered at an unfrozen edge");
    end
    if (lone_weight_out[WEIGHT_WAVE_W-2:0] !== (weight_load ? lone_was_weight_in[WEIGHT_WAVE_W-2:0]
                                                            : lone_was_weight_out[WEIGHT_WAVE_W-2:0])) begin
      fail("lone tile: weight wave data is not the last weights offered at an unfrozen edge");
    end

    // Only an atom record that reaches the row-sum stage at an unfrozen edge may change sum_out.
    // Loads pass through the same stages and must leave it alone.
    if (lone_sum_out !== lone_was_sum_out) begin
      if (!lone_was_stall && lone_atom_stage[SUM_GAP]) begin
        lone_sum_updates++;
      end else begin
        fail($sformatf("lone tile: sum_out changed %s with no atom record at the row-sum stage",
                       lone_was_stall ? "in a frozen cycle" : "at an unfrozen edge"));
      end
    end

    // stage of each atom record, counted from the wave register
    if (!lone_was_stall) begin
      lone_atom_stage[SUM_GAP:2] = lone_atom_stage[SUM_GAP-1:1];
      if (lone_atom_out.valid === 1'b1 && lone_atom_out.kind == KIND_ATOM) begin
        lone_atoms++;
      end else if (lone_atom_out.valid === 1'b1) begin
        lone_loads++;
      end
    end
    lone_atom_stage[1] = lone_atom_out.valid === 1'b1 && lone_atom_out.kind == KIND_ATOM;
  endfunction

  function automatic void lone_drive();
    if (lone_reset_left > 0) begin
      // the logic ahead of the tile is in reset too
      lone_rst = 1'b1;
      lone_reset_left--;
      lone_stall = 1'b0;
      lone_freeze_left = 0;
      lone_atom_in.valid = 1'b0;
      lone_weight_in.valid = 1'b0;
      lone_weights.delete();
      lone_weight_due.delete();
      lone_quiet = 0;
      lone_settle = 2;
      return;
    end
    lone_rst = 1'b0;

    // freeze
    if (lone_freeze_left == 0 && lone_settle == 0 && lone_range(0, 99) < lone_freeze_percent) begin
      lone_freeze_left = lone_range(1, 3);
      lone_freezes++;
    end
    lone_stall = lone_freeze_left > 0;
    if (lone_stall) begin
      lone_freeze_left--;
      return;
    end
    if (lone_settle > 0) begin
      lone_settle--;
    end

    // weights of earlier atoms
    lone_weight_in.valid = 1'b0;
    foreach (lone_weight_due[i]) begin
      lone_weight_due[i]--;
    end
    if (lone_weight_due.size() > 0 && lone_weight_due[0] == 0) begin
      lone_weight_in = lone_weights.pop_front();
      void'(lone_weight_due.pop_front());
    end

    // next record
    lone_atom_in.valid = 1'b0;
    lone_quiet++;
    if (lone_settle == 0 && lone_queue.size() > 0 && lone_quiet >= lone_queue[0].gap) begin
      lone_atom_in = lone_queue.pop_front().wave;
      lone_quiet = 0;
      if (lone_atom_in.kind == KIND_ATOM) begin
        logic [32*11-1:0] bits;
        for (int i = 0; i < 11; i++) begin
          bits[32 * i +: 32] = lone_random();
        end
        lone_weights.push_back({1'b1, bits[WEIGHT_WAVE_W-2:0]});
        lone_weight_due.push_back(WAVE_GAP);
      end
    end

    for (int c = 0; c < 4; c++) begin
      lone_sum_in[c] = SUM_W'({lone_random(), lone_random()});
    end
  endfunction

  // The step runs in one place, whatever the sequence below is waiting for, so that it is compiled
  // once and not into every wait of the sequence.
  logic lone_active = 1'b0;

  always @(negedge core_clk) begin
    if (lone_active) begin
      if (lone_checking) begin
        lone_check();
      end
      lone_was_atom_out = lone_atom_out;
      lone_was_weight_out = lone_weight_out;
      lone_was_sum_out = lone_sum_out;
      lone_drive();
      lone_was_rst_before = lone_was_rst;
      lone_was_rst = lone_rst;
      lone_was_stall = lone_stall;
      lone_was_atom_in = lone_atom_in;
      lone_was_weight_in = lone_weight_in;
    end
  end

  task automatic lone_reset(int length);
    lone_reset_left = length;
    lone_resets++;
    do begin
      @(negedge core_clk);
    end while (lone_reset_left > 0 || lone_settle > 0);
  endtask

  task automatic lone_send(logic [1:0] kind, logic [3*POS_W-1:0] pos, logic [ROW_SLOT_W-1:0] slot);
    lone_record_t record;
    record.wave = {1'b1, kind, 1'(lone_random()), pos, CHARGE_W'(lone_random()), slot};
    record.gap = lone_range(CYCLES_PER_ATOM, CYCLES_PER_ATOM + 2);
    lone_queue.push_back(record);
  endtask

  // A load's word travels in the position field, its address in the slot field with the row's mask
  // bits above it.
  task automatic lone_send_load(logic [1:0] kind, logic [7:0] address, logic [3:0] row_mask);
    lone_send(kind, {8'h00, lone_random(), lone_random()}, {20'h00000, row_mask, address});
  endtask

  task automatic lone_drain();
    do begin
      @(negedge core_clk);
    end while (lone_queue.size() > 0 || lone_weight_due.size() > 0);
    repeat (SUM_GAP + 4) begin
      @(negedge core_clk);
    end
  endtask

  task automatic lone_tile_run();
    lone_random_state ^= 32'(seed);
    lone_active = 1'b1;
    lone_reset(3);
    lone_checking = 1'b1;
    lone_reset(3);

    // every grid word, while the tile's outputs must hold
    lone_freeze_percent = 10;
    for (int address = 0; address < BANK_WORDS; address++) begin
      lone_send_load(KIND_GRID_LOAD, 8'(address), 4'(1 << LONE_X) | 4'(lone_random()));
    end
    lone_drain();

    // atoms between loads of either kind; the tile's own pair slot stays empty
    lone_freeze_percent = 15;
    for (int i = 0; i < 160; i++) begin
      logic [ROW_SLOT_W-1:0] slot;
      case (lone_range(0, 6))
        0, 1: lone_send_load(KIND_GRID_LOAD, 8'(lone_random()), 4'(lone_random()));
        2: lone_send_load(KIND_ATOM_LOAD, 8'(lone_random()), 4'(lone_random()));
        default: begin
          slot = ROW_SLOT_W'(lone_random());
          slot[B1_SLOT_W * LONE_X + 7] = 1'b0;
          lone_send(KIND_ATOM, (3*POS_W)'({lone_random(), lone_random(), lone_random()}), slot);
        end
      endcase
    end
    lone_drain();

    // loads only, with resets of 1 to 4 cycles while they are in the tile
    for (int i = 0; i < 96; i++) begin
      lone_send_load(lone_range(0, 1) ? KIND_GRID_LOAD : KIND_ATOM_LOAD, 8'(lone_random()), 4'(lone_random()));
      if (i % 12 == 11) begin
        do begin
          @(negedge core_clk);
        end while (lone_queue.size() > 0);
        repeat (lone_range(1, 8)) begin
          @(negedge core_clk);
        end
        lone_reset(lone_range(1, 4));
      end
    end
    lone_freeze_percent = 0;
    lone_drain();
    lone_checking = 1'b0;
    lone_active = 1'b0;
    lone_done = 1'b1;
  endtask

  // RUN CONTROL

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_west_idle();
    do begin
      @(negedge core_clk);
    end while (west_queue.size() > 0 || current_valid);
  endtask

  task automatic drain();
    wait_west_idle();
    while (expect_queue.size() > 0) begin
      @(negedge core_clk);
    end
    wait_cycles(LATENCY + 8);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(12);
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(4);
    init_banks();
    stage_perturbed();

    // The ring and workload runs keep ring_clk at 10 ns throughout, so they load only the front
    // of the ring into the chain that the ring reset cleared: the head alone for the ring run,
    // the head and row 0's tiles for the workload, whose activity gives the power. Every other
    // kernel stays zero.
    if (test_name == "ring") begin
      clear_staged_kernels();
      ring_load(ring_image(), HEAD_RING_W, 8);
    end else if (test_name == "workload") begin
      clear_staged_kernels_from(COLUMNS);
      ring_load(ring_image(), HEAD_RING_W + COLUMNS * TILE_RING_W, 8);
    end else begin
      ring_load(ring_image(), RING_W, 8);
    end
    chain_image = ring_image();
    drain();
    ring_commit_at();
    wait_cycles(24);
  endtask

  task automatic finish_run();
    wait_cycles(1);
    ready_mode = READY_ALWAYS;
    ready_low_cycles = 0;
    hang_check = 1'b0;
    for (int i = 0; i < 4 * HANG_CYCLES && (west_queue.size() > 0 || current_valid || expect_queue.size() > 0); i++) begin
      wait_cycles(1);
    end
    if (west_queue.size() > 0 || current_valid) begin
      fail($sformatf("%0d beats never accepted", west_queue.size() + int'(current_valid)));
    end
    if (expect_queue.size() > 0) begin
      fail($sformatf("%0d force records never presented, first is record %0d", expect_queue.size(),
                     expect_queue[0].number));
    end
    wait_cycles(2 * LATENCY);
    $display("run %s seed %0d: %0d atom records, %0d loads, %0d discarded, %0d force records checked",
             test_name, seed, atoms_accepted, loads_accepted, discarded, checked);
    $display("run %s: %0d pairs inside the cut-off, %0d second beats in a first frozen cycle, %0d saturated fields (%0d high, %0d low)",
             test_name, pairs_inside, late_cases, saturated_high + saturated_low, saturated_high, saturated_low);
    $display("run %s: latency %0d to %0d unfrozen cycles (%0d to %0d clock cycles) over %0d records; %0d of %0d cycles out of reset frozen (%0.1f %%), %0d of the %0d with an atom record outstanding (%0.1f %%)",
             test_name, latency_min, latency_max, wall_latency_min, wall_latency_max, latency_records,
             frozen_cycles, run_cycles, run_cycles > 0 ? 100.0 * frozen_cycles / run_cycles : 0.0,
             busy_frozen_cycles, busy_cycles, busy_cycles > 0 ? 100.0 * busy_frozen_cycles / busy_cycles : 0.0);
    $display("run %s: lone tile took %0d atom records and %0d loads, changed sum_out %0d times, %0d freezes, %0d resets",
             test_name, lone_atoms, lone_loads, lone_sum_updates, lone_freezes, lone_resets);
    if (checked == 0) begin
      fail("no force record was checked");
    end
    if (!lone_done) begin
      fail("the lone tile's sequence did not finish");
    end else if (lone_atoms == 0 || lone_loads == 0 || lone_sum_updates == 0 || lone_freezes == 0 || lone_resets == 0) begin
      fail("the lone tile's sequence left a case out");
    end
    if (atoms_accepted > 0 && pairs_inside == 0) begin
      fail("no pair inside the cut-off was exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s seed %0d", errors, test_name, seed);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog in run %s seed %0d", test_name, seed);
    $finish;
  end

  // TESTS

  task automatic test_workload();
    int first;
    int last;
    real interval;

    // The power window leaves out the ring load.
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    for (int i = 0; i < 1200; i++) begin
      send_random_atom(2 << 20, 75);
    end
    drain();

    // steady state leaves out the first and last 100 records
    first = presented_cycles[100];
    last = presented_cycles[presented_cycles.size() - 101];
    interval = real'(last - first) / real'(presented_cycles.size() - 201);
    $display("FIGURE cycles_per_atom %0.3f", interval);
    if (interval != real'(CYCLES_PER_ATOM)) begin
      fail($sformatf("%0.3f cycles per atom at full rate, expected %0d", interval, CYCLES_PER_ATOM));
    end
  endtask

  task automatic test_backpressure();
    ready_mode = READY_RANDOM;
    ready_low_percent = 10 + 20 * (seed % 4);
    for (int i = 0; i < 600; i++) begin
      if ($urandom % 20 == 0) begin
        send_load(KIND_GRID_LOAD, 8'($urandom), 16'($urandom), typical_potentials());
      end
      send_random_atom(2 << 20, 75, ($urandom % 8 == 0) ? 1 : 0);
    end
    drain();
  endtask

  // Ready is dropped for 1, 2 and 3 cycles so that the first frozen cycle falls in every cycle of
  // an atom slot, counted from the last west_tlast beat, and once on the second beat of a record
  // whose first beat came just before (the late mark). Single-cycle gaps between records move the
  // west stream against the records in flight, so the placement holds for any latency.
  logic feeding = 1'b0;

  task automatic test_phases();
    feeding = 1'b1;
    fork
      while (feeding) begin
        if (west_queue.size() < 8) begin
          send_random_atom(2 << 20, 75, ($urandom % 5 == 0) ? $urandom_range(1, 3) : 0);
        end
        wait_cycles(1);
      end
    join_none
    wait_cycles(LATENCY + 20);
    for (int round = 0; round < 3; round++) begin
      for (int target = 0; target <= CYCLES_PER_ATOM; target++) begin
        for (int length = 1; length <= 3; length++) begin
          freeze_length = length;
          freeze_target = target;
          for (int waited = 0; waited < 400 && freeze_target >= 0; waited++) begin
            wait_cycles(1);
          end
          freeze_target = -1;
          wait_cycles(length + 2 + $urandom % 6);
        end
      end
    end
    feeding = 1'b0;
    drain();

    for (int target = 0; target <= CYCLES_PER_ATOM; target++) begin
      $display("run phases: freezes of 1, 2 and 3 cycles placed at target %0d: %0d, %0d, %0d", target,
               freeze_hits[target][0], freeze_hits[target][1], freeze_hits[target][2]);
    end
    for (int target = 0; target < CYCLES_PER_ATOM; target++) begin
      for (int length = 1; length <= 3; length++) begin
        if (freeze_hits[target][length - 1] == 0) begin
          fail($sformatf("no freeze of %0d cycles began in slot cycle %0d", length, target));
        end
      end
    end

    // At 1 lane the slot pacing of west_tready leaves every record time to launch on its own slot,
    // so no record needs the delay and the case is required at 2 lanes only.
    if (LANES > 1 && late_cases == 0) begin
      fail("no second beat was taken in the first frozen cycle");
    end
  endtask

  task automatic test_gaps();
    ready_mode = READY_RANDOM;
    ready_low_percent = 25;
    for (int i = 0; i < 500; i++) begin
      int gap0;
      int gap1;
      gap0 = ($urandom % 3 == 0) ? $urandom_range(1, 6) : 0;
      gap1 = ($urandom % 3 == 0) ? $urandom_range(1, 6) : 0;
      send_random_atom(2 << 20, 75, gap0, gap1);
    end
    drain();
  endtask

  // Each atom directly follows a load that changes a word it reads. A full ring load runs under
  // the first half and is committed. The second half runs while another full load shifts through
  // the ring with ring_commit still high, which must leave the copies alone, and a last group
  // checks the second image after its own commit.
  logic ring_busy = 1'b0;

  task automatic test_loads();
    ready_mode = READY_RANDOM;
    ready_low_percent = 15;
    ring_busy = 1'b1;
    fork
      begin
        stage_random();
        ring_load(ring_image(), RING_W, 8);
        ring_busy = 1'b0;
      end
    join_none
    for (int i = 0; i < 450; i++) begin
      logic [255:0] beat0;
      logic [255:0] beat1;
      int tile;
      int index;
      beat0 = atom_beat0(near(0, 2 << 20), near(1, 2 << 20), near(2, 2 << 20), typical_charge());
      beat1 = random_slots(60);
      tile = $urandom_range(0, TILES - 1);
      case ($urandom % 5)
        0: begin
          send_load(KIND_GRID_LOAD, grid_word_address(beat0, tile, $urandom % 2), 16'(1 << tile) | 16'($urandom),
                    typical_potentials());
        end
        1: begin
          // two loads of one word, the later one wins
          send_load(KIND_GRID_LOAD, grid_word_address(beat0, tile, 0), 16'(1 << tile), typical_potentials());
          send_load(KIND_GRID_LOAD, grid_word_address(beat0, tile, 0), 16'(1 << tile), typical_potentials());
        end
        2: begin
          // Both words of the column, back to back. A freeze that lets the second load's address and
          // word move while the first waits frozen one stage ahead would write them in place of the first.
          send_load(KIND_GRID_LOAD, grid_word_address(beat0, tile, 0), 16'(1 << tile), typical_potentials());
          send_load(KIND_GRID_LOAD, grid_word_address(beat0, tile, 1), 16'(1 << tile), typical_potentials());
        end
        default: begin
          index = $urandom_range(0, 127);
          beat1[8 * tile +: 8] = {1'b1, 7'(index)};
          load_neighbour(tile, index, beat0[B0_X_LSB +: POS_W] + POS_W'($urandom_range(0, 1 << 21) - (1 << 20)),
                         beat0[B0_Y_LSB +: POS_W] + POS_W'($urandom_range(0, 1 << 21) - (1 << 20)),
                         beat0[B0_Z_LSB +: POS_W] + POS_W'($urandom_range(0, 1 << 21) - (1 << 20)),
                         typical_charge());
        end
      endcase
      send_record(beat0, beat1);
      if (i == 199) begin
        drain();
        while (ring_busy) begin
          @(negedge core_clk);
        end
        check_ring_out();
        chain_image = ring_image();
        ring_commit_at(1'b1);
        wait_cycles(8);
        ring_busy = 1'b1;
        fork
          begin
            repeat (2) @(posedge ring_clk);
            stage_random();
            ring_load(ring_image(), RING_W, 8);
            ring_busy = 1'b0;
          end
        join_none
      end
      if (i == 399) begin
        drain();
        while (ring_busy) begin
          @(negedge core_clk);
        end
        ring_commit_release();
        check_ring_out();
        wait_cycles(4);
        ring_commit_at();
        wait_cycles(8);
      end
    end
    drain();
  endtask

  task automatic test_reset();
    // core reset under back-pressure with records in flight
    for (int i = 0; i < 60; i++) begin
      send_random_atom(2 << 20, 75);
    end
    while (atoms_accepted < 30) begin
      @(negedge core_clk);
    end
    ready_mode = READY_LOW;
    wait_cycles(6);
    @(posedge core_clk);
    core_rst_n = 1'b0;
    west_flush = 1'b1;
    wait_cycles(RESET_ENTRY + 14);

    // a beat offered in the first cycle after the reset ends
    @(posedge core_clk);
    core_rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 40; i++) begin
      send_random_atom(2 << 20, 75);
    end
    drain();

    // core reset between the two beats, the second still offered through and after it
    send_beat(atom_beat0(near(0, 1 << 20), near(1, 1 << 20), near(2, 1 << 20), typical_charge()), 1'b0, 0);
    wait_west_idle();
    wait_cycles(3);
    @(posedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(RESET_ENTRY + 2);
    send_beat(random_slots(100), 1'b1, 0);
    send_random_atom(2 << 20, 75);
    wait_cycles(10);
    @(posedge core_clk);
    core_rst_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      send_random_atom(2 << 20, 75, 0, $urandom % 2);
    end
    drain();
    if (discarded == 0) begin
      fail("the second beat offered across the reset was not seen as discarded");
    end

    // A core reset of four cycles, raised while grid loads are in the tiles' pipelines and
    // released well before they would reach the banks, must drop them. The atoms that follow
    // read the words the loads aimed at.
    for (int i = 0; i < 4; i++) begin
      logic [255:0] beat0;
      int tile;
      beat0 = atom_beat0(near(0, 2 << 20), near(1, 2 << 20), near(2, 2 << 20), typical_charge());
      tile = $urandom_range(0, TILES - 1);
      send_load(KIND_GRID_LOAD, grid_word_address(beat0, tile, i % 2), 16'hffff, typical_potentials());
      west_queue[west_queue.size() - 1].drop = 1'b1;
      wait_west_idle();
      repeat (2) @(posedge core_clk);
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      core_rst_n = 1'b1;
      wait_cycles(12);
      send_record(beat0, random_slots(75));
      for (int j = 0; j < 4; j++) begin
        send_random_atom(2 << 20, 75);
      end
      drain();
    end
    if (loads_dropped != 4) begin
      fail($sformatf("%0d of the 4 loads meant to be dropped by a short reset were taken", loads_dropped));
    end
  endtask

  // Records at full rate, with core_rst_n low across 1 to 4 edges at six phases of the stream.
  // Edge 1 takes beat 1 (phase 0); follows beat 1 by one, two or three edges (phases 1 to 3),
  // which at 1 lane covers every cycle of the slot; or falls in a one-cycle gap between records
  // (phase 4) or between the beats of a record (phase 5). The sender keeps offering through the
  // reset, so the first beat after it may be a second beat, which is discarded.
  task automatic test_reset_pulse();
    int pulses;
    pulses = 0;
    for (int low_edges = 1; low_edges <= 4; low_edges++) begin
      for (int phase = 0; phase < 6; phase++) begin
        logic mark_last;
        int wait_edges;
        int marked;
        int dropped_before;

        mark_last = phase >= 1 && phase <= 4;
        wait_edges = phase == 2 ? 1 : phase == 3 ? 2 : 0;
        mark_edge = 0;
        for (int i = 0; i < 48; i++) begin
          send_random_atom(2 << 20, 75);
        end
        marked = 48 + int'(mark_last);
        west_queue[marked].mark = 1'b1;
        if (phase >= 4) begin
          west_queue[marked + 1].gap = 1;
        end

        dropped_before = pulse_dropped;
        pulse_core_reset(low_edges, wait_edges);
        drain();
        if (pulse_first_accept != pulse_release + 3) begin
          fail($sformatf("core reset pulse of %0d edges, phase %0d: first beat after it accepted at edge %0d, expected %0d",
                         low_edges, phase, pulse_first_accept, pulse_release + 3));
        end
        if (pulse_dropped == dropped_before) begin
          fail($sformatf("core reset pulse of %0d edges, phase %0d: no atom record was in flight", low_edges, phase));
        end
        pulse_edge0 = -1;
        pulses++;
      end
    end
    $display("run %s: %0d core reset pulses dropped %0d atom records in flight", test_name, pulses, pulse_dropped);
  endtask

  // Waits for the marked beat's acceptance and wait_edges more edges (edge 0), then holds
  // core_rst_n low from just after edge 0 to just after edge low_edges.
  task automatic pulse_core_reset(int low_edges, int wait_edges);
    do begin
      @(posedge core_clk);
      #(PIN_DELAY_NS);
    end while (mark_edge == 0 || core_edges < mark_edge + wait_edges);
    pulse_low_edges = low_edges;
    pulse_release = (low_edges < 3 ? 3 : low_edges) + 1;
    pulse_first_accept = 0;
    pulse_edge0 = core_edges;
    core_rst_n = 1'b0;
    repeat (low_edges) @(posedge core_clk);
    #(PIN_DELAY_NS);
    core_rst_n = 1'b1;
  endtask

  // An atom record with one neighbour loaded within one spacing on every axis, so r2 is at most
  // 3 and the pair is inside the cut-off.
  task automatic send_close_atom();
    logic [POS_W-1:0] position [3];
    logic [255:0] beat1;
    int bank;
    int index;
    for (int axis = 0; axis < 3; axis++) begin
      position[axis] = near(axis, 1 << 20);
    end
    bank = $urandom_range(0, TILES - 1);
    index = $urandom_range(0, 127);
    load_neighbour(bank, index, jitter(position[0], 1 << 20), jitter(position[1], 1 << 20), jitter(position[2], 1 << 20),
                   typical_charge());
    beat1 = random_slots(50);
    beat1[8 * bank +: 8] = {1'b1, 7'(index)};
    send_record(atom_beat0(position[0], position[1], position[2], typical_charge()), beat1);
  endtask

  // The fitted kernels are committed with ring_commit then held high, and ring_rst_n is low across
  // exactly one ring_clk edge. The release at edge 6 is a commit of the cleared chain, so every
  // weight, kernel and the output shift are 0 and every force field is 0. The first beat is
  // taken at the eighth core_clk edge after that T.
  localparam int RING_PULSE_COMMIT_EDGE = 6;

  task automatic test_ring_reset_pulse();
    int nonzero_before;
    int pairs_before;

    // fitted kernels in use, ring_commit held high
    @(negedge ring_clk);
    ring_ns = RING_NS;
    repeat (2) @(posedge ring_clk);
    ring_commit_at(1'b1);
    wait_cycles(8);
    nonzero_before = nonzero_records;
    for (int i = 0; i < 24; i++) begin
      send_close_atom();
    end
    drain();
    if (nonzero_records == nonzero_before) begin
      fail("no force record was non-zero before the ring reset");
    end

    // ring reset pulse
    stage_cleared();
    west_enable = 1'b0;
    @(posedge ring_clk);
    #(PIN_DELAY_NS);
    ring_rst_n = 1'b0;
    @(posedge ring_clk);
    #(PIN_DELAY_NS);
    ring_rst_n = 1'b1;
    repeat (RING_PULSE_COMMIT_EDGE - 1) @(posedge ring_clk);
    commit_edge = core_edges;
    commit();

    // atoms with pairs inside the cut-off
    pairs_before = pairs_inside;
    expect_zero_forces = 1'b1;
    send_random_atom(2 << 20, 100);
    for (int i = 0; i < 24; i++) begin
      send_close_atom();
    end
    commit_watch = 1'b1;
    repeat (7) @(posedge core_clk);
    west_enable = 1'b1;
    drain();
    expect_zero_forces = 1'b0;
    if (commit_watch) begin
      fail("no beat was taken after the ring reset");
    end
    if (pairs_inside == pairs_before) begin
      fail("no pair inside the cut-off after the ring reset");
    end
    ring_commit_release();
  endtask

  task automatic test_ring();
    logic traffic_on;

    // ring reset in mid-traffic, then a shift from the first ring cycle after it
    traffic_on = 1'b1;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    fork
      while (traffic_on && atoms_accepted < 600) begin
        if (west_queue.size() < 8) begin
          send_random_atom(2 << 20, 75, $urandom % 3);
        end
        wait_cycles(1);
      end
    join_none
    wait_cycles(200);
    @(posedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;

    // forces keep the committed values while the ring shifts
    stage_random();
    clear_staged_kernels();
    ring_load(ring_image(), HEAD_RING_W, 8);
    traffic_on = 1'b0;
    drain();

    // commit, then a record whose first beat is taken at the eighth core edge after T
    west_enable = 1'b0;
    ring_commit_at();
    send_random_atom(2 << 20, 100);
    commit_watch = 1'b1;
    repeat (7) @(posedge core_clk);
    west_enable = 1'b1;
    for (int i = 0; i < 200; i++) begin
      send_random_atom(2 << 20, 75);
    end
    drain();
    if (commit_watch) begin
      fail("no beat was taken after the commit");
    end
  endtask

  // Displacement across a face, worked out in real arithmetic as a cross-check of the model.
  function automatic void check_face(logic [POS_W-1:0] atom, logic [POS_W-1:0] neighbour);
    real difference;
    difference = (real'(atom) - real'(neighbour)) / 1048576.0;
    if (difference >= 8.0) begin
      difference -= 16.0;
    end
    if (difference < -8.0) begin
      difference += 16.0;
    end
    if (displacement(atom, neighbour) != longint'(difference * 1048576.0)) begin
      fail($sformatf("model displacement %0d, expected %0.6f spacings", displacement(atom, neighbour), difference));
    end
  endfunction

  task automatic test_extremes();
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic [POS_W-1:0] position [3];
    logic [POS_W-1:0] edge_values [4];
    longint offsets [3][3];
    longint r2_expected [3];

    // saturation of both signs
    for (int i = 0; i < 8; i++) begin
      beat0 = atom_beat0(near(0, 1 << 20), near(1, 1 << 20), near(2, 1 << 20), i % 2 ? 13'h1000 : 13'h0fff);
      for (int tile = 0; tile < TILES; tile++) begin
        for (int which = 0; which < 2; which++) begin
          send_load(KIND_GRID_LOAD, grid_word_address(beat0, tile, which), 16'(1 << tile),
                    i < 4 ? 64'h7fffffff_7fffffff : 64'h80000000_80000000);
        end
      end
      send_record(beat0, '0);
    end

    // pairs at the cut-off: r2 = 2**22 - 1 is inside, 2**22 is not
    offsets = '{'{64'd2097151, 64'd1774, 64'd0}, '{64'd2097151, 64'd1774, 64'd1024}, '{64'd2097152, 64'd0, 64'd0}};
    r2_expected = '{64'd4194303, 64'd4194304, 64'd4194304};
    for (int pair = 0; pair < 3; pair++) begin
      for (int sign = 0; sign < 2; sign++) begin
        longint r2;
        int bank;
        for (int axis = 0; axis < 3; axis++) begin
          position[axis] = near(axis, 1 << 20);
        end
        bank = $urandom_range(0, TILES - 1);
        r2 = 0;
        for (int axis = 0; axis < 3; axis++) begin
          logic [POS_W-1:0] other;
          other = sign ? position[axis] + POS_W'(offsets[pair][axis]) : position[axis] - POS_W'(offsets[pair][axis]);
          r2 += square_r2(displacement(position[axis], other));
        end
        if (r2 != r2_expected[pair]) begin
          fail($sformatf("cut-off pair %0d: model r2 %0d, expected %0d", pair, r2, r2_expected[pair]));
        end
        load_neighbour(bank, 5, sign ? position[0] + POS_W'(offsets[pair][0]) : position[0] - POS_W'(offsets[pair][0]),
                       sign ? position[1] + POS_W'(offsets[pair][1]) : position[1] - POS_W'(offsets[pair][1]),
                       sign ? position[2] + POS_W'(offsets[pair][2]) : position[2] - POS_W'(offsets[pair][2]),
                       13'h0fff);
        beat1 = '0;
        beat1[8 * bank +: 8] = 8'h85;
        send_record(atom_beat0(position[0], position[1], position[2], 13'h03ff), beat1);
      end
    end

    // zero distance
    for (int bank = 0; bank < TILES; bank++) begin
      for (int axis = 0; axis < 3; axis++) begin
        position[axis] = near(axis, 1 << 20);
      end
      load_neighbour(bank, 9, position[0], position[1], position[2], typical_charge());
      beat1 = random_slots(50);
      beat1[8 * bank +: 8] = 8'h89;
      send_record(atom_beat0(position[0], position[1], position[2], typical_charge()), beat1);
    end

    // positions at both ends of every axis
    edge_values = '{24'h000000, 24'hffffff, 24'h0fffff, 24'h100000};
    for (int axis = 0; axis < 3; axis++) begin
      for (int e = 0; e < 4; e++) begin
        for (int other = 0; other < 3; other++) begin
          position[other] = near(other, 1 << 20);
        end
        position[axis] = edge_values[e];
        send_record(atom_beat0(position[0], position[1], position[2], typical_charge()), random_slots(75));
      end
    end
    send_record(atom_beat0(24'h000000, 24'h000000, 24'h000000, typical_charge()), random_slots(75));
    send_record(atom_beat0(24'hffffff, 24'hffffff, 24'hffffff, typical_charge()), random_slots(75));

    // pairs across each face of the periodic box
    for (int axis = 0; axis < 3; axis++) begin
      for (int side = 0; side < 2; side++) begin
        logic [POS_W-1:0] neighbour [3];
        int bank;
        for (int other = 0; other < 3; other++) begin
          position[other] = 24'h800000 + POS_W'($urandom_range(0, 1 << 19));
          neighbour[other] = position[other] + POS_W'($urandom_range(0, 1 << 18));
        end
        position[axis] = side ? 24'hfc0000 : 24'h040000;
        neighbour[axis] = side ? 24'h080000 : 24'hf80000;
        check_face(position[axis], neighbour[axis]);
        bank = $urandom_range(0, TILES - 1);
        load_neighbour(bank, 17, neighbour[0], neighbour[1], neighbour[2], typical_charge());
        beat1 = '0;
        beat1[8 * bank +: 8] = 8'h91;
        send_record(atom_beat0(position[0], position[1], position[2], typical_charge()), beat1);
      end
    end

    // all slots valid and none valid
    for (int i = 0; i < 20; i++) begin
      send_random_atom(2 << 20, i % 2 ? 100 : 0);
    end
    drain();

    if (saturated_high == 0 || saturated_low == 0) begin
      fail("saturation was not reached in both directions");
    end
  endtask

  task automatic test_malformed();
    int atoms_before;
    ready_mode = READY_WAIT_VALID;
    for (int i = 0; i < 300; i++) begin
      logic [255:0] beat0;
      beat0 = atom_beat0(near(0, 2 << 20), near(1, 2 << 20), near(2, 2 << 20), typical_charge());
      case ($urandom % 6)
        0: begin
          // reserved kind
          beat0[B0_KIND_LSB +: 2] = KIND_RESERVED;
          send_record(beat0, random_slots(75), $urandom % 3, $urandom % 3);
        end
        1: begin
          // tlast with no beat 0 held, on a slot beat or on an atom's first beat
          send_beat($urandom % 2 ? random_slots(75) : beat0, 1'b1, $urandom % 3);
        end
        2: begin
          // the second beat 0 replaces the first
          send_beat(atom_beat0(near(0, 2 << 20), near(1, 2 << 20), near(2, 2 << 20), typical_charge()), 1'b0,
                    $urandom % 3);
          send_record(beat0, random_slots(75), $urandom % 3, $urandom % 3);
        end
        default: begin
          send_record(beat0, random_slots(75), $urandom % 3, $urandom % 3);
        end
      endcase
    end
    drain();
    if (discarded == 0) begin
      fail("no malformed record was discarded");
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test_name == "ring" || test_name == "workload") begin
      ring_ns = RING_NS;
    end
    for (int axis = 0; axis < 3; axis++) begin
      center[axis] = POS_W'($urandom);
    end
    if (test_name == "extremes") begin
      center = '{24'hf00000, 24'h080000, 24'hff0000};
    end

    fork
      lone_tile_run();
    join_none
    start_up();

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "phases": test_phases();
      "gaps": test_gaps();
      "loads": test_loads();
      "reset": test_reset();
      "ring": test_ring();
      // Sign-off takes at most twelve runs, so the run of core reset pulses ends with the ring's.
      "reset_pulse": begin
        test_reset_pulse();
        test_ring_reset_pulse();
      end
      "ring_reset_pulse": test_ring_reset_pulse();
      "extremes": test_extremes();
      "malformed": test_malformed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
