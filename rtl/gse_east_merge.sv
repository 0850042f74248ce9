// East strip: row merge, charge product, rounding, saturation and the two-entry output buffer.
module gse_east_merge
  import gse_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,          // east strip copy
  input  logic                               reset_sync,     // synchroniser output, for east_tvalid
  input  logic                               stall,          // east strip copy
  input  logic                               scan_en,
  input  logic [SHIFT_W-1:0]                 output_shift,

  input  logic                               side_valid,     // row 0, column 3 atom wave
  input  logic [1:0]                         side_kind,
  input  logic                               side_late,
  input  logic [CHARGE_W-1:0]                side_charge,
  input  logic [ROWS-1:0][3:0][SUM_W-1:0]    row_sum,        // column 3 sum_out: pot, fx, fy, fz

  output logic                               east_tvalid,
  output logic [4*FORCE_W-1:0]               east_tdata,
  input  logic                               east_tready
);

  localparam int PRODUCT_W = SUM_W + CHARGE_W;

  // ALIGNMENT DELAY
  // The atom wave leaves column 3 SUM_GAP cycles before the same atom's row sums do.
  logic                             align_clk;
  logic [SUM_GAP:1]                 align_valid;
  logic [SUM_GAP:1]                 align_late;
  logic [SUM_GAP:1][CHARGE_W-1:0]   align_charge;

  gse_clock_gate u_align_gate (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (reset) begin
      align_valid <= '0;
    end else begin
      align_valid <= {align_valid[SUM_GAP-1:1], side_valid & (side_kind == KIND_ATOM)};
    end
  end

  always_ff @(posedge align_clk) begin
    align_late <= {align_late[SUM_GAP-1:1], side_late};
    align_charge <= {align_charge[SUM_GAP-1:1], side_charge};
  end

  // RECEIVE
  logic                            receive_clk;
  logic                            receive_valid;
  logic                            receive_late;
  logic [CHARGE_W-1:0]             receive_charge;
  logic [ROWS-1:0][3:0][SUM_W-1:0] receive_sum;

  gse_clock_gate u_receive_gate (
    .clk       (clk),
    .enable    (align_valid[SUM_GAP] & ~stall),
    .scan_en   (scan_en),
    .gated_clk (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    receive_late <= align_late[SUM_GAP];
    receive_charge <= align_charge[SUM_GAP];
    receive_sum <= row_sum;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_valid <= 1'b0;
    end else if (~stall) begin
      receive_valid <= align_valid[SUM_GAP];
    end
  end

  // ROW MERGE
  // The charge's radix-4 digits are formed beside the row adder, in two copies for each component
  // (low and high half of the rows), to keep the select fanout of the charge product low.
  localparam int DIGITS = (CHARGE_W + 1) / 2;
  localparam int ONE = 0;
  localparam int TWO = 1;
  localparam int NEGATIVE = 2;

  logic                                total_clk;
  logic                                total_valid;
  logic                                total_late;
  logic [3:0][1:0][DIGITS-1:0][2:0]    total_digits;   // component, half, Booth digit, select
  logic [3:0][SUM_W-1:0]               total_sum;

  function automatic logic [DIGITS-1:0][2:0] booth_digits(input logic [CHARGE_W-1:0] value);
    logic [2*DIGITS-1:0] extended;
    logic                high;
    logic                middle;
    logic                low;
    extended = {{(2*DIGITS-CHARGE_W){value[CHARGE_W-1]}}, value};
    for (int digit = 0; digit < DIGITS; digit++) begin
      high = extended[2 * digit + 1];
      middle = extended[2 * digit];
      low = (digit == 0) ? 1'b0 : extended[2 * digit - 1];
      booth_digits[digit][ONE] = middle ^ low;
      booth_digits[digit][TWO] = (high & ~middle & ~low) | (~high & middle & low);
      booth_digits[digit][NEGATIVE] = high & ~(middle & low);
    end
  endfunction

  function automatic logic [SUM_W-1:0] row_total(input logic [ROWS-1:0][SUM_W-1:0] sums);
    logic [SUM_W-1:0] first_sum;
    logic [SUM_W-1:0] first_carry;
    logic [SUM_W-1:0] second_sum;
    logic [SUM_W-1:0] second_carry;
    first_sum = sums[0] ^ sums[1] ^ sums[2];
    first_carry = ((sums[0] & sums[1]) | (sums[0] & sums[2]) | (sums[1] & sums[2])) << 1;
    second_sum = first_sum ^ first_carry ^ sums[3];
    second_carry = ((first_sum & first_carry) | (first_sum & sums[3]) | (first_carry & sums[3])) << 1;
    return SUM_W'(prefix_sum(PRODUCT_W'(second_sum), PRODUCT_W'(second_carry)));
  endfunction

  gse_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (receive_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_late <= receive_late;
    for (int component = 0; component < 4; component++) begin
      total_digits[component][0] <= booth_digits(receive_charge);
      total_digits[component][1] <= booth_digits(receive_charge);
      total_sum[component] <= row_total({receive_sum[3][component], receive_sum[2][component],
                                         receive_sum[1][component], receive_sum[0][component]});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else if (~stall) begin
      total_valid <= receive_valid;
    end
  end

  // PARTIAL PRODUCTS
  // S * q in carry-save form. Each Booth row has its sign bit inverted; the negated sum of those
  // offsets and the last digit's +1 share one constant row.
  localparam int ROW_W = SUM_W + 1;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam logic [CHARGE_W-1:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [CHARGE_W-1:0] sign_constant();
    logic [CHARGE_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (CHARGE_W'(1) << (2 * digit));
    end
    return total;
  endfunction

  localparam int LOW_W = ROW_W / 2;

  function automatic logic [PRODUCT_ROWS-1:0][PRODUCT_W-1:0] booth_rows(input logic [SUM_W-1:0] sum,
                                                                        input logic [1:0][DIGITS-1:0][2:0] digits);
    logic [ROW_W-1:0] single;
    logic [ROW_W-1:0] double;
    logic [ROW_W-1:0] row;
    logic [2:0][ROW_W-1:0] select;
    single = {sum[SUM_W-1], sum};
    double = {sum, 1'b0};
    booth_rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int kind = 0; kind < 3; kind++) begin
        select[kind] = {{(ROW_W-LOW_W){digits[1][digit][kind]}}, {LOW_W{digits[0][digit][kind]}}};
      end
      row = (select[ONE] & single) | (select[TWO] & double);
      row = row ^ select[NEGATIVE];
      row[ROW_W-1] = ~row[ROW_W-1];
      booth_rows[digit] = PRODUCT_W'(row) << (2 * digit);
      if (digit > 0) begin
        booth_rows[digit][2 * digit - 2] = digits[0][digit - 1][NEGATIVE];
      end
    end
    booth_rows[DIGITS] = PRODUCT_W'(SIGN_CONSTANT) << SUM_W;
    booth_rows[DIGITS][2 * DIGITS - 2] = digits[0][DIGITS-1][NEGATIVE];
  endfunction

  function automatic logic [1:0][PRODUCT_W-1:0] compress(input logic [PRODUCT_ROWS-1:0][PRODUCT_W-1:0] rows_in);
    logic [PRODUCT_ROWS-1:0][PRODUCT_W-1:0] work;
    logic [PRODUCT_ROWS-1:0][PRODUCT_W-1:0] next;
    logic [PRODUCT_W-1:0]                   a;
    logic [PRODUCT_W-1:0]                   b;
    logic [PRODUCT_W-1:0]                   c;
    int                                     count;
    int                                     next_count;
    work = rows_in;
    count = PRODUCT_ROWS;
    for (int level = 0; level < PRODUCT_ROWS; level++) begin
      if (count > 2) begin
        next = '0;
        next_count = 0;
        for (int group = 0; group < PRODUCT_ROWS / 3; group++) begin
          if (3 * group + 2 < count) begin
            a = work[3 * group];
            b = work[3 * group + 1];
            c = work[3 * group + 2];
            next[next_count] = a ^ b ^ c;
            next[next_count + 1] = ((a & b) | (a & c) | (b & c)) << 1;
            next_count = next_count + 2;
          end
        end
        for (int index = 0; index < PRODUCT_ROWS; index++) begin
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

  logic                             part_clk;
  logic                             part_valid;
  logic                             part_late;
  logic [3:0][1:0][PRODUCT_W-1:0]   part;

  gse_clock_gate u_part_gate (
    .clk       (clk),
    .enable    (total_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_late <= total_late;
    for (int component = 0; component < 4; component++) begin
      part[component] <= compress(booth_rows(total_sum[component], total_digits[component]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else if (~stall) begin
      part_valid <= total_valid;
    end
  end

  // CHARGE PRODUCT
  logic                           product_clk;
  logic                           product_valid;
  logic                           product_late;
  logic [3:0][PRODUCT_W-1:0]      product;

  gse_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (part_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_late <= part_late;
    for (int component = 0; component < 4; component++) begin
      product[component] <= prefix_sum(part[component][0], part[component][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else if (~stall) begin
      product_valid <= part_valid;
    end
  end

  // PREFIX ADDER
  // Kogge-Stone, written out because synthesis makes slow chains of a plain sum at this clock.
  function automatic logic [PRODUCT_W-1:0] prefix_sum(input logic [PRODUCT_W-1:0] a, input logic [PRODUCT_W-1:0] b);
    logic [PRODUCT_W-1:0] generate_bits;
    logic [PRODUCT_W-1:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < PRODUCT_W; distance = 2 * distance) begin
      for (int index = PRODUCT_W - 1; index >= distance; index--) begin
        generate_bits[index] = generate_bits[index] | (propagate_bits[index] & generate_bits[index - distance]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - distance];
      end
    end
    return a ^ b ^ {generate_bits[PRODUCT_W-2:0], 1'b0};
  endfunction

  // SHIFT
  // The output shift is static between commits. Each component takes two copies of it, because
  // every shift bit steers a whole row of the shifter.
  logic                           shift_clk;
  logic                           shift_valid;
  logic                           shift_late;
  logic [3:0]                     shift_late_copy;   // one per component, for the data selects
  logic [3:0][1:0][SHIFT_W-1:0]   shift_copy;      // component, half of the shifter
  logic [3:0][PRODUCT_W-FORCE_W-1:0] fit_mask;     // component; bit k set when k >= shift
  logic [3:0][FORCE_W-1:0]        force_next;

  always_ff @(posedge align_clk) begin
    shift_copy <= {8{output_shift}};
    for (int component = 0; component < 4; component++) begin
      for (int bit_index = 0; bit_index < PRODUCT_W - FORCE_W; bit_index++) begin
        fit_mask[component][bit_index] <= (bit_index >= int'(output_shift));
      end
    end
  end

  gse_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (product_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_late <= product_late;
    shift_late_copy <= {4{product_late}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else if (~stall) begin
      shift_valid <= product_valid;
    end
  end

  for (genvar component = 0; component < 4; component++) begin : g_round
    gse_top_rne_sat u_rne_sat (
      .clk      (shift_clk),
      .value    (product[component]),
      .shift    (shift_copy[component]),
      .fit_mask (fit_mask[component]),
      .result   (force_next[component])
    );
  end

  // ROUND AND SATURATE
  // A late record skips the force register and enters the output buffer straight from the
  // rounding logic. Its predecessor entered the buffer a cycle earlier, so the two never meet.
  logic                        force_clk;
  logic                        force_valid;
  logic                        late_now;
  logic [3:0]                  late_select;
  logic [3:0][FORCE_W-1:0]     force_value;

  assign late_now = shift_valid & shift_late;
  assign late_select = {4{shift_valid}} & shift_late_copy;

  gse_clock_gate u_force_gate (
    .clk       (clk),
    .enable    (shift_valid & ~shift_late & ~stall),
    .scan_en   (scan_en),
    .gated_clk (force_clk)
  );

  always_ff @(posedge force_clk) begin
    force_value <= force_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      force_valid <= 1'b0;
    end else if (~stall) begin
      force_valid <= shift_valid & ~shift_late;
    end
  end

  // OUTPUT BUFFER
  // east_tdata is the head entry and spare holds a record that arrived while the head waited.
  // The freeze comes a cycle after a refusal, so at most one record arrives behind the head.
  logic                    arrive;
  logic [4*FORCE_W-1:0]    arrive_data;
  logic                    push;
  logic                    head_free;
  logic                    head_load;
  logic                    head_clk;
  logic                    spare_valid;
  logic                    spare_load;
  logic                    spare_clk;
  logic [4*FORCE_W-1:0]    spare_data;

  assign arrive = force_valid | late_now;
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      arrive_data[component*FORCE_W +: FORCE_W] = late_select[component] ? force_next[component]
                                                                          : force_value[component];
    end
  end
  // east_tready arrives late in the cycle, so it selects data and stays out of both gate enables.
  // The spare entry takes every pushed record and counts only when spare_valid says so.
  assign push = arrive & ~stall;
  assign head_free = ~east_tvalid | east_tready;
  assign head_load = spare_valid | push;
  assign spare_load = push;

  gse_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  gse_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  // A late record's force comes last in the cycle, so it passes one select only.
  logic [3:0]              head_from_late;
  logic [4*FORCE_W-1:0]    head_other;

  assign head_from_late = late_select & {4{~spare_valid}};
  assign head_other = spare_valid ? spare_data : force_value;

  always_ff @(posedge head_clk) begin
    for (int component = 0; component < 4; component++) begin
      if (head_free) begin
        east_tdata[component*FORCE_W +: FORCE_W] <= head_from_late[component] ? force_next[component]
                                                                              : head_other[component*FORCE_W +: FORCE_W];
      end
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= arrive_data;
  end

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      east_tvalid <= 1'b0;
    end else if (head_free) begin
      east_tvalid <= spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else if (head_free) begin
      spare_valid <= spare_valid & push;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

endmodule
