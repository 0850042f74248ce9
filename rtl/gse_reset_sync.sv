// Two-flop synchroniser that turns an asynchronous active-low reset pin into a synchronous active-high reset of at least three cycles.

module gse_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;
  logic held_1;    // the second stage's reset, one cycle later
  logic held_2;    // two cycles later
  logic held_3;    // three cycles later

  always_ff @(posedge clk) begin
    stage1_n <= reset_n_pin;
    stage2_n <= stage1_n;
    held_1 <= ~stage2_n;
    held_2 <= held_1;
    held_3 <= held_2;
  end

  // The reset reaches its registers straight from here, through a strip copy and through a tile copy.
  // A pulse sampled at one or two edges is stretched to three cycles, so every depth clears at one
  // common edge and no copy is released before a copy that feeds it (bench runs reset_pulse and
  // ring_reset_pulse).
  assign reset = ~stage2_n | (held_1 & ~held_2) | (held_2 & ~held_3);

endmodule
