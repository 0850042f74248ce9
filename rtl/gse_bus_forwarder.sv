// Registers the atom and weight waves once for the tile and its east neighbour.
module gse_bus_forwarder
  import gse_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic                  scan_en,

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
  output logic [4*COEF_W-1:0]   weight_out_dz
);

  // CLOCK GATES
  // Wave data loads only with a record and then holds, so the tile may read it for the
  // CYCLES_PER_ATOM cycles before the next record can arrive.
  logic valid_clk;
  logic atom_clk;
  logic weight_clk;

  gse_clock_gate u_valid_gate (
    .clk       (core_clk),
    .enable    (reset | !stall),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  gse_clock_gate u_atom_gate (
    .clk       (core_clk),
    .enable    (atom_in_valid & !stall),
    .scan_en   (scan_en),
    .gated_clk (atom_clk)
  );

  gse_clock_gate u_weight_gate (
    .clk       (core_clk),
    .enable    (weight_in_valid & !stall),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  // VALID BITS
  always_ff @(posedge valid_clk) begin
    if (reset) begin
      atom_out_valid <= 1'b0;
      weight_out_valid <= 1'b0;
    end else begin
      atom_out_valid <= atom_in_valid;
      weight_out_valid <= weight_in_valid;
    end
  end

  // ATOM WAVE
  always_ff @(posedge atom_clk) begin
    atom_out_kind <= atom_in_kind;
    atom_out_late <= atom_in_late;
    atom_out_pos <= atom_in_pos;
    atom_out_charge <= atom_in_charge;
    atom_out_slot <= atom_in_slot;
  end

  // WEIGHT WAVE
  always_ff @(posedge weight_clk) begin
    weight_out_wx <= weight_in_wx;
    weight_out_dx <= weight_in_dx;
    weight_out_wy <= weight_in_wy;
    weight_out_dy <= weight_in_dy;
    weight_out_wz <= weight_in_wz;
    weight_out_dz <= weight_in_dz;
  end

endmodule
