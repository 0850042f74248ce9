// Two-stage signed multiply with round to nearest even, an addend and a wrap.
module gse_tile_mul_rne #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int SPLIT = 0,                          // low bits of b in the first partial product
  parameter int SHIFT = 15,                         // rounding point, at least 2
  parameter int OUT_WIDTH = 18                      // result wraps to this width
) (
  input  logic                        stage_clk,    // gated clock of the partial products
  input  logic signed [A_WIDTH-1:0]   a,
  input  logic signed [B_WIDTH-1:0]   b,
  input  logic signed [OUT_WIDTH-1:0] addend,       // second stage, added after rounding
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int LOW_WIDTH = A_WIDTH + SPLIT + 1;
  localparam int HIGH_WIDTH = A_WIDTH + B_WIDTH - SPLIT;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int QUOTIENT_WIDTH = PRODUCT_WIDTH - SHIFT + 1;

  // PRODUCT
  // With SPLIT at zero the first stage forms the whole product. Otherwise it forms two
  // partial products, the low part of b unsigned and the high part signed.
  logic signed [PRODUCT_WIDTH-1:0] product;

  if (SPLIT == 0) begin : g_whole
    always_ff @(posedge stage_clk) begin
      product <= a * b;
    end
  end else begin : g_split
    logic signed [LOW_WIDTH-1:0]  low;
    logic signed [HIGH_WIDTH-1:0] high;

    always_ff @(posedge stage_clk) begin
      low <= a * $signed({1'b0, b[SPLIT-1:0]});
      high <= a * $signed(b[B_WIDTH-1:SPLIT]);
    end

    assign product = PRODUCT_WIDTH'(low) + (PRODUCT_WIDTH'(high) <<< SPLIT);
  end

  // ROUNDING
  logic signed [QUOTIENT_WIDTH-1:0] quotient;
  logic                             increment;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [QUOTIENT_WIDTH-1:0] rounded;        // bits above OUT_WIDTH are wrapped away
  /* verilator lint_on UNUSEDSIGNAL */

  assign quotient = QUOTIENT_WIDTH'(product >>> SHIFT);
  assign increment = product[SHIFT-1] & ((|product[SHIFT-2:0]) | quotient[0]);
  assign rounded = quotient + QUOTIENT_WIDTH'(increment);

  assign result = OUT_WIDTH'(rounded) + addend;

endmodule
