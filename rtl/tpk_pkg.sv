package tpk_pkg;

  // lane count: four records per beat, one leaf per four cycles
  localparam int LANES = 4;

  localparam int MAX_VERTS = 16;
  localparam int MAX_TRIS = 12;
  localparam int BLOCK_BITS = 1024;
  localparam int HEADER_BITS = 109;

  // input beat fields
  localparam int VTX_REC_BITS = 120;
  localparam int VTX_VALID_LSB = 480;
  localparam int VTX_LAST_BIT = 484;
  localparam int VTX_LEAF_LSB = 485;
  localparam int TRI_REC_BITS = 72;
  localparam int TRI_VALID_LSB = 216;
  localparam int TRI_LAST_BIT = 219;
  localparam int TRI_LEAF_LSB = 220;
  localparam int TRI_FLAGS_LSB = 247;
  localparam int LEAF_ID_BITS = 27;

  // malformed-leaf causes, as carried in the error block
  localparam int CAUSE_BITS = 7;
  localparam int CAUSE_VERTS = 0;
  localparam int CAUSE_TRIS = 1;
  localparam int CAUSE_ID = 2;
  localparam int CAUSE_NONFINITE = 3;
  localparam int CAUSE_RECIP = 4;
  localparam int CAUSE_LEAF = 5;
  localparam int CAUSE_EMPTY = 6;

  // configuration bytes and their reset values
  typedef struct packed {
    logic [31:0] seed;
    logic [7:0] format;
    logic [7:0] depth;
  } cfg_t;

  localparam cfg_t CFG_RESET = '{seed: 32'h0, format: 8'h00, depth: 8'h04};

  // leaf input to quantizer lanes, one beat
  typedef struct packed {
    logic [7:0] seq;
    logic [1:0] beat;
    logic last;
    logic [3:0] rec_valid;
    logic [3:0][95:0] pos;
    logic [191:0] box;
  } vtx_beat_t;

  // quantizer lane to dedup, one record
  typedef struct packed {
    logic [7:0] seq;
    logic [1:0] beat;
    logic last;
    logic rec_valid;
    logic [47:0] code;
  } lane_out_t;

  // dedup to the packer's vertex store, one beat of codes
  typedef struct packed {
    logic [7:0] seq;
    logic [1:0] beat;
    logic [3:0][47:0] code;
  } code_beat_t;

  // dedup to strip former, one leaf
  typedef struct packed {
    logic [7:0] seq;
    logic [15:0] slot_valid;
    logic [15:0][3:0] canon;
  } dedup_leaf_t;

  // one triangle between leaf input, strip former and packer
  typedef struct packed {
    logic valid;
    logic [3:0] index;
    logic [2:0] flags;
    logic [2:0][3:0] slot;
  } tri_t;

  // leaf input to strip former, one triangle beat; leaf_id and cause are
  // final on the last beat of the leaf
  typedef struct packed {
    logic [7:0] seq;
    logic [1:0] beat;
    logic last;
    logic [LEAF_ID_BITS-1:0] leaf_id;
    logic [CAUSE_BITS-1:0] cause;
    tri_t [2:0] tris;
  } tri_beat_t;

  // strip former to packer, one leaf in strip order
  typedef struct packed {
    logic [7:0] seq;
    logic [LEAF_ID_BITS-1:0] leaf_id;
    logic [CAUSE_BITS-1:0] cause;
    logic [3:0] count;
    tri_t [MAX_TRIS-1:0] tris;
  } strip_leaf_t;

endpackage
