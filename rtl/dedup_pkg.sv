package dedup_pkg;

  // field widths
  localparam int JOB_W    = 16;
  localparam int OFFSET_W = 16;
  localparam int LEN_W    = 12;
  localparam int TAG_W    = 96;
  localparam int SET_W    = 8;
  localparam int SLOT_W   = 4;
  localparam int COUNT_W  = 22;
  localparam int REF_W    = 24;

  // descriptor: {ref, final, hit, length, offset, job}
  localparam int DESC_W   = REF_W + 2 + LEN_W + OFFSET_W + JOB_W;

  // chunking
  localparam int MIN_CHUNK = 128;
  localparam int MAX_CHUNK = 2048;

  // staging: six banks of 256 words of 16 bytes
  localparam int BANKS      = 6;
  localparam int BANK_ROWS  = 256;
  localparam int STAGE_WORDS = BANKS * BANK_ROWS;

  // credits each engine holds for descriptors in the merge queue
  localparam int DESC_CREDITS = 4;

  // scan chains: engine core chains, then one ring chain
  localparam int ENGINE_CORE_CHAINS = 11;
  localparam int ENGINE_CHAINS      = ENGINE_CORE_CHAINS + 1;
  localparam int TOP_OWN_CHAINS     = 9;
  localparam int TOP_CHAINS         = 4 * ENGINE_CHAINS + TOP_OWN_CHAINS;

  // ring packet
  localparam logic [1:0] RING_OP_WRITE = 2'b01;
  localparam logic [1:0] RING_OP_READ  = 2'b10;

  // top node registers
  localparam logic [7:0] TOP_REG_ID          = 8'h00;
  localparam logic [7:0] TOP_REG_STATUS      = 8'h01;
  localparam logic [7:0] TOP_REG_CONTROL     = 8'h02;
  localparam logic [7:0] TOP_REG_JOBS        = 8'h03;
  localparam logic [7:0] TOP_REG_DESCRIPTORS = 8'h04;

  // engine node registers; 0x07 and 0x08 are kept spare
  localparam logic [7:0] ENG_REG_ID     = 8'h00;
  localparam logic [7:0] ENG_REG_STATUS = 8'h01;
  localparam logic [7:0] ENG_REG_SEED   = 8'h02;
  localparam logic [7:0] ENG_REG_MASK   = 8'h03;
  localparam logic [7:0] ENG_REG_CHUNKS = 8'h04;
  localparam logic [7:0] ENG_REG_HITS   = 8'h05;
  localparam logic [7:0] ENG_REG_BYTES  = 8'h06;

  localparam logic [31:0] TOP_ID_VALUE    = 32'h4A44_5400;
  localparam logic [31:0] ENG_ID_VALUE    = 32'h4A44_4500;
  localparam logic [31:0] SEED_DEFAULT    = 32'h243F_6A88;
  localparam logic [31:0] MASK_DEFAULT    = 32'hFF80_0000;
  localparam logic [31:0] GEAR_ZERO_START = 32'h9E37_79B9;

endpackage
