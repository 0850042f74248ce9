// Hardened tile: gathers its share of the stencil, corrects one pair and adds to the row sum.
module gse_tile
  import gse_pkg::*;
(
  // WEST
  input  logic                  atom_in_valid,
  input  logic [1:0]            atom_in_kind,
  input  logic                  atom_in_late,
  input  logic [3*POS_W-1:0]    atom_in_pos,
  input  logic [CHARGE_W-1:0]   atom_in_charge,
  input  logic [ROW_SLOT_W-1:0] atom_in_slot,
  input  logic                  weight_in_valid,
  input  logic [4*COEF_W-1:0]   weight_in_wx,
  input  logic [4*COEF_W-1:0]   weight_in_dx,
  input  logic [COEF_W-1:0]     weight_in_wy,
  input  logic [COEF_W-1:0]     weight_in_dy,
  input  logic [4*COEF_W-1:0]   weight_in_wz,
  input  logic [4*COEF_W-1:0]   weight_in_dz,
  input  logic [SUM_W-1:0]      sum_in_pot,
  input  logic [SUM_W-1:0]      sum_in_fx,
  input  logic [SUM_W-1:0]      sum_in_fy,
  input  logic [SUM_W-1:0]      sum_in_fz,
  input  logic                  ring_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */

  // EAST
  output logic                  atom_out_valid,
  output logic [1:0]            atom_out_kind,
  output logic                  atom_out_late,
  output logic [3*POS_W-1:0]    atom_out_pos,
  output logic [CHARGE_W-1:0]   atom_out_charge,
  output logic [ROW_SLOT_W-1:0] atom_out_slot,
  output logic                  weight_out_valid,
  output logic [4*COEF_W-1:0]   weight_out_wx,
  output logic [4*COEF_W-1:0]   weight_out_dx,
  output logic [COEF_W-1:0]     weight_out_wy,
  output logic [COEF_W-1:0]     weight_out_dy,
  output logic [4*COEF_W-1:0]   weight_out_wz,
  output logic [4*COEF_W-1:0]   weight_out_dz,
  output logic [SUM_W-1:0]      sum_out_pot,
  output logic [SUM_W-1:0]      sum_out_fx,
  output logic [SUM_W-1:0]      sum_out_fy,
  output logic [SUM_W-1:0]      sum_out_fz,
  output logic                  ring_out,
  output logic [TILE_CHAINS-1:0] scan_out,

  // NORTH
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst,
  input  logic                  ring_rst,
  input  logic                  stall,
  input  logic                  ring_shift,
  input  logic                  ring_commit,
  input  logic                  scan_en,
  input  logic [1:0]            tile_x,
  input  logic [1:0]            tile_y
);

  localparam int GRID_SLOT = WAVE_GAP + 4;
  localparam int SPAN_FIRST = WAVE_GAP + 2;
  localparam int ACC_STAGE = SUM_GAP - CYCLES_PER_ATOM;
  localparam int LOAD_COUNT = (GRID_SLOT - CYCLES_PER_ATOM - 1) / CYCLES_PER_ATOM + 1;
  localparam int TERM_W = PHI_W + COEF_W - 15;
  localparam int CORR_W = 38;

  // SCAN
  // Chains are stitched after synthesis, which then connects scan_in.
  assign scan_out = '0;

  // BUS FORWARDER
  logic reset;

  gse_bus_forwarder u_bus_forwarder (
    .core_clk         (core_clk),
    .reset            (reset),
    .stall            (stall),
    .scan_en          (scan_en),
    .atom_in_valid    (atom_in_valid),
    .atom_in_kind     (atom_in_kind),
    .atom_in_late     (atom_in_late),
    .atom_in_pos      (atom_in_pos),
    .atom_in_charge   (atom_in_charge),
    .atom_in_slot     (atom_in_slot),
    .weight_in_valid  (weight_in_valid),
    .weight_in_wx     (weight_in_wx),
    .weight_in_dx     (weight_in_dx),
    .weight_in_wy     (weight_in_wy),
    .weight_in_dy     (weight_in_dy),
    .weight_in_wz     (weight_in_wz),
    .weight_in_dz     (weight_in_dz),
    .atom_out_valid   (atom_out_valid),
    .atom_out_kind    (atom_out_kind),
    .atom_out_late    (atom_out_late),
    .atom_out_pos     (atom_out_pos),
    .atom_out_charge  (atom_out_charge),
    .atom_out_slot    (atom_out_slot),
    .weight_out_valid (weight_out_valid),
    .weight_out_wx    (weight_out_wx),
    .weight_out_dx    (weight_out_dx),
    .weight_out_wy    (weight_out_wy),
    .weight_out_dy    (weight_out_dy),
    .weight_out_wz    (weight_out_wz),
    .weight_out_dz    (weight_out_dz)
  );

  // RECORD DECODE
  logic [7:0] pair_slot;
  logic       mask_hit;
  logic       atom_first;
  logic       grid_load_first;
  logic       atom_load_first;

  assign pair_slot = atom_out_slot[B1_SLOT_W*tile_x +: B1_SLOT_W];
  assign mask_hit = atom_out_slot[B1_LOAD_MASK_LSB + int'(tile_x)];
  assign atom_first = atom_out_valid & (atom_out_kind == KIND_ATOM);
  assign grid_load_first = atom_out_valid & (atom_out_kind == KIND_GRID_LOAD) & mask_hit;
  assign atom_load_first = atom_out_valid & (atom_out_kind == KIND_ATOM_LOAD) & mask_hit;

  // PIPELINE CONTROL
  logic [SUM_GAP:1]           atom_stage;
  logic [GRID_SLOT:1]         grid_load_stage;
  logic [SUM_GAP:1]           atom_clk;
  logic [ACC_STAGE:SPAN_FIRST] span_clk;
  logic                       grid_word_clk;
  logic [LOAD_COUNT-1:0]      load_clk;

  gse_tile_control u_control (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .stall           (stall),
    .scan_en         (scan_en),
    .atom_first      (atom_first),
    .grid_load_first (grid_load_first),
    .reset           (reset),
    .atom_stage      (atom_stage),
    .grid_load_stage (grid_load_stage),
    .atom_clk        (atom_clk),
    .span_clk        (span_clk),
    .grid_word_clk   (grid_word_clk),
    .load_clk        (load_clk)
  );

  // BANK CONTROL
  logic [1:0]  kx;
  logic [2*POS_W-1:0] atom_word;
  logic [63:0]        grid_word;

  gse_bank_control u_bank_control (
    .core_clk          (core_clk),
    .reset             (reset),
    .stall             (stall),
    .scan_en           (scan_en),
    .tile_x            (tile_x),
    .tile_y            (tile_y),
    .wave_cell         ({atom_out_pos[3*POS_W-1 -: 4], atom_out_pos[2*POS_W-1 -: 4], atom_out_pos[POS_W-1 -: 4]}),
    .wave_word         (atom_out_pos[63:0]),
    .wave_load_address (atom_out_slot[7:0]),
    .pair_slot         (pair_slot),
    .atom_load_first   (atom_load_first),
    .atom_stage        (atom_stage),
    .grid_load_stage   (grid_load_stage),
    .atom_clk          (atom_clk),
    .load_clk          (load_clk),
    .grid_word_clk     (grid_word_clk),
    .kx                (kx),
    .atom_word         (atom_word),
    .grid_word         (grid_word)
  );

  // GATHER
  logic [LANES-1:0][3:0][TERM_W-1:0] term;

  gse_gather u_gather (
    .atom_stage (atom_stage),
    .atom_clk   (atom_clk),
    .span_clk   (span_clk[ACC_STAGE-1:SPAN_FIRST]),
    .kx         (kx),
    .weight_wx  (weight_out_wx),
    .weight_dx  (weight_out_dx),
    .weight_wy  (weight_out_wy),
    .weight_dy  (weight_out_dy),
    .weight_wz  (weight_out_wz),
    .weight_dz  (weight_out_dz),
    .grid_word  (grid_word),
    .term       (term)
  );

  // PAIR CORRECTION
  logic [TILE_RING_W-1:0]   kernel;
  logic [2:0][CORR_W-1:0]   correction;

  gse_correction_lane u_correction (
    .atom_clk   (atom_clk),
    .wave_pos   (atom_out_pos),
    .pair_valid (pair_slot[7]),
    .atom_word  (atom_word),
    .kernel     (kernel),
    .correction (correction)
  );

  // ROW SUM
  logic [3:0][SUM_W-1:0] sum_out;

  gse_row_sum u_row_sum (
    .acc_clk    (span_clk[ACC_STAGE]),
    .sum_clk    (atom_clk[SUM_GAP]),
    .atom_stage (atom_stage),
    .term       (term),
    .correction (correction),
    .sum_in     ({sum_in_fz, sum_in_fy, sum_in_fx, sum_in_pot}),
    .sum_out    (sum_out)
  );

  assign sum_out_pot = sum_out[0];
  assign sum_out_fx = sum_out[1];
  assign sum_out_fy = sum_out[2];
  assign sum_out_fz = sum_out[3];

  // RING SEGMENT
  gse_ring_segment u_ring_segment (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_shift  (ring_shift),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .core_clk    (core_clk),
    .ring_commit (ring_commit),
    .scan_en     (scan_en),
    .kernel      (kernel)
  );

endmodule
