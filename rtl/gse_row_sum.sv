// Accumulates the tile's partial force and adds it to the row sum from the west.
module gse_row_sum
  import gse_pkg::*;
#(
  localparam int ACC_STAGE = SUM_GAP - CYCLES_PER_ATOM,
  localparam int TERM_W = PHI_W + COEF_W - 15,
  localparam int CORR_W = 38
) (
  input  logic                              acc_clk,
  input  logic                              sum_clk,
  input  logic [SUM_GAP:1]                  atom_stage,
  input  logic [LANES-1:0][3:0][TERM_W-1:0] term,
  input  logic [2:0][CORR_W-1:0]            correction,
  input  logic [3:0][SUM_W-1:0]             sum_in,
  output logic [3:0][SUM_W-1:0]             sum_out
);

  // PARTIAL
  // The accumulator restarts on an atom's first sub-step and takes the pair correction on
  // its last, so after ACC_STAGE + CYCLES_PER_ATOM - 1 it holds the tile's partial.
  logic                          first_step;
  logic                          last_step;
  logic [3:0][SUM_W-1:0]         partial;
  logic [3:0][SUM_W-1:0]         partial_next;

  assign first_step = atom_stage[ACC_STAGE];
  assign last_step = atom_stage[SUM_GAP-1];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      partial_next[c] = first_step ? '0 : partial[c];
      for (int lane = 0; lane < LANES; lane++) begin
        partial_next[c] = partial_next[c] + SUM_W'($signed(term[lane][c]));
      end
      if (c > 0 && last_step) begin
        partial_next[c] = partial_next[c] - SUM_W'($signed(correction[c-1]));
      end
    end
  end

  always_ff @(posedge acc_clk) begin
    partial <= partial_next;
  end

  // ROW SUM
  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 4; c++) begin
      sum_out[c] <= sum_in[c] + partial[c];
    end
  end

endmodule
