// Rounds a signed product to nearest even by a variable shift and saturates it to 32 bits, over two stages.
module gse_top_rne_sat
  import gse_pkg::*;
#(
  parameter int VALUE_W = SUM_W + CHARGE_W
) (
  input  logic                                clk,          // gated clock of the shift stage
  input  logic [VALUE_W-1:0]                  value,
  input  logic [1:0][SHIFT_W-1:0]             shift,        // two copies: low and high half of the shifter
  input  logic [VALUE_W-FORCE_W-1:0]          fit_mask,     // bit k set when k >= shift
  output logic [FORCE_W-1:0]                  result        // from the shift stage's register, unregistered
);

  localparam int HIGH_W = VALUE_W - FORCE_W;        // bits that must repeat the sign for the result to fit
  localparam int STAGE_W = VALUE_W + 1;             // the value and one bit below it, which ends as the half bit
  localparam int LOW_W = (FORCE_W + 1) / 2;

  // SHIFTER
  // Five levels of arithmetic right shift. The bits that leave the bottom make the sticky bit. The
  // low and high part of each level take separate copies of the shift.
  logic [FORCE_W:0] shifted;                        // quotient and half bit
  logic             sticky;

  always_comb begin
    logic [STAGE_W-1:0] stage;
    logic [STAGE_W-1:0] moved;
    logic [STAGE_W-1:0] lost_mask;
    logic               select;
    stage = {value, 1'b0};
    sticky = 1'b0;
    for (int level = SHIFT_W - 1; level >= 0; level--) begin
      moved = STAGE_W'($signed(stage) >>> (1 << level));
      lost_mask = (STAGE_W'(1) << (1 << level)) - STAGE_W'(1);
      sticky = sticky | (shift[0][level] & |(stage & lost_mask));
      for (int index = 0; index < STAGE_W; index++) begin
        select = (index < LOW_W) ? shift[0][level] : shift[1][level];
        stage[index] = select ? moved[index] : stage[index];
      end
    end
    shifted = stage[FORCE_W:0];
  end

  // FIT
  // The quotient fits in 32 bits when bits shift+31 and up of the value all equal its sign.
  logic [HIGH_W-1:0] differs;
  logic              fits;

  assign differs = value[VALUE_W-2:FORCE_W-1] ^ {HIGH_W{value[VALUE_W-1]}};
  assign fits = ~|(differs & fit_mask);

  // SHIFT STAGE
  logic [FORCE_W-1:0] quotient_q;
  logic               fits_q;
  logic               half_q;
  logic               sticky_q;
  logic               sign_q;

  always_ff @(posedge clk) begin
    quotient_q <= shifted[FORCE_W:1];
    fits_q <= fits;
    half_q <= shifted[0];
    sticky_q <= sticky;
    sign_q <= value[VALUE_W-1];
  end

  // ROUND
  // A quotient that fits can only overflow by rounding up from 2**31 - 1, which is also where it
  // saturates, so the round-up is dropped there. The increment's carries are prefix ANDs.
  logic               at_maximum;
  logic               round_up;
  logic [FORCE_W-1:0] ones_below;      // bit k: quotient bits k-1 down to 0 are all ones
  logic [FORCE_W-1:0] rounded;

  always_comb begin
    logic [FORCE_W-1:0] ones;
    ones = quotient_q;
    for (int distance = 1; distance < FORCE_W; distance = 2 * distance) begin
      for (int index = FORCE_W - 1; index >= distance; index--) begin
        ones[index] = ones[index] & ones[index - distance];
      end
    end
    ones_below = {ones[FORCE_W-2:0], 1'b1};
  end

  assign at_maximum = ~quotient_q[FORCE_W-1] & ones_below[FORCE_W-1];
  assign round_up = half_q & (sticky_q | quotient_q[0]) & ~at_maximum;
  assign rounded = quotient_q ^ (ones_below & {FORCE_W{round_up}});

  // SATURATE
  assign result = fits_q ? rounded : {sign_q, {(FORCE_W-1){~sign_q}}};

endmodule
