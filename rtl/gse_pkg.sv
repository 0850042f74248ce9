// Shared sizes, record layouts and pipeline offsets of vallenar_gse and gse_tile.
package gse_pkg;

  // SIZING
  localparam int LANES = 2;                       // gather and correction lanes per tile (1 or 2)
  localparam int CYCLES_PER_ATOM = 4 / LANES;     // core cycles between atom slots

  // ARRAY
  localparam int ROWS = 4;
  localparam int COLUMNS = 4;
  localparam int TILES = ROWS * COLUMNS;

  // NUMBER FORMATS
  localparam int POS_W = 24;                      // unsigned 4.20 grid spacings
  localparam int CHARGE_W = 13;                   // signed integer
  localparam int COEF_W = 18;                     // signed Q2.15
  localparam int PHI_W = 32;                      // signed grid potential
  localparam int SUM_W = 40;                      // exact sums, two's complement
  localparam int FORCE_W = 32;                    // saturated output fields
  localparam int SHIFT_W = 5;                     // output rounding shift

  // RECORD KINDS (beat 0 bits 1:0)
  localparam logic [1:0] KIND_ATOM = 2'd0;
  localparam logic [1:0] KIND_GRID_LOAD = 2'd1;
  localparam logic [1:0] KIND_ATOM_LOAD = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // BEAT 0 FIELDS
  localparam int B0_KIND_LSB = 0;
  localparam int B0_X_LSB = 2;
  localparam int B0_Y_LSB = 26;
  localparam int B0_Z_LSB = 50;
  localparam int B0_CHARGE_LSB = 74;

  // BEAT 1 FIELDS
  localparam int B1_SLOT_W = 8;                   // bit 7 valid, bits 6:0 atom index
  localparam int B1_LOAD_ADDR_LSB = 0;            // 8-bit bank word address
  localparam int B1_LOAD_MASK_LSB = 8;            // 16-bit bank mask, bit k is bank k = 4y + x
  localparam int B1_LOAD_DATA_LSB = 64;           // 64-bit word

  // ATOM WAVE (row bus, after the row head)
  localparam int ROW_SLOT_W = COLUMNS * B1_SLOT_W;                        // the row's four slots
  localparam int ATOM_WAVE_W = 1 + 2 + 1 + 3 * POS_W + CHARGE_W + ROW_SLOT_W;

  // WEIGHT WAVE (row bus, after the row head)
  localparam int WEIGHT_WAVE_W = 1 + 4 * COEF_W * 2 + 2 * COEF_W + 4 * COEF_W * 2;

  // RING
  localparam int WEIGHT_POLYS = 8;                // W0..W3 then D0..D3
  localparam int WEIGHT_TERMS = 5;                // degree 4
  localparam int KERNEL_SEGMENTS = 8;
  localparam int KERNEL_TERMS = 4;                // cubic
  localparam int HEAD_RING_W = WEIGHT_POLYS * WEIGHT_TERMS * COEF_W + SHIFT_W;
  localparam int TILE_RING_W = KERNEL_SEGMENTS * KERNEL_TERMS * COEF_W;

  // PIPELINE OFFSETS, in core cycles that are not frozen
  localparam int WAVE_GAP = 9;                    // weight wave reaches a tile this long after the atom wave
  localparam int SUM_GAP = 17 + CYCLES_PER_ATOM;  // sum_in of the atom reaches the tile this long after the atom wave
  localparam int LATENCY = 31 + CYCLES_PER_ATOM;  // last beat accepted to force record presented

  // SCAN
  localparam int TILE_CORE_CHAINS = 8;
  localparam int TILE_CHAINS = TILE_CORE_CHAINS + 1;          // the last one is the ring_clk chain
  localparam int TOP_OWN_CORE_CHAINS = 8;
  localparam int TOP_OWN_CHAINS = TOP_OWN_CORE_CHAINS + 1;    // the last one is the ring_clk chain
  localparam int SCAN_CHAINS = ROWS * TILE_CHAINS + TOP_OWN_CHAINS;

endpackage
