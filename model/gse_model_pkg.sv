// Bit-exact reference model of vallenar_gse: bank and ring state, loads, force records and ring images.
package gse_model_pkg;

  import gse_pkg::*;

`include "gse_coefficients.svh"

  localparam int BANK_WORDS = 256;
  localparam int RING_W = HEAD_RING_W + TILES * TILE_RING_W;
  localparam longint CUTOFF_R2 = 64'sd1 <<< 22;                 // 4.0 squared spacings in 8.20

  typedef logic signed [COEF_W-1:0] coef_t;
  typedef coef_t weight_set_t [WEIGHT_POLYS][WEIGHT_TERMS];
  typedef coef_t kernel_set_t [KERNEL_SEGMENTS][KERNEL_TERMS];
  typedef kernel_set_t kernel_sets_t [TILES];

  // STATE
  logic [63:0] grid_bank [TILES][BANK_WORDS];
  logic [63:0] atom_bank [TILES][BANK_WORDS];
  weight_set_t weight_coef;
  logic [SHIFT_W-1:0] output_shift;
  kernel_sets_t kernel_coef;

  // values being prepared for the ring, copied into the state by a commit
  weight_set_t next_weight_coef;
  logic [SHIFT_W-1:0] next_output_shift;
  kernel_sets_t next_kernel_coef;

  // ARITHMETIC PRIMITIVES
  // Functions that touch no package state are kept out of line, which keeps the compiled bench small.

  function automatic longint rne(longint value, int shift);
    /* verilator no_inline_task */
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint wrap(longint value, int width);
    /* verilator no_inline_task */
    return (value <<< (64 - width)) >>> (64 - width);
  endfunction

  function automatic longint sat32(longint value);
    /* verilator no_inline_task */
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic longint signed_field(logic [63:0] word, int lsb, int width);
    /* verilator no_inline_task */
    return wrap(longint'(word >> lsb), width);
  endfunction

  // POLYNOMIALS

  function automatic longint weight_poly(int poly, longint h);
    longint acc;
    acc = longint'(weight_coef[poly][WEIGHT_TERMS - 1]);
    for (int j = WEIGHT_TERMS - 2; j >= 0; j--) begin
      acc = wrap(rne(acc * h, 18) + longint'(weight_coef[poly][j]), COEF_W);
    end
    return acc;
  endfunction

  function automatic longint kernel_poly(int tile, int segment, longint h);
    longint acc;
    acc = longint'(kernel_coef[tile][segment][KERNEL_TERMS - 1]);
    for (int j = KERNEL_TERMS - 2; j >= 0; j--) begin
      acc = wrap(rne(acc * h, 18) + longint'(kernel_coef[tile][segment][j]), COEF_W);
    end
    return acc;
  endfunction

  function automatic longint product18(longint a, longint b);
    /* verilator no_inline_task */
    return wrap(rne(a * b, 15), COEF_W);
  endfunction

  // POSITION HELPERS

  function automatic int stencil_base(logic [POS_W-1:0] position);
    /* verilator no_inline_task */
    return (int'(position[23:20]) + 15) % 16;
  endfunction

  function automatic longint poly_argument(logic [POS_W-1:0] position);
    /* verilator no_inline_task */
    return longint'(position[19:2]) - (64'sd1 <<< 17);
  endfunction

  function automatic longint displacement(logic [POS_W-1:0] atom, logic [POS_W-1:0] neighbour);
    /* verilator no_inline_task */
    return wrap(longint'(atom) - longint'(neighbour), POS_W);
  endfunction

  function automatic longint square_r2(longint d);
    /* verilator no_inline_task */
    return rne(d * d, 20);
  endfunction

  // word of the first (which = 0) or second column read of a tile
  function automatic logic [7:0] grid_word_address(logic [255:0] beat0, int tile, int which);
    /* verilator no_inline_task */
    int base_x;
    int base_y;
    int base_z;
    int x0;
    int y0;
    base_x = stencil_base(beat0[B0_X_LSB +: POS_W]);
    base_y = stencil_base(beat0[B0_Y_LSB +: POS_W]);
    base_z = stencil_base(beat0[B0_Z_LSB +: POS_W]);
    x0 = (base_x + (tile % 4 - base_x + 16) % 4) % 16;
    y0 = (base_y + (tile / 4 - base_y + 16) % 4) % 16;
    return {2'(y0 >> 2), 2'(x0 >> 2), 4'((base_z + 2 * which) % 16)};
  endfunction

  // LOADS

  function automatic void apply_load(logic [255:0] beat0, logic [255:0] beat1);
    logic [1:0] kind;
    logic [7:0] address;
    logic [15:0] mask;
    logic [63:0] word;
    kind = beat0[B0_KIND_LSB +: 2];
    address = beat1[B1_LOAD_ADDR_LSB +: 8];
    mask = beat1[B1_LOAD_MASK_LSB +: 16];
    word = beat1[B1_LOAD_DATA_LSB +: 64];
    for (int k = 0; k < TILES; k++) begin
      if (mask[k] && kind == KIND_GRID_LOAD) begin
        grid_bank[k][address] = word;
      end
      if (mask[k] && kind == KIND_ATOM_LOAD) begin
        atom_bank[k][address] = word;
      end
    end
  endfunction

  // FORCE RECORD

  function automatic logic [127:0] force_record(logic [255:0] beat0, logic [255:0] beat1);
    logic [POS_W-1:0] position [3];
    longint charge;
    int base [3];
    longint h [3];
    longint w [3][4];
    longint dw [3][4];
    longint total [4];
    logic [127:0] result;

    position[0] = beat0[B0_X_LSB +: POS_W];
    position[1] = beat0[B0_Y_LSB +: POS_W];
    position[2] = beat0[B0_Z_LSB +: POS_W];
    charge = wrap(longint'(beat0[B0_CHARGE_LSB +: CHARGE_W]), CHARGE_W);

    // weights on each axis
    for (int axis = 0; axis < 3; axis++) begin
      base[axis] = stencil_base(position[axis]);
      h[axis] = poly_argument(position[axis]);
      for (int k = 0; k < 4; k++) begin
        w[axis][k] = weight_poly(k, h[axis]);
        dw[axis][k] = weight_poly(4 + k, h[axis]);
      end
    end

    for (int c = 0; c < 4; c++) begin
      total[c] = 0;
    end

    for (int ty = 0; ty < ROWS; ty++) begin
      for (int tx = 0; tx < COLUMNS; tx++) begin
        int tile;
        int kx;
        int ky;
        logic [7:0] address0;
        logic [7:0] address1;
        longint phi [4];
        longint wxy;
        longint dxy;
        longint xdy;
        longint gathered [4];
        longint correction [3];
        logic [7:0] slot;

        tile = 4 * ty + tx;
        kx = (tx - base[0] + 16) % 4;
        ky = (ty - base[1] + 16) % 4;

        // gather
        address0 = grid_word_address(beat0, tile, 0);
        address1 = grid_word_address(beat0, tile, 1);
        phi[0] = signed_field(grid_bank[tile][address0], 0, PHI_W);
        phi[1] = signed_field(grid_bank[tile][address0], 32, PHI_W);
        phi[2] = signed_field(grid_bank[tile][address1], 0, PHI_W);
        phi[3] = signed_field(grid_bank[tile][address1], 32, PHI_W);
        wxy = product18(w[0][kx], w[1][ky]);
        dxy = product18(dw[0][kx], w[1][ky]);
        xdy = product18(w[0][kx], dw[1][ky]);
        for (int c = 0; c < 4; c++) begin
          gathered[c] = 0;
        end
        for (int kz = 0; kz < 4; kz++) begin
          gathered[0] += rne(phi[kz] * product18(wxy, w[2][kz]), 15);
          gathered[1] += rne(phi[kz] * product18(dxy, w[2][kz]), 15);
          gathered[2] += rne(phi[kz] * product18(xdy, w[2][kz]), 15);
          gathered[3] += rne(phi[kz] * product18(wxy, dw[2][kz]), 15);
        end

        // pair correction
        for (int c = 0; c < 3; c++) begin
          correction[c] = 0;
        end
        slot = beat1[B1_SLOT_W * tile +: B1_SLOT_W];
        if (slot[7]) begin
          logic [63:0] word0;
          logic [63:0] word1;
          logic [POS_W-1:0] neighbour [3];
          longint charge_n;
          longint d [3];
          longint r2;
          word0 = atom_bank[tile][{slot[6:0], 1'b0}];
          word1 = atom_bank[tile][{slot[6:0], 1'b1}];
          neighbour[0] = word0[23:0];
          neighbour[1] = word0[47:24];
          neighbour[2] = word1[23:0];
          charge_n = signed_field(word1, 24, CHARGE_W);
          r2 = 0;
          for (int axis = 0; axis < 3; axis++) begin
            d[axis] = displacement(position[axis], neighbour[axis]);
            r2 += square_r2(d[axis]);
          end
          if (r2 < CUTOFF_R2) begin
            longint kernel_value;
            kernel_value = kernel_poly(tile, int'(r2 >>> 19) % 8, ((r2 >>> 1) % (64'sd1 <<< 18)) - (64'sd1 <<< 17));
            for (int axis = 0; axis < 3; axis++) begin
              correction[axis] = rne(kernel_value * d[axis], 15) * charge_n;
            end
          end
        end

        total[0] = wrap(total[0] + gathered[0], SUM_W);
        for (int c = 1; c < 4; c++) begin
          total[c] = wrap(total[c] + wrap(gathered[c] - correction[c - 1], SUM_W), SUM_W);
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      result[32 * c +: 32] = 32'(sat32(rne(total[c] * charge, int'(output_shift))));
    end
    return result;
  endfunction

  // RING

  // Bit i of the image is the i-th bit sent on ring_in. The chain is {head, tile 0, ..., tile 15}
  // with bit 0 of tile 15 nearest ring_out, so the image sends tile 15 first and the head last.
  function automatic logic [RING_W-1:0] ring_image();
    logic [RING_W-1:0] image;
    for (int q = 0; q < WEIGHT_POLYS; q++) begin
      for (int j = 0; j < WEIGHT_TERMS; j++) begin
        image[TILES * TILE_RING_W + COEF_W * (WEIGHT_TERMS * q + j) +: COEF_W] = next_weight_coef[q][j];
      end
    end
    image[RING_W - 1 -: SHIFT_W] = next_output_shift;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int s = 0; s < KERNEL_SEGMENTS; s++) begin
        for (int j = 0; j < KERNEL_TERMS; j++) begin
          image[TILE_RING_W * (TILES - 1 - tile) + COEF_W * (KERNEL_TERMS * s + j) +: COEF_W] = next_kernel_coef[tile][s][j];
        end
      end
    end
    return image;
  endfunction

  function automatic void commit();
    for (int q = 0; q < WEIGHT_POLYS; q++) begin
      for (int j = 0; j < WEIGHT_TERMS; j++) begin
        weight_coef[q][j] = next_weight_coef[q][j];
      end
    end
    output_shift = next_output_shift;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int s = 0; s < KERNEL_SEGMENTS; s++) begin
        for (int j = 0; j < KERNEL_TERMS; j++) begin
          kernel_coef[tile][s][j] = next_kernel_coef[tile][s][j];
        end
      end
    end
  endfunction

  // FITTED SETS

  function automatic void stage_fitted();
    for (int q = 0; q < WEIGHT_POLYS; q++) begin
      for (int j = 0; j < WEIGHT_TERMS; j++) begin
        next_weight_coef[q][j] = FIT_WEIGHT_COEF[q][j];
      end
    end
    next_output_shift = SHIFT_W'(FIT_OUTPUT_SHIFT);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int s = 0; s < KERNEL_SEGMENTS; s++) begin
        for (int j = 0; j < KERNEL_TERMS; j++) begin
          next_kernel_coef[tile][s][j] = FIT_KERNEL_COEF[s][j];
        end
      end
    end
  endfunction

endpackage
