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
  logic                  total_clk;
  logic                  total_valid;
  logic                  total_late;
  logic [CHARGE_W-1:0]   total_charge;
  logic [3:0][SUM_W-1:0] total_sum;

  gse_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (receive_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_late <= receive_late;
    total_charge <= receive_charge;
    for (int component = 0; component < 4; component++) begin
      total_sum[component] <= receive_sum[0][component] + receive_sum[1][component]
                            + receive_sum[2][component] + receive_sum[3][component];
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
  // The charge is split into an unsigned low part and a signed high part, so that the 40 x 13
  // product takes two stages.
  localparam int CHARGE_LOW_W = 7;
  localparam int CHARGE_HIGH_W = CHARGE_W - CHARGE_LOW_W;
  localparam int PART_LOW_W = SUM_W + CHARGE_LOW_W;
  localparam int PART_HIGH_W = SUM_W + CHARGE_HIGH_W;

  logic                             part_clk;
  logic                             part_valid;
  logic                             part_late;
  logic [3:0][PART_LOW_W-1:0]       part_low;
  logic [3:0][PART_HIGH_W-1:0]      part_high;

  gse_clock_gate u_part_gate (
    .clk       (clk),
    .enable    (total_valid & ~stall),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_late <= total_late;
    for (int component = 0; component < 4; component++) begin
      part_low[component] <= PART_LOW_W'($signed(total_sum[component])
                                         * $signed({1'b0, total_charge[CHARGE_LOW_W-1:0]}));
      part_high[component] <= PART_HIGH_W'($signed(total_sum[component])
                                           * $signed(total_charge[CHARGE_W-1:CHARGE_LOW_W]));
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
      product[component] <= PRODUCT_W'($signed(part_low[component]))
                          + (PRODUCT_W'($signed(part_high[component])) << CHARGE_LOW_W);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else if (~stall) begin
      product_valid <= part_valid;
    end
  end

  // ROUND AND SATURATE
  // A late record skips the force register and enters the output buffer straight from the
  // rounding logic. Its predecessor entered the buffer a cycle earlier, so the two never meet.
  logic                        force_clk;
  logic                        force_valid;
  logic                        late_now;
  logic [3:0][FORCE_W-1:0]     force_value;
  logic [3:0][FORCE_W-1:0]     force_next;

  for (genvar component = 0; component < 4; component++) begin : g_round
    gse_top_rne_sat u_rne_sat (
      .value  (product[component]),
      .shift  (output_shift),
      .result (force_next[component])
    );
  end

  assign late_now = product_valid & product_late;

  gse_clock_gate u_force_gate (
    .clk       (clk),
    .enable    (product_valid & ~product_late & ~stall),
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
      force_valid <= product_valid & ~product_late;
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
  assign arrive_data = late_now ? force_next : force_value;
  assign push = arrive & ~stall;
  assign head_free = ~east_tvalid | east_tready;
  assign head_load = head_free & (spare_valid | push);
  assign spare_load = push & (spare_valid | ~head_free);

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

  always_ff @(posedge head_clk) begin
    east_tdata <= spare_valid ? spare_data : arrive_data;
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
