// Shared constants of the Mandola-HJP engine.
package mandola_pkg;

  // WIDTHS
  localparam int ROW_W       = 128;
  localparam int KEY_W       = 64;
  localparam int ROW_ID_W    = 40;
  localparam int SLOT_W      = 7;
  localparam int ENTRY_W     = 10;
  localparam int BUCKET_W    = 10;
  localparam int COUNT_W     = 24;
  localparam int HEAD_W      = 16;
  localparam int WORD_W      = 8;     // bank and head-table word address
  localparam int NUM_SLOTS   = 128;
  localparam int NUM_BANKS   = 4;
  localparam int NUM_ENTRIES = 1024;

  // INGRESS OPCODES
  localparam logic [3:0] OP_BUILD_START = 4'd1;
  localparam logic [3:0] OP_BUILD_ROW   = 4'd2;
  localparam logic [3:0] OP_PROBE_ROW   = 4'd3;
  localparam logic [3:0] OP_PROBE_END   = 4'd4;

  // INGRESS FIELDS
  localparam int OPCODE_LSB          = 124;
  localparam int KEY_LSB             = 0;
  localparam int ROW_ID_LSB          = 64;
  localparam int NULL_BIT            = 104;
  localparam int MODE_BIT            = 0;
  localparam int NOT_EXISTS_MODE_BIT = 1;

  // EGRESS ROW KINDS
  localparam logic [3:0] KIND_SURVIVOR    = 4'd1;
  localparam logic [3:0] KIND_MATCH       = 4'd2;
  localparam logic [3:0] KIND_NULL_PADDED = 4'd3;
  localparam logic [3:0] KIND_TRAILER     = 4'd15;

  // EGRESS FIELDS
  localparam int KIND_LSB          = 124;
  localparam int PROBE_ID_LSB      = 0;
  localparam int SURVIVOR_KEY_LSB  = 40;
  localparam int SURVIVOR_NULL_BIT = 104;
  localparam int BUILD_ID_LSB      = 40;
  localparam int PROBE_COUNT_LSB   = 0;
  localparam int RESULT_COUNT_LSB  = 24;
  localparam int OVERFLOW_BIT      = 48;
  localparam int HELD_NULL_BIT     = 49;
  localparam int BUILD_EMPTY_BIT   = 50;
  localparam int JOIN_MODE_BIT     = 51;
  localparam int ABORT_BIT         = 52;
  localparam int NOT_EXISTS_BIT    = 53;

  // ENTRY WORD
  localparam int ENTRY_KEY_LSB    = 0;
  localparam int ENTRY_ROW_ID_LSB = 64;
  localparam int ENTRY_NEXT_LSB   = 104;
  localparam int ENTRY_NEXT_VALID = 114;

  // HEAD WORD
  localparam int HEAD_VALID_BIT = 15;

  // HASH MASKS
  localparam logic [BUCKET_W*KEY_W-1:0] HASH_MASK = {
    64'hC2B2_AE3D_27D4_EB4F,
    64'h1D8E_4E27_C47D_124F,
    64'h5899_65CC_7537_4CC3,
    64'h8EBC_6AF0_9C88_C6E3,
    64'hE703_7ED1_A0B4_28DB,
    64'hA076_1D64_78BD_642F,
    64'hD6E8_FEB8_6659_FD93,
    64'h94D0_49BB_1331_11EB,
    64'hBF58_476D_1CE4_E5B9,
    64'h9E37_79B9_7F4A_7C15
  };

  // GRAY CODE
  function automatic logic [SLOT_W:0] binary_to_gray(input logic [SLOT_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [SLOT_W:0] gray_to_binary(input logic [SLOT_W:0] gray);
    logic [SLOT_W:0] value;
    value[SLOT_W] = gray[SLOT_W];
    for (int i = SLOT_W - 1; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

endpackage
