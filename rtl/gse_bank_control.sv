// Addressing, load writes and read capture of the tile's grid and atom banks.
module gse_bank_control
  import gse_pkg::*;
#(
  localparam int READ_GAP = 2 / LANES,
  localparam int GRID_SLOT = WAVE_GAP + 4,
  localparam int WEIGHT_STAGE = WAVE_GAP + 1,
  localparam int LOAD_COUNT = (GRID_SLOT - CYCLES_PER_ATOM - 1) / CYCLES_PER_ATOM + 1,
  localparam int ADDRESS_FIRST = (GRID_SLOT - 2) % CYCLES_PER_ATOM + 1,   // last stage loads just before the first read
  localparam int ADDRESS_COUNT = (GRID_SLOT - 1 - ADDRESS_FIRST) / CYCLES_PER_ATOM + 1,
  localparam int KX_TAP = (WEIGHT_STAGE - ADDRESS_FIRST - 1) / CYCLES_PER_ATOM
) (
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic [1:0]            tile_x,
  input  logic [1:0]            tile_y,

  input  logic [11:0]           wave_cell,         // integer parts of z, y and x in the wave register
  input  logic [63:0]           wave_word,         // load word in the wave register
  input  logic [7:0]            wave_load_address,
  input  logic [7:0]            pair_slot,         // this tile's neighbour slot
  input  logic                  atom_load_first,   // atom load for this tile in the wave register

  input  logic [SUM_GAP:1]      atom_stage,
  input  logic [GRID_SLOT:1]    grid_load_stage,
  input  logic [SUM_GAP:1]      atom_clk,
  input  logic [LOAD_COUNT-1:0] load_clk,
  input  logic                  grid_word_clk,

  output logic [1:0]            kx,                // x offset of this tile in the atom's stencil
  output logic [2*POS_W-1:0]    atom_word,         // atom bank word, the cycle after each read
  output logic [63:0]           grid_word          // grid bank word, registered
);

  // STENCIL POSITION OF THIS TILE
  function automatic logic [1:0] column(input logic [3:0] base, input logic [1:0] offset);
    return 2'((base + {2'b00, offset}) >> 2);
  endfunction

  logic [3:0] base_x;
  logic [3:0] base_y;
  logic [3:0] base_z;
  logic [1:0] offset_x;
  logic [1:0] offset_y;

  assign base_x = wave_cell[3:0] - 4'd1;
  assign base_y = wave_cell[7:4] - 4'd1;
  assign base_z = wave_cell[11:8] - 4'd1;
  assign offset_x = tile_x - base_x[1:0];
  assign offset_y = tile_y - base_y[1:0];

  // GRID ADDRESS CHAIN
  logic [ADDRESS_COUNT-1:0]       address_clk;
  logic [ADDRESS_COUNT-1:0][9:0]  address_stage;
  logic [7:0]                     grid_address;

  for (genvar i = 0; i < ADDRESS_COUNT; i++) begin : g_address_clk
    assign address_clk[i] = atom_clk[ADDRESS_FIRST + i*CYCLES_PER_ATOM];
  end

  gse_tile_chain #(
    .WIDTH (10),
    .COUNT (ADDRESS_COUNT)
  ) u_address_chain (
    .stage_clk (address_clk),
    .source    ({offset_x, column(base_y, offset_y), column(base_x, offset_x), base_z}),
    .stage     (address_stage)
  );

  assign kx = address_stage[KX_TAP][9:8];
  assign grid_address = address_stage[ADDRESS_COUNT-1][7:0];

  // GRID LOAD CHAIN
  logic [LOAD_COUNT-1:0][71:0] load_stage;

  gse_tile_chain #(
    .WIDTH (72),
    .COUNT (LOAD_COUNT)
  ) u_load_chain (
    .stage_clk (load_clk),
    .source    ({wave_load_address, wave_word}),
    .stage     (load_stage)
  );

  // GRID BANK
  logic       grid_write;
  logic       grid_second;
  logic       grid_access;
  logic [7:0] grid_bank_address;
  logic [63:0] grid_read_word;

  assign grid_write = grid_load_stage[GRID_SLOT];
  assign grid_second = atom_stage[GRID_SLOT+READ_GAP];
  assign grid_access = grid_write | atom_stage[GRID_SLOT] | grid_second;

  always_comb begin
    if (grid_write) begin
      grid_bank_address = load_stage[LOAD_COUNT-1][71:64];
    end else if (grid_second) begin
      grid_bank_address = {grid_address[7:4], grid_address[3:0] + 4'd2};
    end else begin
      grid_bank_address = grid_address;
    end
  end

  gse_bank_port u_grid_bank (
    .core_clk   (core_clk),
    .reset      (reset),
    .stall      (stall),
    .scan_en    (scan_en),
    .access     (grid_access),
    .write      (grid_write),
    .address    (grid_bank_address),
    .write_data (load_stage[LOAD_COUNT-1][63:0]),
    .read_word  (grid_read_word)
  );

  always_ff @(posedge grid_word_clk) begin
    grid_word <= grid_read_word;
  end

  // ATOM BANK
  // Both reads take the index from the wave register, which holds it for the whole slot.
  logic        atom_second;
  logic        atom_access;
  logic [7:0]  atom_bank_address;
  // Bits 63:48 of an atom word are not defined by the record layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] atom_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign atom_second = atom_stage[1+READ_GAP];
  assign atom_access = atom_load_first | (pair_slot[7] & (atom_stage[1] | atom_second));
  assign atom_bank_address = atom_load_first ? wave_load_address : {pair_slot[6:0], atom_second};

  gse_bank_port u_atom_bank (
    .core_clk   (core_clk),
    .reset      (reset),
    .stall      (stall),
    .scan_en    (scan_en),
    .access     (atom_access),
    .write      (atom_load_first),
    .address    (atom_bank_address),
    .write_data (wave_word),
    .read_word  (atom_read_word)
  );

  assign atom_word = atom_read_word[2*POS_W-1:0];

endmodule
