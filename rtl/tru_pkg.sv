// Daphnis-TRU shared constants

package tru_pkg;

  // sizing
  localparam int SLOTS = 8;
  localparam int QUADS = 8;
  localparam int CREDITS = 12;
  localparam int SUBCORES = 4;

  // slot tag {subcore, slot, quad}
  localparam int TAG_W = 9;

  // issue descriptor fields
  localparam int DESC_HANDLE_LO = 0;
  localparam int DESC_TEX_W_LO = 20;
  localparam int DESC_TEX_H_LO = 24;
  localparam int DESC_TILE_W_LO = 28;
  localparam int DESC_TILE_H_LO = 32;
  localparam int DESC_MAX_LOD_LO = 36;
  localparam int DESC_REQ_LOD_LO = 40;
  localparam int DESC_ACTIVE_LO = 48;
  localparam int DESC_SAMPLER_LO = 52;

  // reissue descriptor fields
  localparam int RSQ_HANDLE_LO = 0;
  localparam int RSQ_SAMPLER_LO = 20;
  localparam int RSQ_LOD_LO = 32;
  localparam int RSQ_MASK_LO = 36;
  localparam int RSQ_NUMBER_LO = 40;
  localparam int RSQ_MAX_LOD_LO = 42;
  localparam int RSQ_REQ_LOD_LO = 46;
  localparam int RSQ_SLOT_LO = 54;
  localparam int RSQ_QUAD_LO = 58;
  localparam int RSQ_FINAL_BIT = 61;
  localparam int RSQ_SUBCORE_LO = 62;

  // feedback record fields
  localparam int FBR_W = 40;
  localparam int FBR_HANDLE_LO = 0;
  localparam int FBR_TILE_X_LO = 20;
  localparam int FBR_TILE_Y_LO = 28;
  localparam int FBR_LOD_LO = 36;

  // residency codes
  localparam logic [1:0] CODE_RESIDENT = 2'b00;
  localparam logic [1:0] CODE_FALLBACK = 2'b01;
  localparam logic [1:0] CODE_ZERO = 2'b10;
  localparam logic [1:0] CODE_SPARE = 2'b11;

  // reissue limit
  localparam int MAX_REISSUES = 3;

endpackage
