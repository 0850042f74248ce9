// Pipelined signed multiply with round to nearest even, an addend and a wrap.
module gse_tile_mul_rne #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int SPLIT = 0,                          // bits of b in each partial product, 0 for the whole
  parameter int SHIFT = 15,                         // rounding point, at least 2
  parameter int OUT_WIDTH = 18,                     // result wraps to this width
  parameter int STAGES = 2                          // register stages, the caller's last one included
) (
  input  logic [STAGES-2:0]           stage_clk,    // gated clocks of the inner stages, in order
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [B_WIDTH-1:0]   b,
  input  logic signed [OUT_WIDTH-1:0] addend,       // last stage, added after rounding
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int PARTS = SPLIT == 0 ? 1 : (B_WIDTH + SPLIT - 1) / SPLIT;
  localparam int PART_B = SPLIT == 0 ? B_WIDTH : SPLIT;
  localparam int PART_WIDTH = A_WIDTH + PART_B + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int KEEP_WIDTH = OUT_WIDTH + 1;        // quotient bits left by the wrap, over the round bit

  // PARTIAL PRODUCTS
  // b is cut into PARTS pieces of SPLIT bits from the bottom. Every piece but the top one is
  // unsigned, and the top one keeps the sign.
  logic signed [PARTS-1:0][PART_WIDTH-1:0] part;
  logic signed [PRODUCT_WIDTH-1:0]         product;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    localparam int LOW = p * PART_B;
    localparam int HIGH = p == PARTS - 1 ? B_WIDTH - 1 : LOW + PART_B - 1;

    logic signed [HIGH-LOW+1:0] piece;

    if (p == PARTS - 1) begin : g_top
      assign piece = (HIGH-LOW+2)'($signed(b[HIGH:LOW]));
    end else begin : g_lower
      assign piece = $signed({1'b0, b[HIGH:LOW]});
    end

    always_ff @(posedge stage_clk[0]) begin
      part[p] <= PART_WIDTH'(a * piece);
    end
  end

  always_comb begin
    product = '0;
    for (int p = 0; p < PARTS; p++) begin
      product = product + (PRODUCT_WIDTH'($signed(part[p])) <<< (p * PART_B));
    end
  end

  // ROUNDING INPUTS
  // A third stage registers only what the rounding reads: the quotient bits that survive the
  // wrap, the round bit under them and the OR of every bit below.
  logic [KEEP_WIDTH-1:0] kept;
  logic                  sticky;

  if (STAGES == 2) begin : g_direct
    assign kept = product[SHIFT-1 +: KEEP_WIDTH];
    assign sticky = |product[SHIFT-2:0];
  end else begin : g_registered
    always_ff @(posedge stage_clk[1]) begin
      kept <= product[SHIFT-1 +: KEEP_WIDTH];
      sticky <= |product[SHIFT-2:0];
    end
  end

  // ROUNDING
  logic increment;

  assign increment = kept[0] & (sticky | kept[1]);
  assign result = OUT_WIDTH'(kept[KEEP_WIDTH-1:1]) + addend + OUT_WIDTH'(increment);

endmodule
