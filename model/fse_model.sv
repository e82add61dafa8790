// ----------------------------------------------------------------------------
// fse_model.sv  Reference model of the flow statistics engine
// ----------------------------------------------------------------------------

package fse_model;

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------

  localparam int M_REC_ADDR_LSB      = 52;
  localparam int M_REC_TS_LSB        = 20;
  localparam int M_REC_LEN_LSB       = 6;
  localparam int M_REC_EOF           = 5;

  localparam int M_RIN_ADDR_LSB      = 47;
  localparam int M_RIN_TS_LSB        = 15;
  localparam int M_RIN_LEN_LSB       = 1;
  localparam int M_RIN_EOF           = 0;

  // --------------------------------------------------------------------------
  // Flow word fields
  // --------------------------------------------------------------------------

  localparam int M_WORD_VALID        = 0;
  localparam int M_WORD_LAST_TS_LSB  = 1;
  localparam int M_WORD_PACKETS_LSB  = 33;
  localparam int M_WORD_BYTES_LSB    = 65;
  localparam int M_WORD_MIN_SIZE_LSB = 105;
  localparam int M_WORD_MAX_SIZE_LSB = 119;
  localparam int M_WORD_MIN_GAP_LSB  = 133;
  localparam int M_WORD_MAX_GAP_LSB  = 165;
  localparam int M_WORD_SIZE_HIST_LSB = 197;
  localparam int M_WORD_GAP_HIST_LSB = 269;
  localparam int M_WORD_BURST_LSB    = 341;
  localparam int M_WORD_SPARE_LSB    = 369;

  // --------------------------------------------------------------------------
  // Feature vector fields
  // --------------------------------------------------------------------------

  localparam int M_VEC_FLOW_LSB      = 0;
  localparam int M_VEC_REASON_LSB    = 12;
  localparam int M_VEC_SATURATED     = 14;
  localparam int M_VEC_SPARE         = 15;
  localparam int M_VEC_LAST_TS_LSB   = 16;
  localparam int M_VEC_PACKETS_LSB   = 48;
  localparam int M_VEC_BYTES_LSB     = 80;
  localparam int M_VEC_MIN_SIZE_LSB  = 120;
  localparam int M_VEC_MAX_SIZE_LSB  = 134;
  localparam int M_VEC_MIN_GAP_LSB   = 148;
  localparam int M_VEC_MAX_GAP_LSB   = 180;
  localparam int M_VEC_SIZE_HIST_LSB = 212;
  localparam int M_VEC_GAP_HIST_LSB  = 284;
  localparam int M_VEC_BURST_LSB     = 356;

  localparam bit [1:0] M_REASON_EOF     = 2'd1;
  localparam bit [1:0] M_REASON_TIMEOUT = 2'd2;
  localparam bit [1:0] M_REASON_FLUSH   = 2'd3;

  // --------------------------------------------------------------------------
  // Packed layouts, least significant field last
  // --------------------------------------------------------------------------

  typedef bit [7:0][8:0] hist_t;

  typedef struct packed {
    bit [14:0] spare;
    bit [7:0]  longest_run;
    bit [7:0]  current_run;
    bit [11:0] burst_count;
    hist_t     gap_hist;
    hist_t     size_hist;
    bit [31:0] max_gap;
    bit [31:0] min_gap;
    bit [13:0] max_size;
    bit [13:0] min_size;
    bit [39:0] bytes;
    bit [31:0] packets;
    bit [31:0] last_ts;
    bit        valid;
  } flow_word_t;

  typedef struct packed {
    bit [27:0] burst;
    hist_t     gap_hist;
    hist_t     size_hist;
    bit [31:0] max_gap;
    bit [31:0] min_gap;
    bit [13:0] max_size;
    bit [13:0] min_size;
    bit [39:0] bytes;
    bit [31:0] packets;
    bit [31:0] last_ts;
    bit        spare;
    bit        saturated;
    bit [1:0]  reason;
    bit [11:0] flow;
  } vector_t;

  typedef struct packed {
    bit [11:0] flow;
    bit [31:0] ts;
    bit [13:0] len;
    bit        eof;
  } record_t;

  // --------------------------------------------------------------------------
  // Record formats
  // --------------------------------------------------------------------------

  function automatic bit [63:0] record_bits(record_t r);
    bit [63:0] bits;
    bits = '0;
    bits[M_REC_ADDR_LSB +: 12] = r.flow;
    bits[M_REC_TS_LSB +: 32]   = r.ts;
    bits[M_REC_LEN_LSB +: 14]  = r.len;
    bits[M_REC_EOF]            = r.eof;
    return bits;
  endfunction

  function automatic record_t record_of(bit [63:0] bits);
    record_t r;
    r.flow = bits[M_REC_ADDR_LSB +: 12];
    r.ts   = bits[M_REC_TS_LSB +: 32];
    r.len  = bits[M_REC_LEN_LSB +: 14];
    r.eof  = bits[M_REC_EOF];
    return r;
  endfunction

  // Slice link form; the slice number (flow bits 1:0) is not carried
  function automatic bit [56:0] rin_bits(record_t r);
    bit [56:0] bits;
    bits = '0;
    bits[M_RIN_ADDR_LSB +: 10] = r.flow[11:2];
    bits[M_RIN_TS_LSB +: 32]   = r.ts;
    bits[M_RIN_LEN_LSB +: 14]  = r.len;
    bits[M_RIN_EOF]            = r.eof;
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Bins
  // --------------------------------------------------------------------------

  function automatic int highest_bit(bit [31:0] value);
    int position;
    position = 0;
    for (int i = 0; i < 32; i++)
      if (value[i])
        position = i;
    return position;
  endfunction

  function automatic int size_bin(bit [13:0] length);
    int bin;
    bin = highest_bit({18'd0, length}) - 6;
    if (bin < 0)
      bin = 0;
    if (bin > 7)
      bin = 7;
    return bin;
  endfunction

  function automatic int gap_bin(bit [31:0] gap);
    int bin;
    bin = highest_bit(gap) / 4;
    if (bin > 7)
      bin = 7;
    return bin;
  endfunction

  // A difference of 2^31 or more counts as negative
  function automatic bit [31:0] gap_of(bit [31:0] ts, bit [31:0] last_ts);
    bit [31:0] difference;
    difference = ts - last_ts;
    if (difference[31])
      return 32'd0;
    return difference;
  endfunction

  // A bin at 511 halves the whole histogram before it adds 1
  function automatic hist_t hist_add(hist_t hist, int bin);
    hist_t result;
    result = hist;
    if (result[bin] == 9'd511)
      for (int i = 0; i < 8; i++)
        result[i] = result[i] >> 1;
    result[bin] = result[bin] + 9'd1;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Record update
  // --------------------------------------------------------------------------

  function automatic flow_word_t word_update(flow_word_t word, bit [31:0] ts,
                                             bit [13:0] length);
    flow_word_t next;
    bit [31:0]  gap;
    bit [40:0]  byte_sum;

    if (!word.valid) begin
      next            = '0;
      next.valid      = 1'b1;
      next.last_ts    = ts;
      next.packets    = 32'd1;
      next.bytes      = {26'd0, length};
      next.min_size   = length;
      next.max_size   = length;
      next.size_hist  = hist_add('0, size_bin(length));
      return next;
    end

    next         = word;
    gap          = gap_of(ts, word.last_ts);
    next.last_ts = ts;

    if (word.packets != 32'hFFFF_FFFF)
      next.packets = word.packets + 32'd1;

    byte_sum = {1'b0, word.bytes} + {27'd0, length};
    if (byte_sum[40])
      next.bytes = '1;
    else
      next.bytes = byte_sum[39:0];

    if (length < word.min_size)
      next.min_size = length;
    if (length > word.max_size)
      next.max_size = length;

    if (word.packets == 32'd1) begin
      next.min_gap = gap;
      next.max_gap = gap;
    end else begin
      if (gap < word.min_gap)
        next.min_gap = gap;
      if (gap > word.max_gap)
        next.max_gap = gap;
    end

    next.size_hist = hist_add(word.size_hist, size_bin(length));
    next.gap_hist  = hist_add(word.gap_hist, gap_bin(gap));
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Sweep decision, 0 for a miss
  // --------------------------------------------------------------------------

  function automatic bit [1:0] sweep_reason(flow_word_t word, bit [31:0] now,
                                            bit flush, bit [29:0] timeout);
    bit [31:0] age;
    if (!word.valid)
      return 2'd0;
    if (flush)
      return M_REASON_FLUSH;
    age = now - word.last_ts;
    if (!age[31] && age > {2'b00, timeout})
      return M_REASON_TIMEOUT;
    return 2'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Feature vector
  // --------------------------------------------------------------------------

  function automatic vector_t vector_of(flow_word_t word, bit [11:0] flow,
                                        bit [1:0] reason);
    vector_t vector;
    vector           = '0;
    vector.flow      = flow;
    vector.reason    = reason;
    vector.saturated = (word.packets == 32'hFFFF_FFFF) || (word.bytes == 40'hFF_FFFF_FFFF);
    vector.last_ts   = word.last_ts;
    vector.packets   = word.packets;
    vector.bytes     = word.bytes;
    vector.min_size  = word.min_size;
    vector.max_size  = word.max_size;
    vector.min_gap   = word.min_gap;
    vector.max_gap   = word.max_gap;
    vector.size_hist = word.size_hist;
    vector.gap_hist  = word.gap_hist;
    vector.burst     = {word.longest_run, word.current_run, word.burst_count};
    return vector;
  endfunction

  // Field-by-field difference, empty when equal
  function automatic string vector_diff(vector_t expected, vector_t actual);
    string text;
    text = "";
    if (expected.flow != actual.flow)
      text = {text, $sformatf(" flow exp %03h got %03h", expected.flow, actual.flow)};
    if (expected.reason != actual.reason)
      text = {text, $sformatf(" reason exp %0d got %0d", expected.reason, actual.reason)};
    if (expected.saturated != actual.saturated)
      text = {text, $sformatf(" saturated exp %0d got %0d", expected.saturated, actual.saturated)};
    if (expected.spare != actual.spare)
      text = {text, $sformatf(" spare exp %0d got %0d", expected.spare, actual.spare)};
    if (expected.last_ts != actual.last_ts)
      text = {text, $sformatf(" last_ts exp %08h got %08h", expected.last_ts, actual.last_ts)};
    if (expected.packets != actual.packets)
      text = {text, $sformatf(" packets exp %0d got %0d", expected.packets, actual.packets)};
    if (expected.bytes != actual.bytes)
      text = {text, $sformatf(" bytes exp %0d got %0d", expected.bytes, actual.bytes)};
    if (expected.min_size != actual.min_size)
      text = {text, $sformatf(" min_size exp %0d got %0d", expected.min_size, actual.min_size)};
    if (expected.max_size != actual.max_size)
      text = {text, $sformatf(" max_size exp %0d got %0d", expected.max_size, actual.max_size)};
    if (expected.min_gap != actual.min_gap)
      text = {text, $sformatf(" min_gap exp %0d got %0d", expected.min_gap, actual.min_gap)};
    if (expected.max_gap != actual.max_gap)
      text = {text, $sformatf(" max_gap exp %0d got %0d", expected.max_gap, actual.max_gap)};
    for (int i = 0; i < 8; i++)
      if (expected.size_hist[i] != actual.size_hist[i])
        text = {text, $sformatf(" size_hist[%0d] exp %0d got %0d", i,
                                expected.size_hist[i], actual.size_hist[i])};
    for (int i = 0; i < 8; i++)
      if (expected.gap_hist[i] != actual.gap_hist[i])
        text = {text, $sformatf(" gap_hist[%0d] exp %0d got %0d", i,
                                expected.gap_hist[i], actual.gap_hist[i])};
    if (expected.burst != actual.burst)
      text = {text, $sformatf(" burst exp %07h got %07h", expected.burst, actual.burst)};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [7:0] M_ADDR_ID             = 8'h00;
  localparam bit [7:0] M_ADDR_CONTROL        = 8'h01;
  localparam bit [7:0] M_ADDR_STATUS         = 8'h02;
  localparam bit [7:0] M_ADDR_NS_PER_CYCLE   = 8'h03;
  localparam bit [7:0] M_ADDR_TIMEOUT_NS     = 8'h04;
  localparam bit [7:0] M_ADDR_SWEEP_INTERVAL = 8'h05;
  localparam bit [7:0] M_ADDR_BURST_GAP_NS   = 8'h06;
  localparam bit [7:0] M_ADDR_NOW            = 8'h07;
  localparam bit [7:0] M_ADDR_RECORD_COUNT   = 8'h08;
  localparam bit [7:0] M_ADDR_DROP_COUNT     = 8'h10;
  localparam bit [7:0] M_ADDR_VECTOR_COUNT   = 8'h11;

  localparam bit [31:0] M_ID_BASE            = 32'h4653_4501;
  localparam bit [31:0] M_CONTROL_RESET      = 32'h0000_01FF;
  localparam bit [31:0] M_NS_PER_CYCLE_RESET = 32'h00BD_9C54;
  localparam bit [31:0] M_TIMEOUT_RESET      = 32'h05F5_E100;
  localparam bit [31:0] M_SWEEP_RESET        = 32'h0000_0400;

  localparam int M_CONTROL_SWEEP_ENABLE = 8;
  localparam int M_CONTROL_FLUSH        = 9;
  localparam int M_STATUS_INIT_DONE     = 0;
  localparam int M_STATUS_NOW_LOADED    = 1;
  localparam int M_STATUS_FLUSH_BUSY    = 2;
  localparam int M_STATUS_LEVEL_LSB     = 8;

  // Registers whose value the model holds exactly; the others count or
  // follow the core and are judged by the bench
  class fse_register_model;
    bit [31:0] control;
    bit [31:0] ns_per_cycle;
    bit [31:0] timeout_ns;
    bit [31:0] sweep_interval;

    function new();
      reset();
    endfunction

    function void reset();
      control        = M_CONTROL_RESET;
      ns_per_cycle   = M_NS_PER_CYCLE_RESET;
      timeout_ns     = M_TIMEOUT_RESET;
      sweep_interval = M_SWEEP_RESET;
    endfunction

    function bit is_mapped(bit [7:0] address);
      return address <= M_ADDR_NOW
          || (address >= M_ADDR_RECORD_COUNT && address < M_ADDR_RECORD_COUNT + 8)
          || address == M_ADDR_DROP_COUNT
          || address == M_ADDR_VECTOR_COUNT;
    endfunction

    // Registers with a value fixed by the writes alone (FLUSH aside)
    function bit is_static(bit [7:0] address);
      return address == M_ADDR_ID
          || address == M_ADDR_CONTROL
          || address == M_ADDR_NS_PER_CYCLE
          || address == M_ADDR_TIMEOUT_NS
          || address == M_ADDR_SWEEP_INTERVAL
          || address == M_ADDR_BURST_GAP_NS
          || !is_mapped(address);
    endfunction

    function void write(bit [7:0] address, bit [31:0] data);
      case (address)
        M_ADDR_CONTROL:        control        = {22'd0, 1'b0, data[8:0]};
        M_ADDR_NS_PER_CYCLE:   ns_per_cycle   = data;
        M_ADDR_TIMEOUT_NS:     timeout_ns     = {2'd0, data[29:0]};
        M_ADDR_SWEEP_INTERVAL: sweep_interval = {8'd0, data[23:0]};
        default: ;
      endcase
    endfunction

    // Expected read of a static register, FLUSH read as 0
    function bit [31:0] read(bit [7:0] address);
      case (address)
        M_ADDR_ID:             return M_ID_BASE;
        M_ADDR_CONTROL:        return control;
        M_ADDR_NS_PER_CYCLE:   return ns_per_cycle;
        M_ADDR_TIMEOUT_NS:     return timeout_ns;
        M_ADDR_SWEEP_INTERVAL: return sweep_interval;
        default:               return 32'd0;
      endcase
    endfunction

    // Mask of the bits that read() predicts
    function bit [31:0] read_mask(bit [7:0] address);
      if (address == M_ADDR_CONTROL)
        return ~(32'd1 << M_CONTROL_FLUSH);
      return '1;
    endfunction
  endclass

endpackage
