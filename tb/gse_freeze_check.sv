// Checks that no pipeline clock gate or register of the top or a tile moves in a frozen cycle.
`timescale 1ns/1ps

module gse_freeze_check #(
  parameter int GATED = 64,
  parameter int HELD = 64
) (
  input logic             clk,
  input logic             stall,
  input logic [GATED-1:0] gated_clk,       // pipeline clock gates of the module
  input logic [HELD-1:0]  held             // pipeline registers with a stall enable instead of a gate
);

  // FROZEN EDGES
  // Values are taken as sampled before the edge, so that a stall driven at the falling edge and one
  // from a register read alike.
  logic frozen_edge = 1'b0;
  logic [HELD-1:0] held_at_edge;

  always @(posedge clk) begin
    if (frozen_edge === 1'b1 && $sampled(held) !== held_at_edge) begin
      $error("%m: a register changed at a frozen edge (%h to %h)", held_at_edge, $sampled(held));
    end
    frozen_edge = $sampled(stall);
    held_at_edge = $sampled(held);
  end

  // GATED CLOCKS
  for (genvar i = 0; i < GATED; i++) begin : g_gate
    always @(posedge gated_clk[i]) begin
      if ($sampled(stall) === 1'b1) begin
        $error("%m: gated clock %0d pulsed at a frozen edge", i);
      end
    end
  end

endmodule

// BINDS
// These reach into the design, which the sign-off bench may not do, and name modules that its mutant
// and netlist runs flatten away. The file is therefore added to RTL runs of the bench by hand.
// Gates that must run in a frozen cycle are left out: the bank hold registers, the record register
// and beat 0 at the west port, the output buffer and the ring.
bind gse_tile_control gse_freeze_check u_freeze_check (
  .clk       (core_clk),
  .stall     (stall),
  .gated_clk ({atom_clk, span_clk, grid_word_clk, load_clk, control_clk}),
  .held      ('0)
);

bind gse_bus_forwarder gse_freeze_check u_freeze_check (
  .clk       (core_clk),
  .stall     (stall),
  .gated_clk ({valid_clk, atom_clk, weight_clk}),
  .held      ('0)
);

bind gse_input_stage gse_freeze_check u_freeze_check (
  .clk       (clk),
  .stall     (stall),
  .gated_clk (launch_clk),
  .held      ({gap, launch_valid})
);

bind gse_weight_gen gse_freeze_check u_freeze_check (
  .clk       (clk),
  .stall     (stall),
  .gated_clk ({argument_clk, stage_clk}),
  .held      ('0)
);

bind gse_horner_unit gse_freeze_check u_freeze_check (
  .clk       (clk),
  .stall     (stall),
  .gated_clk (unit_clk),
  .held      ('0)
);

bind gse_row_head gse_freeze_check u_freeze_check (
  .clk       (clk),
  .stall     (stall),
  .gated_clk ({atom_clk, weight_clk}),
  .held      ({atom_valid, wave_weight_valid})
);

bind gse_east_merge gse_freeze_check u_freeze_check (
  .clk       (clk),
  .stall     (stall),
  .gated_clk ({align_clk, receive_clk, total_clk, part_clk, product_clk, shift_clk, force_clk}),
  .held      ({receive_valid, total_valid, part_valid, product_valid, shift_valid, force_valid})
);
