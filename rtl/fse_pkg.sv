// ----------------------------------------------------------------------------
// fse_pkg.sv  Field positions and sizes used by every unit
// ----------------------------------------------------------------------------

package fse_pkg;

  // --------------------------------------------------------------------------
  // Record, 64 bits at the top's inputs
  // --------------------------------------------------------------------------

  localparam int REC_BITS          = 64;
  localparam int REC_ADDR_LSB      = 52;
  localparam int REC_ADDR_BITS     = 12;
  localparam int REC_TS_LSB        = 20;
  localparam int REC_TS_BITS       = 32;
  localparam int REC_LEN_LSB       = 6;
  localparam int REC_LEN_BITS      = 14;
  localparam int REC_EOF           = 5;

  // --------------------------------------------------------------------------
  // Record on the slice link (rin_data), flow address bits 11:2
  // --------------------------------------------------------------------------

  localparam int RIN_BITS          = 57;
  localparam int RIN_ADDR_LSB      = 47;
  localparam int RIN_ADDR_BITS     = 10;
  localparam int RIN_TS_LSB        = 15;
  localparam int RIN_TS_BITS       = 32;
  localparam int RIN_LEN_LSB       = 1;
  localparam int RIN_LEN_BITS      = 14;
  localparam int RIN_EOF           = 0;

  // --------------------------------------------------------------------------
  // Flow word, 384 bits, bits 128k+127:128k in SRAM k
  // --------------------------------------------------------------------------

  localparam int WORD_BITS             = 384;
  localparam int WORD_VALID            = 0;
  localparam int WORD_LAST_TS_LSB      = 1;
  localparam int WORD_LAST_TS_BITS     = 32;
  localparam int WORD_PKT_COUNT_LSB    = 33;
  localparam int WORD_PKT_COUNT_BITS   = 32;
  localparam int WORD_BYTE_COUNT_LSB   = 65;
  localparam int WORD_BYTE_COUNT_BITS  = 40;
  localparam int WORD_MIN_SIZE_LSB     = 105;
  localparam int WORD_MAX_SIZE_LSB     = 119;
  localparam int WORD_SIZE_BITS        = 14;
  localparam int WORD_MIN_GAP_LSB      = 133;
  localparam int WORD_MAX_GAP_LSB      = 165;
  localparam int WORD_GAP_BITS         = 32;
  localparam int WORD_SIZE_HIST_LSB    = 197;
  localparam int WORD_GAP_HIST_LSB     = 269;
  localparam int WORD_HIST_BITS        = 72;
  localparam int WORD_BURST_COUNT_LSB  = 341;
  localparam int WORD_BURST_COUNT_BITS = 12;
  localparam int WORD_CUR_RUN_LSB      = 353;
  localparam int WORD_LONG_RUN_LSB     = 361;
  localparam int WORD_RUN_BITS         = 8;
  localparam int WORD_SPARE_LSB        = 369;
  localparam int WORD_SPARE_BITS       = 15;

  // Every field of the base revision lies in bits 340:0, and the rest are zero
  localparam int WORD_BASE_BITS        = 341;

  // Histogram bins
  localparam int HIST_BINS             = 8;
  localparam int HIST_BIN_BITS         = 9;

  // --------------------------------------------------------------------------
  // Feature vector, 384 bits, beat k holds bits 128k+127:128k
  // --------------------------------------------------------------------------

  localparam int VEC_BITS              = 384;
  localparam int VEC_BEATS             = 3;
  localparam int BEAT_BITS             = 128;
  localparam int VEC_ADDR_LSB          = 0;
  localparam int VEC_ADDR_BITS         = 12;
  localparam int VEC_REASON_LSB        = 12;
  localparam int VEC_REASON_BITS       = 2;
  localparam int VEC_SATURATED         = 14;
  localparam int VEC_SPARE             = 15;
  localparam int VEC_LAST_TS_LSB       = 16;
  localparam int VEC_PKT_COUNT_LSB     = 48;
  localparam int VEC_BYTE_COUNT_LSB    = 80;
  localparam int VEC_MIN_SIZE_LSB      = 120;
  localparam int VEC_MAX_SIZE_LSB      = 134;
  localparam int VEC_MIN_GAP_LSB       = 148;
  localparam int VEC_MAX_GAP_LSB       = 180;
  localparam int VEC_SIZE_HIST_LSB     = 212;
  localparam int VEC_GAP_HIST_LSB      = 284;
  localparam int VEC_BURST_LSB         = 356;
  localparam int VEC_BURST_BITS        = 28;

  // Vector bits 383:16 are word bits 368:1
  localparam int VEC_WORD_LSB          = 16;
  localparam int VEC_WORD_FIELD_LSB    = 1;
  localparam int VEC_WORD_FIELD_BITS   = 368;

  // Drain reasons
  localparam logic [1:0] REASON_EOF     = 2'd1;
  localparam logic [1:0] REASON_TIMEOUT = 2'd2;
  localparam logic [1:0] REASON_FLUSH   = 2'd3;

  // --------------------------------------------------------------------------
  // Slice sizes and credits
  // --------------------------------------------------------------------------

  localparam int BANK_WORDS            = 256;
  localparam int SRAMS_PER_BANK        = 3;
  localparam int INPUT_FIFO_DEPTH      = 12;
  localparam int CONFLICT_DEPTH        = 4;
  localparam int SWEEP_FIFO_DEPTH      = 8;
  localparam int DRAIN_CREDITS         = 12;
  localparam int SWEEP_WAIT_SLOTS      = 64;

  // --------------------------------------------------------------------------
  // Slice registers on the ctl_ bus
  // --------------------------------------------------------------------------

  localparam logic [3:0]  CTL_TIMEOUT_NS   = 4'd0;
  localparam logic [3:0]  CTL_BURST_GAP_NS = 4'd1;
  localparam int          TIMEOUT_BITS     = 30;
  localparam logic [29:0] TIMEOUT_RESET    = 30'd100_000_000;

endpackage
