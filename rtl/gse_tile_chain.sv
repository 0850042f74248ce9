// Register chain that carries a record's value to a later pipeline stage.
module gse_tile_chain #(
  parameter int WIDTH = 8,
  parameter int COUNT = 2
) (
  input  logic [COUNT-1:0]            stage_clk,   // gated clocks, one per stage, in order
  input  logic [WIDTH-1:0]            source,
  output logic [COUNT-1:0][WIDTH-1:0] stage
);

  // A value stays in a stage until the next record loads it, at least CYCLES_PER_ATOM
  // unfrozen cycles later, so stage clocks may be up to that far apart.
  for (genvar i = 0; i < COUNT; i++) begin : g_stage
    logic [WIDTH-1:0] value;

    if (i == 0) begin : g_first
      always_ff @(posedge stage_clk[0]) begin
        value <= source;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[i]) begin
        value <= stage[i-1];
      end
    end

    assign stage[i] = value;
  end

endmodule
