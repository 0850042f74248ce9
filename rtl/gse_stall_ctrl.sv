// Stall registers at the east port, one copy for each tile row and each strip.
module gse_stall_ctrl
  import gse_pkg::*;
(
  input  logic            clk,
  input  logic            reset_sync,   // synchroniser output, one cycle ahead of the distributed resets
  input  logic            east_tvalid,
  input  logic            east_tready,
  output logic [ROWS-1:0] stall_row,
  output logic            stall_west,
  output logic            stall_east
);

  logic stall_next;

  // Taking the reset from the synchroniser makes every copy read zero in each cycle in which
  // a distributed reset copy is asserted, so all registers that reset clears are clocked.
  assign stall_next = ~reset_sync & east_tvalid & ~east_tready;

  always_ff @(posedge clk) begin
    stall_row <= {ROWS{stall_next}};
    stall_west <= stall_next;
    stall_east <= stall_next;
  end

endmodule
