// Ring head: west port registers of the ring, the head's shift chain and its core copy.
module gse_ring_head
  import gse_pkg::*;
(
  input  logic                                                  ring_clk,
  input  logic                                                  ring_reset,        // head copy
  input  logic                                                  ring_reset_sync,   // synchroniser output, for the port registers
  input  logic                                                  core_clk,
  input  logic                                                  scan_en,

  input  logic                                                  ring_in,
  input  logic                                                  ring_shift,
  input  logic                                                  ring_commit,

  output logic                                                  chain_out,         // to the first tile
  output logic                                                  shift_q,
  output logic                                                  commit_q,

  output logic [WEIGHT_POLYS-1:0][WEIGHT_TERMS-1:0][COEF_W-1:0] coefficients,
  output logic [SHIFT_W-1:0]                                    output_shift
);

  // WEST PORT REGISTERS
  logic in_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset_sync) begin
      in_q <= 1'b0;
      shift_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      in_q <= ring_in;
      shift_q <= ring_shift;
      commit_q <= ring_commit;
    end
  end

  // SHIFT CHAIN
  logic [HEAD_RING_W-1:0] chain;
  logic                   chain_clk;

  gse_clock_gate u_chain_gate (
    .clk       (ring_clk),
    .enable    (shift_q | ring_reset),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (ring_reset) begin
      chain <= '0;
    end else begin
      chain <= {in_q, chain[HEAD_RING_W-1:1]};
    end
  end

  assign chain_out = chain[0];

  // COMMIT
  logic commit_sync;
  logic commit_seen;
  logic commit_rise;

  gse_sync u_commit_sync (
    .clk      (core_clk),
    .async_in (commit_q),
    .sync_out (commit_sync)
  );

  always_ff @(posedge core_clk) begin
    commit_seen <= commit_sync;
  end

  assign commit_rise = commit_sync & ~commit_seen;

  // CORE COPY
  // The chain is static while a commit is synchronised, so the copy samples it without a handshake.
  logic copy_clk;

  gse_clock_gate u_copy_gate (
    .clk       (core_clk),
    .enable    (commit_rise),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    coefficients <= chain[WEIGHT_POLYS*WEIGHT_TERMS*COEF_W-1:0];
    output_shift <= chain[HEAD_RING_W-1 -: SHIFT_W];
  end

endmodule
