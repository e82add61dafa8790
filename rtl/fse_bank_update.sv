// ----------------------------------------------------------------------------
// fse_bank_update.sv  Flow word update by one record
// ----------------------------------------------------------------------------

module fse_bank_update
  import fse_pkg::*;
(
  input  logic [WORD_BASE_BITS-1:0] word,
  input  logic [31:0]               timestamp,
  input  logic [13:0]               length,
  input  logic [31:0]               gap,
  input  logic                      first_gap,
  input  logic                      below_minimum_size,
  input  logic                      above_maximum_size,
  input  logic [7:0]                size_bin,
  input  logic [7:0]                gap_bin,
  input  logic [7:0]                size_bin_full,
  input  logic [7:0]                gap_bin_full,
  output logic [WORD_BASE_BITS-1:0] updated
);

  // --------------------------------------------------------------------------
  // Histogram bin increment
  // --------------------------------------------------------------------------

  // The bin and the bins at 511 come one-hot from F. A bin at 511 halves its
  // whole histogram before it adds 1, so it lands on 256 and the other bins
  // are shifted right by one.
  function automatic logic [WORD_HIST_BITS-1:0] histogram_add(
    input logic [WORD_HIST_BITS-1:0] histogram,
    input logic [7:0]                bin,
    input logic [7:0]                bin_full
  );
    logic [HIST_BIN_BITS-1:0]  count;
    logic                      full;
    logic [WORD_HIST_BITS-1:0] result;

    full = |(bin & bin_full);
    for (int i = 0; i < HIST_BINS; i++) begin
      count = histogram[HIST_BIN_BITS*i +: HIST_BIN_BITS];
      if (bin[i]) begin
        result[HIST_BIN_BITS*i +: HIST_BIN_BITS] = full ? 9'd256 : count + 1'b1;
      end else begin
        result[HIST_BIN_BITS*i +: HIST_BIN_BITS] = full ? count >> 1 : count;
      end
    end
    return result;
  endfunction

  function automatic logic [WORD_HIST_BITS-1:0] histogram_first(input logic [7:0] bin);
    logic [WORD_HIST_BITS-1:0] result;

    for (int i = 0; i < HIST_BINS; i++) begin
      result[HIST_BIN_BITS*i +: HIST_BIN_BITS] = {8'd0, bin[i]};
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Fields of the word
  // --------------------------------------------------------------------------

  logic                            valid;
  logic [WORD_PKT_COUNT_BITS-1:0]  packet_count;
  logic [WORD_BYTE_COUNT_BITS-1:0] byte_count;
  logic [WORD_SIZE_BITS-1:0]       minimum_size;
  logic [WORD_SIZE_BITS-1:0]       maximum_size;
  logic [WORD_GAP_BITS-1:0]        minimum_gap;
  logic [WORD_GAP_BITS-1:0]        maximum_gap;
  logic [WORD_HIST_BITS-1:0]       size_histogram;
  logic [WORD_HIST_BITS-1:0]       gap_histogram;

  assign valid          = word[WORD_VALID];
  assign packet_count   = word[WORD_PKT_COUNT_LSB  +: WORD_PKT_COUNT_BITS];
  assign byte_count     = word[WORD_BYTE_COUNT_LSB +: WORD_BYTE_COUNT_BITS];
  assign minimum_size   = word[WORD_MIN_SIZE_LSB   +: WORD_SIZE_BITS];
  assign maximum_size   = word[WORD_MAX_SIZE_LSB   +: WORD_SIZE_BITS];
  assign minimum_gap    = word[WORD_MIN_GAP_LSB    +: WORD_GAP_BITS];
  assign maximum_gap    = word[WORD_MAX_GAP_LSB    +: WORD_GAP_BITS];
  assign size_histogram = word[WORD_SIZE_HIST_LSB  +: WORD_HIST_BITS];
  assign gap_histogram  = word[WORD_GAP_HIST_LSB   +: WORD_HIST_BITS];

  // --------------------------------------------------------------------------
  // Counters, minima and maxima
  // --------------------------------------------------------------------------

  logic [WORD_PKT_COUNT_BITS-1:0]  packet_next;
  logic [WORD_BYTE_COUNT_BITS:0]   byte_sum;
  logic [WORD_BYTE_COUNT_BITS-1:0] byte_next;
  logic [WORD_GAP_BITS-1:0]        minimum_gap_next;
  logic [WORD_GAP_BITS-1:0]        maximum_gap_next;

  assign packet_next = (&packet_count) ? packet_count : packet_count + 1'b1;
  assign byte_sum    = {1'b0, byte_count} + {27'd0, length};
  assign byte_next   = byte_sum[WORD_BYTE_COUNT_BITS] ? '1 : byte_sum[WORD_BYTE_COUNT_BITS-1:0];

  // The first gap of a flow sets both extremes
  assign minimum_gap_next = (first_gap || gap < minimum_gap) ? gap : minimum_gap;
  assign maximum_gap_next = (first_gap || gap > maximum_gap) ? gap : maximum_gap;

  // --------------------------------------------------------------------------
  // Updated word
  // --------------------------------------------------------------------------

  always_comb begin
    updated = '0;
    updated[WORD_VALID] = 1'b1;
    updated[WORD_LAST_TS_LSB +: WORD_LAST_TS_BITS] = timestamp;

    if (valid) begin
      updated[WORD_PKT_COUNT_LSB  +: WORD_PKT_COUNT_BITS]  = packet_next;
      updated[WORD_BYTE_COUNT_LSB +: WORD_BYTE_COUNT_BITS] = byte_next;
      updated[WORD_MIN_SIZE_LSB   +: WORD_SIZE_BITS]       = below_minimum_size ? length : minimum_size;
      updated[WORD_MAX_SIZE_LSB   +: WORD_SIZE_BITS]       = above_maximum_size ? length : maximum_size;
      updated[WORD_MIN_GAP_LSB    +: WORD_GAP_BITS]        = minimum_gap_next;
      updated[WORD_MAX_GAP_LSB    +: WORD_GAP_BITS]        = maximum_gap_next;
      updated[WORD_SIZE_HIST_LSB  +: WORD_HIST_BITS]       = histogram_add(size_histogram, size_bin, size_bin_full);
      updated[WORD_GAP_HIST_LSB   +: WORD_HIST_BITS]       = histogram_add(gap_histogram, gap_bin, gap_bin_full);
    end else begin
      updated[WORD_PKT_COUNT_LSB  +: WORD_PKT_COUNT_BITS]  = 32'd1;
      updated[WORD_BYTE_COUNT_LSB +: WORD_BYTE_COUNT_BITS] = {26'd0, length};
      updated[WORD_MIN_SIZE_LSB   +: WORD_SIZE_BITS]       = length;
      updated[WORD_MAX_SIZE_LSB   +: WORD_SIZE_BITS]       = length;
      updated[WORD_SIZE_HIST_LSB  +: WORD_HIST_BITS]       = histogram_first(size_bin);
    end
  end

endmodule
