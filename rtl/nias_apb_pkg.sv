// Register map of the APB configuration interface, shared by both sides of the crossing.
package nias_apb_pkg;

  // WORD ADDRESSES (byte offset / 4)
  localparam logic [6:0] WORD_ID              = 7'h00;  // 0x000
  localparam logic [6:0] WORD_CONFIG          = 7'h01;  // 0x004
  localparam logic [6:0] WORD_PATTERN_PERIOD  = 7'h02;  // 0x008
  localparam logic [6:0] WORD_COMMIT          = 7'h03;  // 0x00C
  localparam logic [6:0] WORD_SEED_BASE       = 7'h10;  // 0x040, eight words
  localparam logic [6:0] WORD_PATTERN_BASE    = 7'h20;  // 0x080, sixteen words
  localparam logic [6:0] WORD_CNT_MALFORMED   = 7'h40;  // 0x100
  localparam logic [6:0] WORD_CNT_MISMATCH    = 7'h41;  // 0x104
  localparam logic [6:0] WORD_CNT_EMPTY       = 7'h42;  // 0x108
  localparam logic [6:0] WORD_CNT_ORPHAN      = 7'h43;  // 0x10C
  localparam logic [6:0] WORD_CNT_ABORTED     = 7'h44;  // 0x110
  localparam logic [6:0] WORD_ERROR_FLAGS     = 7'h48;  // 0x120
  localparam logic [6:0] WORD_CORE_STATUS     = 7'h49;  // 0x124

  // Reload markers travel only over the crossing. Software accesses to these offsets
  // (0x1F8, 0x1FC) are unmapped and never reach the core.
  localparam logic [6:0] WORD_RELOAD_BEGIN    = 7'h7E;
  localparam logic [6:0] WORD_RELOAD_END      = 7'h7F;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE          = 32'h4E49_4153;
  localparam logic [15:0] NOISE_FLOOR_RESET = 16'h0010;
  localparam logic [4:0]  LLR_SHIFT_RESET   = 5'd8;

  // STATUS EVENTS (counter and flag index)
  localparam int EVENT_MALFORMED = 0;
  localparam int EVENT_MISMATCH  = 1;
  localparam int EVENT_EMPTY     = 2;
  localparam int EVENT_ORPHAN    = 3;
  localparam int EVENT_ABORTED   = 4;
  localparam int EVENTS          = 5;
  localparam int FLAG_HELD       = 5;  // ERROR_FLAGS bit without a counter

endpackage
