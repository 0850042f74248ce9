// Pair correction: one neighbour per atom, kernel in r squared, force times charge.
module gse_correction_lane
  import gse_pkg::*;
#(
  localparam int READ_GAP = 2 / LANES,
  localparam int XY_STAGE = 2,                     // first atom bank word arrives
  localparam int Z_STAGE = XY_STAGE + READ_GAP,    // second atom bank word arrives
  localparam int SQUARE_STAGE = Z_STAGE + 1,
  localparam int RANGE_STAGE = Z_STAGE + 4,
  localparam int HORNER_STAGE = RANGE_STAGE + 1,
  localparam int KERNEL_STAGE = RANGE_STAGE + 6,
  localparam int FORCE_STAGE = KERNEL_STAGE + 1,
  localparam int CHARGE_STAGE = FORCE_STAGE + 2,
  localparam int CARRY_FIRST = XY_STAGE + CYCLES_PER_ATOM,
  localparam int CARRY_COUNT = (CHARGE_STAGE - CARRY_FIRST - 1) / CYCLES_PER_ATOM + 1,
  localparam int D_TAP = (FORCE_STAGE - CARRY_FIRST - 1) / CYCLES_PER_ATOM,
  localparam int D_W = 22,                         // displacement inside the cut-off
  localparam int SQUARE_W = 23,
  localparam int R2_W = 24,
  localparam int SCALED_W = COEF_W + D_W - 15,
  localparam int CORR_W = SCALED_W + CHARGE_W
) (
  input  logic [SUM_GAP:1]            atom_clk,
  input  logic [3*POS_W-1:0]          wave_pos,
  input  logic                        pair_valid,
  input  logic [2*POS_W-1:0]          atom_word,       // x and y, or z and charge
  input  logic [TILE_RING_W-1:0]      kernel,
  output logic [2:0][CORR_W-1:0]      correction
);

  // PAIR REGISTER
  logic              pair_active;
  logic [POS_W-1:0]  pair_z;

  always_ff @(posedge atom_clk[1]) begin
    pair_active <= pair_valid;
    pair_z <= wave_pos[3*POS_W-1 -: POS_W];
  end

  // DISPLACEMENT
  // Inside the cut-off a displacement fits in D_W bits, so anything wider is marked far.
  function automatic logic [D_W:0] displacement(input logic [POS_W-1:0] p,
                                                input logic [POS_W-1:0] n);
    logic [POS_W-1:0] difference;
    difference = p - n;
    return {difference[POS_W-1:D_W-1] != '0 && difference[POS_W-1:D_W-1] != '1,
            difference[D_W-1:0]};
  endfunction

  logic [D_W:0] x_next;
  logic [D_W:0] y_next;
  logic [D_W:0] z_next;

  assign x_next = pair_active ? displacement(wave_pos[POS_W-1:0], atom_word[POS_W-1:0]) : '0;
  assign y_next = pair_active ? displacement(wave_pos[2*POS_W-1 -: POS_W], atom_word[2*POS_W-1 -: POS_W]) : '0;
  assign z_next = pair_active ? displacement(pair_z, atom_word[POS_W-1:0]) : '0;

  logic                 far_xy;
  logic [1:0][D_W-1:0]  d_xy;

  always_ff @(posedge atom_clk[XY_STAGE]) begin
    far_xy <= x_next[D_W] | y_next[D_W];
    d_xy[0] <= x_next[D_W-1:0];
    d_xy[1] <= y_next[D_W-1:0];
  end

  logic                 far_z;
  logic                 pair_z_active;
  logic [D_W-1:0]       d_z;
  logic [CHARGE_W-1:0]  charge;

  always_ff @(posedge atom_clk[Z_STAGE]) begin
    far_z <= z_next[D_W];
    pair_z_active <= pair_active;
    d_z <= z_next[D_W-1:0];
    charge <= pair_active ? atom_word[POS_W +: CHARGE_W] : '0;
  end

  // DISPLACEMENT AND CHARGE CHAIN
  logic [CARRY_COUNT-1:0]                      carry_clk;
  logic [CARRY_COUNT-1:0][3*D_W+CHARGE_W-1:0]  carry_stage;

  for (genvar i = 0; i < CARRY_COUNT; i++) begin : g_carry_clk
    assign carry_clk[i] = atom_clk[CARRY_FIRST + i*CYCLES_PER_ATOM];
  end

  gse_tile_chain #(
    .WIDTH (3*D_W + CHARGE_W),
    .COUNT (CARRY_COUNT)
  ) u_carry_chain (
    .stage_clk (carry_clk),
    .source    ({charge, d_z, d_xy[1], d_xy[0]}),
    .stage     (carry_stage)
  );

  // SQUARES
  logic [2:0][D_W-1:0]          displacement_now;
  logic signed [SQUARE_W:0]     square_next [3];
  logic [2:0][SQUARE_W-1:0]     square;
  logic [2:0]                   far;
  logic [2:0]                   active;

  assign displacement_now = {d_z, d_xy[1], d_xy[0]};

  for (genvar axis = 0; axis < 3; axis++) begin : g_square
    gse_tile_mul_rne #(
      .A_WIDTH   (D_W),
      .B_WIDTH   (D_W),
      .SPLIT     (8),
      .SHIFT     (20),
      .OUT_WIDTH (SQUARE_W + 1),
      .STAGES    (3)
    ) u_mul (
      .stage_clk (atom_clk[SQUARE_STAGE+1:SQUARE_STAGE]),
      .a         (displacement_now[axis]),
      .b         (displacement_now[axis]),
      .addend    ('0),
      .result    (square_next[axis])
    );
  end

  always_ff @(posedge atom_clk[SQUARE_STAGE]) begin
    far[0] <= far_xy | far_z;
    active[0] <= pair_z_active;
  end

  always_ff @(posedge atom_clk[SQUARE_STAGE+1]) begin
    far[1] <= far[0];
    active[1] <= active[0];
  end

  always_ff @(posedge atom_clk[SQUARE_STAGE+2]) begin
    for (int axis = 0; axis < 3; axis++) begin
      square[axis] <= square_next[axis][SQUARE_W-1:0];
    end
    far[2] <= far[1];
    active[2] <= active[1];
  end

  // R SQUARED, CUT-OFF AND SEGMENT
  function automatic logic [COEF_W-1:0] coefficient(input logic [TILE_RING_W-1:0] table_bits,
                                                    input logic [2:0] seg,
                                                    input int term);
    return table_bits[COEF_W*(KERNEL_TERMS*seg + term) +: COEF_W];
  endfunction

  // The kernel argument drops the lowest bit of r squared.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [R2_W-1:0] r2;
  /* verilator lint_on UNUSEDSIGNAL */

  assign r2 = R2_W'(square[0]) + R2_W'(square[1]) + R2_W'(square[2]);

  logic [5:0]              kernel_active;
  logic [5:0][2:0]         segment;
  logic [4:0][COEF_W-1:0]  argument;
  logic [COEF_W-1:0]       horner_start;

  always_ff @(posedge atom_clk[RANGE_STAGE]) begin
    kernel_active[0] <= active[2] & !far[2] & (r2[R2_W-1:22] == '0);
    segment[0] <= r2[21:19];
    argument[0] <= {~r2[18], r2[17:1]};
    horner_start <= coefficient(kernel, r2[21:19], KERNEL_TERMS - 1);
  end

  for (genvar i = 1; i < 6; i++) begin : g_kernel_pipe
    always_ff @(posedge atom_clk[RANGE_STAGE+i]) begin
      kernel_active[i] <= kernel_active[i-1];
      segment[i] <= segment[i-1];
    end
  end

  for (genvar i = 1; i < 5; i++) begin : g_argument_pipe
    always_ff @(posedge atom_clk[RANGE_STAGE+i]) begin
      argument[i] <= argument[i-1];
    end
  end

  // HORNER STEPS

  logic signed [COEF_W-1:0] horner_in [3];
  logic signed [COEF_W-1:0] horner_out [3];
  logic signed [COEF_W-1:0] horner_first;
  logic signed [COEF_W-1:0] horner_second;
  logic signed [COEF_W-1:0] kernel_value;

  assign horner_in[0] = horner_start;
  assign horner_in[1] = horner_first;
  assign horner_in[2] = horner_second;

  for (genvar j = 0; j < 3; j++) begin : g_horner
    gse_tile_mul_rne #(
      .A_WIDTH   (COEF_W),
      .B_WIDTH   (COEF_W),
      .SPLIT     (6),
      .SHIFT     (18),
      .OUT_WIDTH (COEF_W),
      .STAGES    (2)
    ) u_mul (
      .stage_clk (atom_clk[HORNER_STAGE+2*j]),
      .a         (horner_in[j]),
      .b         (argument[2*j]),
      .addend    (coefficient(kernel, segment[2*j+1], 2 - j)),
      .result    (horner_out[j])
    );
  end

  always_ff @(posedge atom_clk[HORNER_STAGE+1]) begin
    horner_first <= horner_out[0];
  end

  always_ff @(posedge atom_clk[HORNER_STAGE+3]) begin
    horner_second <= horner_out[1];
  end

  // Out-of-range and empty pairs leave the kernel at zero, so their force is zero.
  always_ff @(posedge atom_clk[KERNEL_STAGE]) begin
    kernel_value <= kernel_active[5] ? horner_out[2] : '0;
  end

  // KERNEL TIMES DISPLACEMENT
  logic signed [D_W-1:0]      force_d [3];
  logic signed [SCALED_W-1:0] scaled_next [3];
  logic signed [SCALED_W-1:0] scaled [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_force
    assign force_d[axis] = carry_stage[D_TAP][D_W*axis +: D_W];

    gse_tile_mul_rne #(
      .A_WIDTH   (COEF_W),
      .B_WIDTH   (D_W),
      .SPLIT     (8),
      .SHIFT     (15),
      .OUT_WIDTH (SCALED_W),
      .STAGES    (2)
    ) u_mul (
      .stage_clk (atom_clk[FORCE_STAGE]),
      .a         (kernel_value),
      .b         (force_d[axis]),
      .addend    ('0),
      .result    (scaled_next[axis])
    );

    always_ff @(posedge atom_clk[FORCE_STAGE+1]) begin
      scaled[axis] <= scaled_next[axis];
    end
  end

  // NEIGHBOUR CHARGE
  // The exact product is split over two cycles at the seventh bit of the charge.
  logic signed [CHARGE_W-1:0]          neighbour_charge;
  logic signed [SCALED_W+7:0]          charge_low [3];
  logic signed [SCALED_W+CHARGE_W-8:0] charge_high [3];

  assign neighbour_charge = carry_stage[CARRY_COUNT-1][3*D_W +: CHARGE_W];

  always_ff @(posedge atom_clk[CHARGE_STAGE]) begin
    for (int axis = 0; axis < 3; axis++) begin
      charge_low[axis] <= scaled[axis] * $signed({1'b0, neighbour_charge[6:0]});
      charge_high[axis] <= scaled[axis] * $signed(neighbour_charge[CHARGE_W-1:7]);
    end
  end

  always_ff @(posedge atom_clk[CHARGE_STAGE+1]) begin
    for (int axis = 0; axis < 3; axis++) begin
      correction[axis] <= CORR_W'(charge_low[axis]) + (CORR_W'(charge_high[axis]) <<< 7);
    end
  end

endmodule
