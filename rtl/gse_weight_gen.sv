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
  // load the atom wave's registers. Every Horner pipeline gets its own copy of the digits and of
  // the leading coefficient, because each bit drives a whole row of the product.
  localparam int DIGITS = COEF_W / 2;

  logic                                   launching;
  logic                                   argument_clk;
  logic                                   stage_clk;
  logic [2:0][3:0][DIGITS-1:0][2:0]       argument_first;     // axis, offset, Booth digit, select
  logic [3:1][2:0][3:0][DIGITS-1:0][2:0]  argument_later;     // step, axis, offset
  logic [3:1][2:0][DIGITS-1:0][2:0]       argument_pass;      // step, axis: the stage before the step's copies
  logic [1:0]                             base_y_now;
  logic                                   first_phase;        // the record was launched in the previous cycle
  logic                                   atom_now;
  logic [2:0][3:0][COEF_W-1:0]            lead_coefficient;   // axis, offset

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

  // BOOTH DIGITS
  // h is the same for every step and polynomial of an axis, so its radix-4 digits are formed once
  // here. A digit selects one or two times the accumulator and may negate it.
  function automatic logic [DIGITS-1:0][2:0] booth_digits(input logic [COEF_W-1:0] value);
    logic high;
    logic middle;
    logic low;
    for (int digit = 0; digit < DIGITS; digit++) begin
      high = value[2 * digit + 1];
      middle = value[2 * digit];
      low = (digit == 0) ? 1'b0 : value[2 * digit - 1];
      booth_digits[digit][0] = middle ^ low;
      booth_digits[digit][1] = (high & ~middle & ~low) | (~high & middle & low);
      booth_digits[digit][2] = high & ~(middle & low);
    end
  endfunction

  // h = p[19:2] - 2**17 only inverts the top bit.
  always_ff @(posedge argument_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int offset = 0; offset < 4; offset++) begin
        argument_first[axis][offset] <= booth_digits({~record_pos[axis*POS_W + 19],
                                                        record_pos[axis*POS_W + 2 +: COEF_W-1]});
      end
    end
    base_y_now <= record_pos[POS_W + 20 +: 2] - 2'd1;
  end

  // W is evaluated in the first cycle of the slot and D in the next, so the leading coefficient
  // is chosen a cycle ahead and the multiplier sees no select.
  always_ff @(posedge stage_clk) begin
    first_phase <= launching;
    atom_now <= launching & (record_kind == KIND_ATOM);
    for (int axis = 0; axis < 3; axis++) begin
      for (int offset = 0; offset < 4; offset++) begin
        lead_coefficient[axis][offset] <= launching ? coefficients[offset][WEIGHT_TERMS-1]
                                                    : coefficients[4 + offset][WEIGHT_TERMS-1];
      end
    end
  end

  // DELAY LINES
  logic                          derivative_now;
  logic [6:1]                    derivative_line;
  logic [OUTPUT_DELAY:1]         valid_line;
  logic [OUTPUT_DELAY:1][1:0]    base_y_line;

  always_ff @(posedge stage_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      argument_pass[1][axis] <= argument_first[axis][0];
      argument_pass[2][axis] <= argument_later[1][axis][0];
      argument_pass[3][axis] <= argument_later[2][axis][0];
    end
    for (int step = 1; step < 4; step++) begin
      for (int axis = 0; axis < 3; axis++) begin
        for (int offset = 0; offset < 4; offset++) begin
          argument_later[step][axis][offset] <= argument_pass[step][axis];
        end
      end
    end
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
        .argument         ({argument_later[3][axis][offset], argument_later[2][axis][offset],
                             argument_later[1][axis][offset], argument_first[axis][offset]}),
        .lead_coefficient (lead_coefficient[axis][offset]),
        .step_coefficient (step_coefficient[offset]),
        .weight_value     (weight_value[axis][offset]),
        .derivative_value (derivative_value[axis][offset])
      );
    end
  end

endmodule
