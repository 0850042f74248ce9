// Four-state check that every control output of vallenar_gse is known once reset has acted.
`timescale 1ps/1ps
module reset_xcheck_tb;
  import gse_pkg::*;

  localparam int CORE_PERIOD = 740;
  localparam int RING_PERIOD = 10000;
  localparam int RESET_CYCLES = 8;          // each reset held for this many cycles of its own clock
  localparam int CORE_ACTED = 3;            // west_tready and east_tvalid idle from this core_clk edge
  localparam int RING_CYCLES = 40;          // length of the run in ring_clk cycles

  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [255:0]           west_tdata = '0;
  logic                   west_tvalid = 1'b0;
  logic                   west_tlast = 1'b0;
  logic                   west_tready;
  logic [127:0]           east_tdata;
  logic                   east_tvalid;
  logic                   east_tready = 1'b1;
  logic                   ring_in = 1'b0;
  logic                   ring_shift = 1'b0;
  logic                   ring_commit = 1'b0;
  logic                   ring_out;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  vallenar_gse dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // CLOCK EDGES
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges + 1 == RESET_CYCLES) begin
      core_rst_n <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges + 1 == RESET_CYCLES) begin
      ring_rst_n <= 1'b1;
    end
  end

  // CHECKS
  // Outputs are sampled in the middle of each cycle, away from the edges. scan_out carries
  // register contents that no reset clears (data, bank hold registers), so it is not a control
  // output and is not checked. ring_out is checked from the release of the ring reset on,
  // because the interface document fixes no edge for the ring chain.
  int core_checked = 0;
  int ring_checked = 0;
  int violations = 0;

  always @(negedge core_clk) begin
    if (core_edges >= CORE_ACTED) begin
      core_checked++;
      if ($isunknown(west_tready) || $isunknown(east_tvalid)) begin
        violations++;
        $display("reset_xcheck: core cycle %0d at %0t ps: west_tready %b east_tvalid %b", core_edges, $time,
                 west_tready, east_tvalid);
      end else if (!core_rst_n && (west_tready || east_tvalid)) begin
        violations++;
        $display("reset_xcheck: core cycle %0d in reset: west_tready %b east_tvalid %b", core_edges, west_tready,
                 east_tvalid);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= RESET_CYCLES) begin
      ring_checked++;
      if ($isunknown(ring_out)) begin
        violations++;
        $display("reset_xcheck: ring cycle %0d at %0t ps: ring_out %b", ring_edges, $time, ring_out);
      end
    end
  end

  initial begin
    wait (ring_edges == RING_CYCLES);
    @(negedge ring_clk);
    $display("reset_xcheck: %0d core cycles and %0d ring cycles checked, %0d unknown or active control outputs",
             core_checked, ring_checked, violations);
    if (violations != 0 || core_checked == 0 || ring_checked == 0) begin
      $error("reset_xcheck: FAIL");
    end else begin
      $display("reset_xcheck: PASS");
    end
    $finish;
  end

endmodule
