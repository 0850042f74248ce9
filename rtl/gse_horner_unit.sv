// Horner pipeline of one axis and one stencil offset, evaluating W and then D one cycle apart.
module gse_horner_unit
  import gse_pkg::*;
(
  input  logic                                clk,
  input  logic                                stall,
  input  logic                                scan_en,
  input  logic [3:0][COEF_W/2-1:0][2:0]       argument,          // Booth digits of h for step j, aligned with its multiply
  input  logic [COEF_W-1:0]                   lead_coefficient,  // c[4] of W or D, for step 0
  input  logic [3:0][COEF_W-1:0]              step_coefficient,  // c[3 - j] for step j, aligned with its product register
  output logic [COEF_W-1:0]                   weight_value,
  output logic [COEF_W-1:0]                   derivative_value
);

  logic unit_clk;

  gse_clock_gate u_gate (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // STEPS
  logic [4:0][COEF_W-1:0] acc;

  assign acc[0] = lead_coefficient;

  for (genvar step = 0; step < 4; step++) begin : g_step
    gse_horner_step u_step (
      .clk             (unit_clk),
      .acc_in          (acc[step]),
      .argument        (argument[step]),
      .coefficient     (step_coefficient[step]),
      .acc_out         (acc[step+1])
    );
  end

  // RESULT HOLD
  // W leaves the last step one cycle before D and is held here so that both are presented together.
  always_ff @(posedge unit_clk) begin
    weight_value <= acc[4];
  end

  assign derivative_value = acc[4];

endmodule
