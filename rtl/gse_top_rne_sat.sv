// Rounds a signed product to nearest even by a variable shift and saturates it to 32 bits.
module gse_top_rne_sat
  import gse_pkg::*;
#(
  parameter int VALUE_W = SUM_W + CHARGE_W
) (
  input  logic [VALUE_W-1:0] value,
  input  logic [SHIFT_W-1:0] shift,
  output logic [FORCE_W-1:0] result
);

  localparam int QUOTIENT_W = FORCE_W + 1;
  localparam int HIGH_W = VALUE_W - FORCE_W;        // bits that must repeat the sign for the result to fit

  // QUOTIENT
  // Only the low 33 bits of value >>> shift are formed; the bits above them are judged by the fit test.
  logic signed [VALUE_W-1:0] value_signed;
  logic [QUOTIENT_W-1:0]     quotient;

  assign value_signed = $signed(value);
  assign quotient = QUOTIENT_W'(value_signed >>> shift);

  // FIT
  // The quotient fits in 32 bits when bits shift+31 and up of the value all equal its sign.
  logic [HIGH_W-1:0] differs;
  logic [HIGH_W-1:0] high_mask;
  logic              fits;

  always_comb begin
    for (int bit_index = 0; bit_index < HIGH_W; bit_index++) begin
      differs[bit_index] = value[FORCE_W - 1 + bit_index] ^ value[VALUE_W-1];
      high_mask[bit_index] = (bit_index >= int'(shift));
    end
  end

  assign fits = ~|(differs & high_mask);

  // ROUND
  logic [FORCE_W-1:0]    value_low;
  logic [FORCE_W-2:0]    low_mask;
  logic                  half;
  logic                  sticky;
  logic                  round_up;
  logic [QUOTIENT_W-1:0] rounded;

  always_comb begin
    for (int bit_index = 0; bit_index < FORCE_W - 1; bit_index++) begin
      low_mask[bit_index] = (bit_index + 1 < int'(shift));
    end
  end

  assign value_low = value[FORCE_W-1:0];
  assign half = (shift != '0) & value_low[shift - SHIFT_W'(1)];
  assign sticky = |(value[FORCE_W-2:0] & low_mask);
  assign round_up = half & (sticky | quotient[0]);
  assign rounded = quotient + QUOTIENT_W'(round_up);

  // SATURATE
  always_comb begin
    if (~fits) begin
      result = {value[VALUE_W-1], {(FORCE_W-1){~value[VALUE_W-1]}}};
    end else if (rounded[QUOTIENT_W-1] != rounded[QUOTIENT_W-2]) begin
      result = {rounded[QUOTIENT_W-1], {(FORCE_W-1){~rounded[QUOTIENT_W-1]}}};
    end else begin
      result = rounded[FORCE_W-1:0];
    end
  end

endmodule
