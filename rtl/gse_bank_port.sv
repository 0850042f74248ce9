// One bank with its read-hold register for reads that a freeze interrupts.
module gse_bank_port (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        access,          // read or write in this slot cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_word        // valid in the first unfrozen cycle after the read
);

  // BANK
  logic        enable;
  logic [63:0] read_data;

  assign enable = (access & !reset) & !stall;

  gse_sram u_bank (
    .clk        (core_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // READ TRACKING
  // These two bits follow every clock, frozen or not, because the bank answers one cycle
  // after a read whatever the stall does.
  logic read_pending;
  logic use_hold;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      use_hold <= 1'b0;
    end else begin
      read_pending <= enable & !write;
      use_hold <= stall & (use_hold | read_pending);
    end
  end

  // HOLD REGISTER
  logic        hold_clk;
  logic [63:0] hold_word;

  gse_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (read_pending & stall),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= read_data;
  end

  assign read_word = use_hold ? hold_word : read_data;

endmodule
