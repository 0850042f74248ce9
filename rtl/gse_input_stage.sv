// West port framing, record register, slot pacing and launch into the pipeline.
module gse_input_stage
  import gse_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,          // west strip copy
  input  logic                          reset_sync,     // synchroniser output, for the port register
  input  logic                          stall,          // west strip copy
  input  logic                          scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                  west_tdata,     // bits outside the record layout are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          west_tvalid,
  input  logic                          west_tlast,
  output logic                          west_tready,

  output logic                          launch_ready,   // the record register launches unless frozen
  output logic [1:0]                    record_kind,
  output logic [3*POS_W-1:0]            record_pos,

  output logic                          launch_valid,   // high for one cycle per record
  output logic [1:0]                    launch_kind,
  output logic                          launch_late,
  output logic [3*POS_W-1:0]            launch_pos,     // position, or the load word in 63:0
  output logic [CHARGE_W-1:0]           launch_charge,
  output logic [ROWS-1:0][ROW_SLOT_W-1:0] launch_slot   // row slots, or address and row mask of a load
);

  localparam int BEAT0_W = B0_CHARGE_LSB + CHARGE_W;    // kind, x, y, z and charge
  localparam int BEAT1_W = 128;
  localparam int GAP_W = $clog2(CYCLES_PER_ATOM + 1);

  // PORT HANDSHAKE
  logic ready;
  logic accept;
  logic accept_last;

  assign west_tready = ready;
  assign accept = west_tvalid & ready;
  assign accept_last = accept & west_tlast;

  // HELD BEAT 0
  logic               beat0_held;
  logic [BEAT0_W-1:0] beat0;
  logic               beat0_clk;

  gse_clock_gate u_beat0_gate (
    .clk       (clk),
    .enable    (accept & ~west_tlast),
    .scan_en   (scan_en),
    .gated_clk (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= west_tdata[BEAT0_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat0_held <= 1'b0;
    end else if (accept) begin
      beat0_held <= ~west_tlast;
    end
  end

  // RECORD REGISTER
  logic                    complete;
  logic                    launch;
  logic                    record_valid;
  logic                    record_valid_next;
  logic                    record_waited;        // passed an unfrozen cycle without launching
  logic [CHARGE_W-1:0]     record_charge;
  logic [BEAT1_W-1:0]      record_beat1;
  logic                    record_clk;

  // Kind 3 and a last beat without a held beat 0 are accepted and dropped here.
  assign complete = accept_last & beat0_held & (beat0[B0_KIND_LSB +: 2] != KIND_RESERVED);
  assign record_valid_next = complete | (record_valid & ~launch);

  // The record register takes a beat in the first frozen cycle, so its gate has no stall term.
  gse_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind <= beat0[B0_KIND_LSB +: 2];
    record_pos <= {beat0[B0_Z_LSB +: POS_W], beat0[B0_Y_LSB +: POS_W], beat0[B0_X_LSB +: POS_W]};
    record_charge <= beat0[B0_CHARGE_LSB +: CHARGE_W];
    record_beat1 <= west_tdata[BEAT1_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      record_waited <= 1'b0;
    end else if (record_valid & ~stall) begin
      record_waited <= 1'b1;
    end
  end

  // SLOT PACING
  logic [GAP_W-1:0] gap;       // unfrozen cycles since the last launch, saturating
  logic             gap_open;

  assign gap_open = (gap == GAP_W'(CYCLES_PER_ATOM));
  assign launch_ready = record_valid & gap_open;
  assign launch = launch_ready & ~stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap <= GAP_W'(CYCLES_PER_ATOM);
    end else if (~stall) begin
      if (launch) begin
        gap <= GAP_W'(1);
      end else if (~gap_open) begin
        gap <= gap + GAP_W'(1);
      end
    end
  end

  // WEST READY
  logic ready_next;

  // At one lane the port also stays low while a record waits and in the cycle after a launch.
  // Without that, a record taken soon after a freeze could need two cycles of delay.
  if (LANES == 1) begin : g_one_lane
    logic last_seen;           // a last beat was accepted in the previous cycle

    always_ff @(posedge clk) begin
      last_seen <= accept_last;
    end

    assign ready_next = ~reset_sync & ~stall & ~accept_last & ~last_seen & ~record_valid_next & ~launch;
  end else begin : g_two_lanes
    assign ready_next = ~reset_sync & ~stall;
  end

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

  // LAUNCH REGISTER
  logic                   is_atom;
  logic [3*POS_W-1:0]     pos_next;
  logic [ROWS-1:0][ROW_SLOT_W-1:0] slot_next;
  logic                   launch_clk;

  assign is_atom = (record_kind == KIND_ATOM);
  assign pos_next = is_atom ? record_pos : {{(3*POS_W-64){1'b0}}, record_beat1[B1_LOAD_DATA_LSB +: 64]};

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (is_atom) begin
        slot_next[row] = record_beat1[row*ROW_SLOT_W +: ROW_SLOT_W];
      end else begin
        slot_next[row] = {{(ROW_SLOT_W-12){1'b0}},
                          record_beat1[B1_LOAD_MASK_LSB + COLUMNS*row +: COLUMNS],
                          record_beat1[B1_LOAD_ADDR_LSB +: 8]};
      end
    end
  end

  gse_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (launch_ready & ~stall),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_kind <= record_kind;
    launch_late <= record_waited;
    launch_pos <= pos_next;
    launch_charge <= record_charge;
    launch_slot <= slot_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
    end else if (~stall) begin
      launch_valid <= launch;
    end
  end

endmodule
