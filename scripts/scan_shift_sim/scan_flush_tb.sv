// Shift a flush pattern and a random pattern through every scan chain and compare each scan output.
`timescale 1ps/1ps
module scan_flush_tb;

  // CHAINS, CYCLES, STIMULUS_FILE and each chain's length, inversions and whether it was traced
  `include "scan_chains.svh"

  localparam int PERIOD = 10000;            // both clocks at 10 ns in shift mode

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DUT instance with every other input held low
  `include "scan_dut.svh"

  // STIMULUS
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];

  initial begin
    $readmemb(STIMULUS_FILE, stimulus);
  end

  // CLOCKS
  // Both clocks rise together, so that a chain's last core_clk flop and the ring chain shift in
  // the same edge, as the shift mode's constraints assume.
  initial begin
    #(PERIOD);
    forever begin
      #(PERIOD / 2);
      core_clk = ~core_clk;
      ring_clk = ~ring_clk;
    end
  end

  // SHIFT AND COMPARE
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    logic expected;
    int failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #(PERIOD / 4);
    scan_en = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge core_clk);
      @(negedge core_clk);

      // After cycle + 1 edges, a chain of length L shows the bit sent in cycle + 1 - L.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_checked[chain] && cycle + 1 >= chain_length[chain]) begin
          expected = stimulus[cycle + 1 - chain_length[chain]][chain] ^ chain_inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle + 1;
            end
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_checked[chain]) begin
        failures++;
        $display("scan_flush: chain %0d not simulated, it was not traced from scan_in to scan_out", chain);
        continue;
      end
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
      if (first_mismatch[chain] < 0) begin
        $display("scan_flush: chain %0d length %0d inversions %0d: %0d bits checked, no mismatch", chain,
                 chain_length[chain], chain_inverts[chain], checked[chain]);
      end else begin
        $display("scan_flush: chain %0d length %0d inversions %0d: %0d bits checked, %0d mismatches, first after edge %0d",
                 chain, chain_length[chain], chain_inverts[chain], checked[chain], mismatches[chain],
                 first_mismatch[chain]);
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan_flush: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan_flush: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
