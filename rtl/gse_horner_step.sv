// One Horner step of the weight polynomials: Booth product in carry-save form, then rounding and coefficient add.
module gse_horner_step
  import gse_pkg::*;
(
  input  logic                         clk,
  input  logic [COEF_W-1:0]            acc_in,
  input  logic [COEF_W/2-1:0][2:0]     argument,      // Booth digits of h: negative, two, one
  input  logic [COEF_W-1:0]            coefficient,   // c[j] of W or D, aligned with the product register
  output logic [COEF_W-1:0]            acc_out
);

  localparam int PRODUCT_W = 2 * COEF_W;            // the product is kept modulo 2**36
  localparam int DIGITS = COEF_W / 2;
  localparam int ROW_W = COEF_W + 1;
  localparam int ONE = 0;
  localparam int TWO = 1;
  localparam int NEGATIVE = 2;

  // Each Booth row has its sign bit inverted, which adds 2**18 at the row's weight. The sum of
  // those offsets, negated, is a constant above the binary point and is added in the second stage.
  localparam logic [COEF_W-1:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [COEF_W-1:0] sign_constant();
    logic [COEF_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (COEF_W'(1) << (2 * digit));
    end
    return total;
  endfunction

  // BOOTH ROWS
  // The +1 of a negative digit goes into a free bit of the next row. The last digit's +1 has no
  // free bit and is added with the rounding constant in the second stage.
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows;

  always_comb begin
    logic [ROW_W-1:0] single;
    logic [ROW_W-1:0] double;
    logic [ROW_W-1:0] row;

    single = {acc_in[COEF_W-1], acc_in};
    double = {acc_in, 1'b0};
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = ({ROW_W{argument[digit][ONE]}} & single) | ({ROW_W{argument[digit][TWO]}} & double);
      row = row ^ {ROW_W{argument[digit][NEGATIVE]}};
      row[ROW_W-1] = ~row[ROW_W-1];
      rows[digit] = PRODUCT_W'(row) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2 * digit - 2] = argument[digit - 1][NEGATIVE];
      end
    end
  end

  // CARRY-SAVE TREE
  function automatic logic [1:0][PRODUCT_W-1:0] compress(input logic [DIGITS-1:0][PRODUCT_W-1:0] rows_in);
    logic [DIGITS-1:0][PRODUCT_W-1:0] work;
    logic [DIGITS-1:0][PRODUCT_W-1:0] next;
    logic [PRODUCT_W-1:0]             a;
    logic [PRODUCT_W-1:0]             b;
    logic [PRODUCT_W-1:0]             c;
    int                               count;
    int                               next_count;
    work = rows_in;
    count = DIGITS;
    for (int level = 0; level < DIGITS; level++) begin
      if (count > 2) begin
        next = '0;
        next_count = 0;
        for (int group = 0; group < DIGITS / 3; group++) begin
          if (3 * group + 2 < count) begin
            a = work[3 * group];
            b = work[3 * group + 1];
            c = work[3 * group + 2];
            next[next_count] = a ^ b ^ c;
            next[next_count + 1] = ((a & b) | (a & c) | (b & c)) << 1;
            next_count = next_count + 2;
          end
        end
        for (int index = 0; index < DIGITS; index++) begin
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
  // Adding 2**17 - 1 makes the carry out of the low half round half down. A tie leaves the low half
  // all ones, which needs no carry chain to detect, and then the quotient's parity decides. The
  // constant is one in bits 15:0, so those bits reduce to a sum and a carry row of their own. The
  // bottom bits settle early in the tree and are reduced here to their carry and all-ones terms.
  localparam int EARLY_W = 6;
  localparam int LATE_W = COEF_W - EARLY_W;

  logic [1:0][PRODUCT_W-1:0]     product;
  logic [EARLY_W-1:0]            early_sum;
  logic [EARLY_W-1:0]            early_carry;       // bit k carries into bit k + 1
  logic [EARLY_W-1:0]            early_shifted;
  logic [1:0][PRODUCT_W-1:EARLY_W] saved;
  logic                          saved_generate;    // the early bits' sum carries out
  logic                          saved_ones;        // the early bits sum to all ones
  logic                          saved_carry;       // the early carry row's top bit
  logic                          last_negative;

  assign product = compress(rows);
  assign early_sum = ~(product[0][EARLY_W-1:0] ^ product[1][EARLY_W-1:0]);
  assign early_carry = product[0][EARLY_W-1:0] | product[1][EARLY_W-1:0];
  assign early_shifted = {early_carry[EARLY_W-2:0], 1'b0};

  always_ff @(posedge clk) begin
    saved[0] <= product[0][PRODUCT_W-1:EARLY_W];
    saved[1] <= product[1][PRODUCT_W-1:EARLY_W];
    saved_generate <= carry_out({{(LATE_W-EARLY_W){1'b1}}, early_sum}, LATE_W'(early_shifted), 1'b0);
    saved_ones <= &(early_sum ^ early_shifted);
    saved_carry <= early_carry[EARLY_W-1];
    last_negative <= argument[DIGITS-1][NEGATIVE];
  end

  // ROUNDING
  logic [LATE_W-1:0] low_a;
  logic [LATE_W-1:0] low_b;
  logic [LATE_W-1:0] low_constant;
  logic [LATE_W-1:0] low_sum;
  logic [LATE_W-1:0] low_carry;       // bit k carries into bit k + 1
  logic [LATE_W-1:0] low_shifted;
  logic              low_out;
  logic              tie;
  logic              quotient_odd;
  logic              increment;

  assign low_a = saved[0][COEF_W-1:EARLY_W];
  assign low_b = saved[1][COEF_W-1:EARLY_W];
  assign low_constant = {last_negative, ~last_negative, {(LATE_W-2){1'b1}}};
  assign low_sum = low_a ^ low_b ^ low_constant;
  assign low_carry = (low_a & low_b) | (low_a & low_constant) | (low_b & low_constant);
  assign low_shifted = {low_carry[LATE_W-2:0], saved_carry};
  assign low_out = carry_out(low_sum, low_shifted, saved_generate);
  assign tie = saved_ones & (&(low_sum ^ low_shifted));
  assign quotient_odd = ~(saved[0][COEF_W] ^ saved[1][COEF_W] ^ low_carry[LATE_W-1]);
  assign increment = low_out | (tie & quotient_odd);

  // COEFFICIENT ADD
  logic [COEF_W-1:0] high_a;
  logic [COEF_W-1:0] high_b;
  logic [COEF_W-1:0] first_sum;
  logic [COEF_W-2:0] first_carry;
  logic [COEF_W-1:0] second_in;
  logic [COEF_W-1:0] second_sum;
  logic [COEF_W-2:0] second_carry;

  assign high_a = saved[0][PRODUCT_W-1:COEF_W];
  assign high_b = saved[1][PRODUCT_W-1:COEF_W];
  assign first_sum = high_a ^ high_b ^ coefficient;
  assign first_carry = (high_a[COEF_W-2:0] & high_b[COEF_W-2:0])
                     | (high_a[COEF_W-2:0] & coefficient[COEF_W-2:0])
                     | (high_b[COEF_W-2:0] & coefficient[COEF_W-2:0]);
  assign second_in = {first_carry, low_carry[LATE_W-1]};
  assign second_sum = first_sum ^ second_in ^ SIGN_CONSTANT;
  assign second_carry = (first_sum[COEF_W-2:0] & second_in[COEF_W-2:0])
                      | (first_sum[COEF_W-2:0] & SIGN_CONSTANT[COEF_W-2:0])
                      | (second_in[COEF_W-2:0] & SIGN_CONSTANT[COEF_W-2:0]);

  always_ff @(posedge clk) begin
    acc_out <= prefix_sum(second_sum, {second_carry, 1'b0}, increment);
  end

  // PREFIX ADDER
  // Kogge-Stone group terms; the carry in joins after the tree, so it may arrive late.
  function automatic logic [1:0][COEF_W-1:0] group_terms(input logic [COEF_W-1:0] a, input logic [COEF_W-1:0] b);
    logic [COEF_W-1:0] generate_bits;
    logic [COEF_W-1:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < COEF_W; distance = 2 * distance) begin
      for (int index = COEF_W - 1; index >= distance; index--) begin
        generate_bits[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - distance]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - distance];
      end
    end
    return {propagate_bits, generate_bits};
  endfunction

  function automatic logic carry_out(input logic [LATE_W-1:0] a, input logic [LATE_W-1:0] b, input logic carry_in);
    logic [LATE_W-1:0] generate_bits;
    logic [LATE_W-1:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < LATE_W; distance = 2 * distance) begin
      for (int index = LATE_W - 1; index >= distance; index--) begin
        generate_bits[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - distance]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - distance];
      end
    end
    return generate_bits[LATE_W-1] | (propagate_bits[LATE_W-1] & carry_in);
  endfunction

  function automatic logic [COEF_W-1:0] prefix_sum(input logic [COEF_W-1:0] a, input logic [COEF_W-1:0] b,
                                                  input logic carry_in);
    logic [1:0][COEF_W-1:0] terms;
    logic [COEF_W-1:0]      carries;
    terms = group_terms(a, b);
    carries = {terms[0][COEF_W-2:0] | (terms[1][COEF_W-2:0] & {(COEF_W-1){carry_in}}), carry_in};
    return a ^ b ^ carries;
  endfunction

endmodule
