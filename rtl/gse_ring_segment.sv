// The tile's segment of the coefficient ring and its core copy of the kernel table.
module gse_ring_segment
  import gse_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   ring_shift,
  input  logic                   ring_in,
  output logic                   ring_out,
  input  logic                   core_clk,
  input  logic                   ring_commit,
  input  logic                   scan_en,
  output logic [TILE_RING_W-1:0] kernel
);

  // RING RESET REGISTER
  logic ring_reset;

  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_rst;
  end

  // SHIFT CHAIN
  logic                   chain_clk;
  logic [TILE_RING_W-1:0] chain;

  gse_clock_gate u_chain_gate (
    .clk       (ring_clk),
    .enable    (ring_shift | ring_reset),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (ring_reset) begin
      chain <= '0;
    end else begin
      chain <= {ring_in, chain[TILE_RING_W-1:1]};
    end
  end

  assign ring_out = chain[0];

  // COMMIT EDGE
  // Neither the synchroniser nor the edge register is reset, so a core reset never loads the copy.
  logic commit_level;
  logic commit_seen;
  logic commit_edge;

  gse_sync u_commit_sync (
    .clk      (core_clk),
    .async_in (ring_commit),
    .sync_out (commit_level)
  );

  always_ff @(posedge core_clk) begin
    commit_seen <= commit_level;
  end

  assign commit_edge = commit_level & !commit_seen;

  // CORE COPY
  // The chain is quiet while a commit is allowed, so the copy samples it without a synchroniser.
  logic copy_clk;

  gse_clock_gate u_copy_gate (
    .clk       (core_clk),
    .enable    (commit_edge),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    kernel <= chain;
  end

endmodule
