// Two-flop synchroniser that turns an asynchronous active-low reset pin into a synchronous active-high reset.
module gse_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_n_pin;
    stage2_n <= stage1_n;
  end

  assign reset = ~stage2_n;

endmodule
