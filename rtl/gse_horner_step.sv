// One Horner step of the weight polynomials: product in carry-save form, then rounding and coefficient add.
module gse_horner_step
  import gse_pkg::*;
(
  input  logic              clk,
  input  logic [COEF_W-1:0] acc_in,
  input  logic [COEF_W-1:0] argument,
  input  logic [COEF_W-1:0] coefficient,      // c[j] of W or D, aligned with the product register
  output logic [COEF_W-1:0] acc_out
);

  localparam int PRODUCT_W = 2 * COEF_W;
  localparam int DIGITS = COEF_W / 2;
  localparam int ROW_W = COEF_W + 2;
  localparam int PARTIAL_ROWS = DIGITS + 2;      // partial products, their +1 bits, the sign constant

  // BOOTH ROWS
  // Radix-4 digits of the argument select 0, 1 or 2 times the accumulator. A negative digit takes
  // the inverted row and a +1 in the row of +1 bits. Each row's sign bit is inverted and the
  // constant row pays that back, so that no row needs sign extension.
  localparam logic [PRODUCT_W-1:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [PRODUCT_W-1:0] sign_constant();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT_W'(1) << (2 * digit + ROW_W - 1));
    end
    return total;
  endfunction

  logic [PARTIAL_ROWS-1:0][PRODUCT_W-1:0] rows;

  always_comb begin
    logic [ROW_W-1:0] single;
    logic [ROW_W-1:0] double;
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] row;
    logic             low_bit;
    logic             one;
    logic             two;
    logic             negative;

    single = {{2{acc_in[COEF_W-1]}}, acc_in};
    double = {acc_in[COEF_W-1], acc_in, 1'b0};
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      low_bit = (digit == 0) ? 1'b0 : argument[2 * digit - 1];
      one = argument[2 * digit] ^ low_bit;
      two = (argument[2 * digit + 1] & ~argument[2 * digit] & ~low_bit)
          | (~argument[2 * digit + 1] & argument[2 * digit] & low_bit);
      negative = argument[2 * digit + 1];
      magnitude = one ? single : (two ? double : '0);
      row = negative ? ~magnitude : magnitude;
      row[ROW_W-1] = ~row[ROW_W-1];
      rows[digit] = PRODUCT_W'(row) << (2 * digit);
      rows[DIGITS][2 * digit] = negative;
    end
    rows[DIGITS + 1] = SIGN_CONSTANT;
  end

  // CARRY-SAVE TREE
  function automatic logic [1:0][PRODUCT_W-1:0] compress(input logic [PARTIAL_ROWS-1:0][PRODUCT_W-1:0] rows_in);
    logic [PARTIAL_ROWS-1:0][PRODUCT_W-1:0] work;
    logic [PARTIAL_ROWS-1:0][PRODUCT_W-1:0] next;
    logic [PRODUCT_W-1:0]           a;
    logic [PRODUCT_W-1:0]           b;
    logic [PRODUCT_W-1:0]           c;
    int                             count;
    int                             next_count;
    work = rows_in;
    count = PARTIAL_ROWS;
    for (int level = 0; level < PARTIAL_ROWS; level++) begin
      if (count > 2) begin
        next = '0;
        next_count = 0;
        for (int group = 0; group < PARTIAL_ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            a = work[3 * group];
            b = work[3 * group + 1];
            c = work[3 * group + 2];
            next[next_count] = a ^ b ^ c;
            next[next_count + 1] = ((a & b) | (a & c) | (b & c)) << 1;
            next_count = next_count + 2;
          end
        end
        for (int index = 0; index < PARTIAL_ROWS; index++) begin
          if (index >= 3 * (count / 3) && index < count) begin
            next[next_count] = work[index];
            next_count = next_count + 1;
          end
        end
        work = next;
        count = next_count;
      end
    end
    return {work[1], work[0]};
  endfunction

  // PRODUCT STAGE
  // The low half is added here for the half and sticky bits and its carry; the upper half stays
  // in carry-save form until the next stage.
  logic [1:0][PRODUCT_W-1:0] saved;
  logic [COEF_W:0]           low_sum;
  logic [COEF_W-1:0]         upper_sum;
  logic [COEF_W-1:0]         upper_carry;
  logic                      carry;
  logic                      half;
  logic                      sticky;

  assign saved = compress(rows);
  assign low_sum = {1'b0, saved[0][COEF_W-1:0]} + {1'b0, saved[1][COEF_W-1:0]};

  always_ff @(posedge clk) begin
    upper_sum <= saved[0][PRODUCT_W-1:COEF_W];
    upper_carry <= saved[1][PRODUCT_W-1:COEF_W];
    carry <= low_sum[COEF_W];
    half <= low_sum[COEF_W-1];
    sticky <= |low_sum[COEF_W-2:0];
  end

  // ROUND AND ADD
  // rne(acc * h, 18) is the upper half plus the carry, plus one on a half above zero or on a half
  // with an odd quotient; the quotient's lowest bit is known before the sum.
  logic quotient_odd;
  logic round_up;

  assign quotient_odd = upper_sum[0] ^ upper_carry[0] ^ carry;
  assign round_up = half & (sticky | quotient_odd);

  always_ff @(posedge clk) begin
    acc_out <= upper_sum + upper_carry + coefficient + COEF_W'(carry) + COEF_W'(round_up);
  end

endmodule
