// Weight generator: W and D of the four stencil offsets on each axis, in twelve Horner pipelines.
module gse_weight_gen
  import gse_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   reset,
  input  logic                                                   stall,
  input  logic                                                   scan_en,
  input  logic [WEIGHT_POLYS-1:0][WEIGHT_TERMS-1:0][COEF_W-1:0]  coefficients,

  input  logic                                                   launch_ready,
  input  logic [1:0]                                             record_kind,
  input  logic [3*POS_W-1:0]                                     record_pos,

  output logic                                                   weight_valid,
  output logic [1:0]                                             stencil_base_y,   // i0y mod 4
  output logic [2:0][3:0][COEF_W-1:0]                            weight_value,     // axis, offset
  output logic [2:0][3:0][COEF_W-1:0]                            derivative_value
);

  // The launch stage, eight Horner stages and the result hold make up WAVE_GAP stages, so the
  // row heads send the weight wave exactly WAVE_GAP cycles after the atom wave.
  localparam int OUTPUT_DELAY = WAVE_GAP;

  // LAUNCH STAGE
  // A copy of the input stage's launch register, loaded with it, so that the multipliers do not
  // load the atom wave's registers.
  logic                   launching;
  logic                   argument_clk;
  logic                   stage_clk;
  logic [2:0][COEF_W-1:0] argument_now;
  logic [1:0]             base_y_now;
  logic                   first_phase;      // the record was launched in the previous cycle
  logic                   atom_now;
  logic [3:0][COEF_W-1:0] lead_coefficient;

  assign launching = launch_ready & ~reset;

  gse_clock_gate u_argument_gate (
    .clk       (clk),
    .enable    (launch_ready & ~stall),
    .scan_en   (scan_en),
    .gated_clk (argument_clk)
  );

  gse_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // h = p[19:2] - 2**17 only inverts the top bit.
  always_ff @(posedge argument_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      argument_now[axis] <= {~record_pos[axis*POS_W + 19], record_pos[axis*POS_W + 2 +: COEF_W-1]};
    end
    base_y_now <= record_pos[POS_W + 20 +: 2] - 2'd1;
  end

  // W is evaluated in the first cycle of the slot and D in the next, so the leading coefficient
  // is chosen a cycle ahead and the multiplier sees no select.
  always_ff @(posedge stage_clk) begin
    first_phase <= launching;
    atom_now <= launching & (record_kind == KIND_ATOM);
    for (int offset = 0; offset < 4; offset++) begin
      lead_coefficient[offset] <= launching ? coefficients[offset][WEIGHT_TERMS-1]
                                            : coefficients[4 + offset][WEIGHT_TERMS-1];
    end
  end

  // SHARED DELAY LINES
  logic [6:1][2:0][COEF_W-1:0]   argument_line;
  logic                          derivative_now;
  logic [6:1]                    derivative_line;
  logic [OUTPUT_DELAY:1]         valid_line;
  logic [OUTPUT_DELAY:1][1:0]    base_y_line;

  always_ff @(posedge stage_clk) begin
    argument_line <= {argument_line[5:1], argument_now};
    derivative_line <= {derivative_line[5:1], derivative_now};
    base_y_line <= {base_y_line[OUTPUT_DELAY-1:1], base_y_now};
  end

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[OUTPUT_DELAY-1:1], atom_now};
    end
  end

  assign derivative_now = ~first_phase;
  assign weight_valid = valid_line[OUTPUT_DELAY];
  assign stencil_base_y = base_y_line[OUTPUT_DELAY];

  // STEP COEFFICIENTS
  // Step j adds c[3 - j], chosen for W or D a cycle ahead and shared by the three axes.
  logic [3:0][3:0][COEF_W-1:0] step_coefficient;      // offset, step
  logic [3:0]                  use_derivative;        // step

  assign use_derivative = {derivative_line[6], derivative_line[4], derivative_line[2], derivative_now};

  always_ff @(posedge stage_clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      for (int step = 0; step < 4; step++) begin
        step_coefficient[offset][step] <= use_derivative[step] ? coefficients[4 + offset][3 - step]
                                                               : coefficients[offset][3 - step];
      end
    end
  end

  // HORNER PIPELINES
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    for (genvar offset = 0; offset < 4; offset++) begin : g_offset
      gse_horner_unit u_unit (
        .clk              (clk),
        .stall            (stall),
        .scan_en          (scan_en),
        .argument         ({argument_line[6][axis], argument_line[4][axis], argument_line[2][axis], argument_now[axis]}),
        .lead_coefficient (lead_coefficient[offset]),
        .step_coefficient (step_coefficient[offset]),
        .weight_value     (weight_value[axis][offset]),
        .derivative_value (derivative_value[axis][offset])
      );
    end
  end

endmodule
