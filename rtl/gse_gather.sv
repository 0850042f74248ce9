// Weight products shared by the gather lanes, and the lanes themselves.
module gse_gather
  import gse_pkg::*;
#(
  localparam int WEIGHT_STAGE = WAVE_GAP + 1,      // weight wave in its register
  localparam int PRODUCT_STAGE = WAVE_GAP + 3,     // first cycle of the weight triple products
  localparam int PHI_STAGE = WAVE_GAP + 6,         // first cycle of the potential products
  localparam int TERM_W = PHI_W + COEF_W - 15
) (
  input  logic [SUM_GAP:1]                       atom_stage,
  input  logic [SUM_GAP:1]                       atom_clk,
  input  logic [PHI_STAGE+1:WEIGHT_STAGE+1]      span_clk,

  input  logic [1:0]                             kx,
  input  logic [4*COEF_W-1:0]                    weight_wx,
  input  logic [4*COEF_W-1:0]                    weight_dx,
  input  logic [COEF_W-1:0]                      weight_wy,
  input  logic [COEF_W-1:0]                      weight_dy,
  input  logic [4*COEF_W-1:0]                    weight_wz,
  input  logic [4*COEF_W-1:0]                    weight_dz,
  input  logic [63:0]                            grid_word,

  output logic [LANES-1:0][3:0][TERM_W-1:0]      term   // rounded potential products
);

  // X WEIGHT OF THIS TILE
  logic signed [COEF_W-1:0] wx;
  logic signed [COEF_W-1:0] dx;

  assign wx = weight_wx[COEF_W*kx +: COEF_W];
  assign dx = weight_dx[COEF_W*kx +: COEF_W];

  // XY PRODUCTS
  logic signed [COEF_W-1:0] wxy_next;
  logic signed [COEF_W-1:0] dxy_next;
  logic signed [COEF_W-1:0] xdy_next;

  gse_tile_mul_rne #(
    .A_WIDTH   (COEF_W),
    .B_WIDTH   (COEF_W),
    .SPLIT     (3),
    .SHIFT     (15),
    .OUT_WIDTH (COEF_W),
    .STAGES    (2)
  ) u_wxy (
    .stage_clk (atom_clk[WEIGHT_STAGE]),
    .a         (wx),
    .b         (weight_wy),
    .addend    ('0),
    .result    (wxy_next)
  );

  gse_tile_mul_rne #(
    .A_WIDTH   (COEF_W),
    .B_WIDTH   (COEF_W),
    .SPLIT     (3),
    .SHIFT     (15),
    .OUT_WIDTH (COEF_W),
    .STAGES    (2)
  ) u_dxy (
    .stage_clk (atom_clk[WEIGHT_STAGE]),
    .a         (dx),
    .b         (weight_wy),
    .addend    ('0),
    .result    (dxy_next)
  );

  gse_tile_mul_rne #(
    .A_WIDTH   (COEF_W),
    .B_WIDTH   (COEF_W),
    .SPLIT     (3),
    .SHIFT     (15),
    .OUT_WIDTH (COEF_W),
    .STAGES    (2)
  ) u_xdy (
    .stage_clk (atom_clk[WEIGHT_STAGE]),
    .a         (wx),
    .b         (weight_dy),
    .addend    ('0),
    .result    (xdy_next)
  );

  // XY WEIGHT REGISTERS
  // The lanes read these for CYCLES_PER_ATOM cycles, after the weight wave has moved on.
  logic [COEF_W-1:0] wxy;
  logic [COEF_W-1:0] dxy;
  logic [COEF_W-1:0] xdy;

  always_ff @(posedge atom_clk[WEIGHT_STAGE+1]) begin
    wxy <= wxy_next;
    dxy <= dxy_next;
    xdy <= xdy_next;
  end

  // HALF OF THE GRID WORD
  logic [LANES-1:0] phi_half;

  // With two lanes each lane keeps its half of the grid word, and one lane alternates.
  if (LANES == 1) begin : g_one_lane
    assign phi_half[0] = atom_stage[PHI_STAGE+1] | atom_stage[PHI_STAGE+3];
  end else begin : g_two_lanes
    assign phi_half = 2'b10;
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gse_gather_lane #(
      .LANE (lane)
    ) u_lane (
      .queue_clk    (span_clk[WEIGHT_STAGE+1]),
      .queue_load   (atom_stage[WEIGHT_STAGE+1]),
      .product_clk  (span_clk[PRODUCT_STAGE]),
      .sum_clk      (span_clk[PRODUCT_STAGE+1]),
      .weight_clk   (span_clk[PRODUCT_STAGE+2]),
      .phi_clk      (span_clk[PHI_STAGE]),
      .term_clk     (span_clk[PHI_STAGE+1]),
      .phi_half     (phi_half[lane]),
      .wxy          (wxy),
      .dxy          (dxy),
      .xdy          (xdy),
      .wz           (weight_wz),
      .dz           (weight_dz),
      .grid_word    (grid_word),
      .term         (term[lane])
    );
  end

endmodule
