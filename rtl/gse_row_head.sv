// Row head: the register stage that drives the atom and weight waves into the west end of one tile row.
module gse_row_head
  import gse_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           stall,
  input  logic                           scan_en,

  input  logic                           launch_valid,
  input  logic [1:0]                     launch_kind,
  input  logic                           launch_late,
  input  logic [3*POS_W-1:0]             launch_pos,
  input  logic [CHARGE_W-1:0]            launch_charge,
  input  logic [ROW_SLOT_W-1:0]          launch_slot,

  input  logic                           weight_valid,
  input  logic [1:0]                     stencil_base_y,
  input  logic [2:0][3:0][COEF_W-1:0]    weight_value,
  input  logic [2:0][3:0][COEF_W-1:0]    derivative_value,

  output logic                           atom_valid,
  output logic [1:0]                     atom_kind,
  output logic                           atom_late,
  output logic [3*POS_W-1:0]             atom_pos,
  output logic [CHARGE_W-1:0]            atom_charge,
  output logic [ROW_SLOT_W-1:0]          atom_slot,

  output logic                           wave_weight_valid,
  output logic [4*COEF_W-1:0]            weight_wx,
  output logic [4*COEF_W-1:0]            weight_dx,
  output logic [COEF_W-1:0]              weight_wy,
  output logic [COEF_W-1:0]              weight_dy,
  output logic [4*COEF_W-1:0]            weight_wz,
  output logic [4*COEF_W-1:0]            weight_dz
);

  localparam int AXIS_X = 0;
  localparam int AXIS_Y = 1;
  localparam int AXIS_Z = 2;

  // ATOM WAVE
  logic atom_clk;

  gse_clock_gate u_atom_gate (
    .clk       (clk),
    .enable    (launch_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (atom_clk)
  );

  always_ff @(posedge atom_clk) begin
    atom_kind <= launch_kind;
    atom_late <= launch_late;
    atom_pos <= launch_pos;
    atom_charge <= launch_charge;
    atom_slot <= launch_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      atom_valid <= 1'b0;
    end else if (~stall) begin
      atom_valid <= launch_valid;
    end
  end

  // WEIGHT WAVE
  logic [1:0] offset_y;
  logic       weight_clk;

  // The row's tiles all share y mod 4 = ROW, so they need one y offset: ky = (ROW - i0y) mod 4.
  assign offset_y = 2'(ROW) - stencil_base_y;

  gse_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_wx <= weight_value[AXIS_X];
    weight_dx <= derivative_value[AXIS_X];
    weight_wy <= weight_value[AXIS_Y][offset_y];
    weight_dy <= derivative_value[AXIS_Y][offset_y];
    weight_wz <= weight_value[AXIS_Z];
    weight_dz <= derivative_value[AXIS_Z];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wave_weight_valid <= 1'b0;
    end else if (~stall) begin
      wave_weight_valid <= weight_valid;
    end
  end

endmodule
