// ============================================================================
// skd_pkg.sv  --  shared sizes of the skip decoder
// ============================================================================

package skd_pkg;

  // ------------------------------------------------------------ sizing
  localparam int LANES              = 4;
  localparam int LANE_BITS          = $clog2(LANES + 1);

  // ------------------------------------------------------------ streams
  localparam int STREAM_BITS        = 256;
  localparam int SLOTS_PER_BEAT     = 8;
  localparam int VALUE_BITS         = 32;

  // ------------------------------------------------------------ page limits
  localparam int LEVEL_PAGE_BYTES   = 4096;
  localparam int VALUE_PAGE_BYTES   = 8192;
  localparam int MAX_ROWS           = 16384;
  localparam int COUNT_BITS         = 16;
  localparam int ROW_BITS           = 15;

  // ------------------------------------------------------------ memories
  localparam int LEVEL_LINE_BITS    = 128;
  localparam int VALUE_LINE_BITS    = 256;
  localparam int SELECT_LINE_BITS   = 256;
  localparam int RUN_WORD_BITS      = 64;
  localparam int RUN_TABLE_ENTRIES  = 512;

  // ------------------------------------------------------------ packer credits
  localparam int PACKER_QUEUE_DEPTH = 8;

  // ------------------------------------------------------------ error causes
  localparam int ERR_LVL_HEADER     = 0;
  localparam int ERR_LVL_OVERRUN    = 1;
  localparam int ERR_VAL_HEADER     = 2;
  localparam int ERR_VAL_OVERRUN    = 3;
  localparam int ERR_VAL_COUNT      = 4;
  localparam int ERR_SEL_LENGTH     = 5;
  localparam int ERR_LIMIT          = 6;
  localparam int ERROR_BITS         = 7;

endpackage
