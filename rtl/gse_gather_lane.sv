// One gather lane: one grid point per cycle, four rounded potential products.
module gse_gather_lane
  import gse_pkg::*;
#(
  parameter int LANE = 0,
  localparam int TERM_W = PHI_W + COEF_W - 15
) (
  input  logic                         queue_clk,
  input  logic                         queue_load,
  input  logic                         product_clk,
  input  logic                         sum_clk,
  input  logic                         weight_clk,
  input  logic                         phi_clk,
  input  logic                         term_clk,
  input  logic                         phi_half,
  input  logic signed [COEF_W-1:0]     wxy,
  input  logic signed [COEF_W-1:0]     dxy,
  input  logic signed [COEF_W-1:0]     xdy,
  input  logic [4*COEF_W-1:0]          wz,
  input  logic [4*COEF_W-1:0]          dz,
  input  logic [63:0]                  grid_word,
  output logic [3:0][TERM_W-1:0]       term
);

  // Z WEIGHT QUEUE
  // Entry s holds the z weights of sub-step s, at z offset s * LANES + LANE. The queue loads
  // with the weight wave and then moves one entry per sub-step, so the products read entry 0.
  logic [CYCLES_PER_ATOM-1:0][2*COEF_W-1:0] queue;

  always_ff @(posedge queue_clk) begin
    for (int s = 0; s < CYCLES_PER_ATOM; s++) begin
      if (queue_load) begin
        queue[s] <= {dz[COEF_W*(s*LANES+LANE) +: COEF_W], wz[COEF_W*(s*LANES+LANE) +: COEF_W]};
      end else if (s < CYCLES_PER_ATOM - 1) begin
        queue[s] <= queue[s+1];
      end
    end
  end

  logic signed [COEF_W-1:0] wz_point;
  logic signed [COEF_W-1:0] dz_point;
  logic signed [PHI_W-1:0]  phi;

  assign wz_point = queue[0][COEF_W-1:0];
  assign dz_point = queue[0][2*COEF_W-1:COEF_W];
  assign phi = grid_word[PHI_W*phi_half +: PHI_W];

  // WEIGHT PRODUCTS
  logic signed [COEF_W-1:0] factor_a [4];
  logic signed [COEF_W-1:0] factor_b [4];
  logic signed [COEF_W-1:0] weight_next [4];
  logic signed [COEF_W-1:0] weight [4];

  assign factor_a[0] = wxy;
  assign factor_b[0] = wz_point;
  assign factor_a[1] = dxy;
  assign factor_b[1] = wz_point;
  assign factor_a[2] = xdy;
  assign factor_b[2] = wz_point;
  assign factor_a[3] = wxy;
  assign factor_b[3] = dz_point;

  for (genvar c = 0; c < 4; c++) begin : g_weight
    gse_tile_mul_rne #(
      .A_WIDTH   (COEF_W),
      .B_WIDTH   (COEF_W),
      .SPLIT     (6),
      .SHIFT     (15),
      .OUT_WIDTH (COEF_W),
      .STAGES    (3)
    ) u_mul (
      .stage_clk ({sum_clk, product_clk}),
      .a         (factor_a[c]),
      .b         (factor_b[c]),
      .addend    ('0),
      .result    (weight_next[c])
    );

    always_ff @(posedge weight_clk) begin
      weight[c] <= weight_next[c];
    end
  end

  // POTENTIAL PRODUCTS
  logic signed [TERM_W-1:0] term_next [4];

  for (genvar c = 0; c < 4; c++) begin : g_term
    gse_tile_mul_rne #(
      .A_WIDTH   (PHI_W),
      .B_WIDTH   (COEF_W),
      .SPLIT     (6),
      .SHIFT     (15),
      .OUT_WIDTH (TERM_W),
      .STAGES    (2)
    ) u_mul (
      .stage_clk (phi_clk),
      .a         (phi),
      .b         (weight[c]),
      .addend    ('0),
      .result    (term_next[c])
    );

    always_ff @(posedge term_clk) begin
      term[c] <= term_next[c];
    end
  end

endmodule
