// Stage valid bits of the tile and the clock gates of its pipeline groups.
module gse_tile_control
  import gse_pkg::*;
#(
  localparam int READ_GAP = 2 / LANES,                  // cycles between the two reads of a bank
  localparam int GRID_SLOT = WAVE_GAP + 4,              // first grid bank access of an atom
  localparam int SPAN_FIRST = WAVE_GAP + 2,             // z weight queue of the gather lanes
  localparam int ACC_STAGE = SUM_GAP - CYCLES_PER_ATOM, // first accumulation of the gather
  localparam int CLOCKED_LAST = 16 + READ_GAP,          // last stage of the pair correction
  localparam int LOAD_COUNT = (GRID_SLOT - CYCLES_PER_ATOM - 1) / CYCLES_PER_ATOM + 1
) (
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic                       stall,
  input  logic                       scan_en,
  input  logic                       atom_first,        // atom record in the wave register
  input  logic                       grid_load_first,   // grid load for this tile in the wave register

  output logic                       reset,
  output logic [SUM_GAP:1]           atom_stage,
  output logic [GRID_SLOT:1]         grid_load_stage,
  output logic [SUM_GAP:1]           atom_clk,
  output logic [ACC_STAGE:SPAN_FIRST] span_clk,
  output logic                       grid_word_clk,
  output logic [LOAD_COUNT-1:0]      load_clk
);

  // RESET REGISTER
  always_ff @(posedge core_clk) begin
    reset <= core_rst;
  end

  // VALID BITS
  logic control_clk;

  gse_clock_gate u_control_gate (
    .clk       (core_clk),
    .enable    (reset | !stall),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  assign atom_stage[1] = atom_first;
  assign grid_load_stage[1] = grid_load_first;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      atom_stage[SUM_GAP:2] <= '0;
      grid_load_stage[GRID_SLOT:2] <= '0;
    end else begin
      atom_stage[SUM_GAP:2] <= atom_stage[SUM_GAP-1:1];
      grid_load_stage[GRID_SLOT:2] <= grid_load_stage[GRID_SLOT-1:1];
    end
  end

  // ATOM STAGE CLOCKS
  // Offsets between the correction's last stage and the row sum have no register group.
  for (genvar k = 1; k <= SUM_GAP; k++) begin : g_atom
    if (k <= CLOCKED_LAST || k == SUM_GAP) begin : g_gate
      gse_clock_gate u_gate (
        .clk       (core_clk),
        .enable    (atom_stage[k] & !stall),
        .scan_en   (scan_en),
        .gated_clk (atom_clk[k])
      );
    end else begin : g_none
      assign atom_clk[k] = 1'b0;
    end
  end

  // GATHER SPAN CLOCKS
  // A gather stage serves an atom for CYCLES_PER_ATOM cycles, one sub-step each.
  for (genvar k = SPAN_FIRST; k <= ACC_STAGE; k++) begin : g_span
    gse_clock_gate u_gate (
      .clk       (core_clk),
      .enable    ((|atom_stage[k +: CYCLES_PER_ATOM]) & !stall),
      .scan_en   (scan_en),
      .gated_clk (span_clk[k])
    );
  end

  // GRID WORD CLOCK
  gse_clock_gate u_grid_word_gate (
    .clk       (core_clk),
    .enable    ((atom_stage[GRID_SLOT+1] | atom_stage[GRID_SLOT+1+READ_GAP]) & !stall),
    .scan_en   (scan_en),
    .gated_clk (grid_word_clk)
  );

  // GRID LOAD CHAIN CLOCKS
  for (genvar i = 0; i < LOAD_COUNT; i++) begin : g_load
    gse_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (grid_load_stage[(i+1)*CYCLES_PER_ATOM] & !stall),
      .scan_en   (scan_en),
      .gated_clk (load_clk[i])
    );
  end

endmodule
