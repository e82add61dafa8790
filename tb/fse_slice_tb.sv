// ----------------------------------------------------------------------------
// fse_slice_tb.sv  Self-checking testbench of one slice
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fse_slice_tb;

  import fse_model::*;
  import fse_scoreboard::*;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------

  real          period_ns;
  logic         clk;
  logic         rst_n;

  logic         rin_valid;
  logic [56:0]  rin_data;
  logic         rin_credit;
  logic         swp_valid;
  logic [9:0]   swp_addr;
  logic [31:0]  swp_now;
  logic         swp_flush;
  logic         swp_credit;
  logic         ctl_valid;
  logic [3:0]   ctl_addr;
  logic [31:0]  ctl_data;
  logic         drn_valid;
  logic [127:0] drn_data;
  logic         drn_last;
  logic         drn_credit;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fse_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rin_valid  (rin_valid),
    .rin_data   (rin_data),
    .rin_credit (rin_credit),
    .swp_valid  (swp_valid),
    .swp_addr   (swp_addr),
    .swp_now    (swp_now),
    .swp_flush  (swp_flush),
    .swp_credit (swp_credit),
    .ctl_valid  (ctl_valid),
    .ctl_addr   (ctl_addr),
    .ctl_data   (ctl_data),
    .drn_valid  (drn_valid),
    .drn_data   (drn_data),
    .drn_last   (drn_last),
    .drn_credit (drn_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct packed {
    record_t     rec;
    bit          stamp;
    int          offset;
    int          hold;
  } rin_entry_t;

  typedef struct packed {
    bit [9:0]    addr;
    bit [31:0]   now;
    bit          flush;
    bit          stamp;
    int          offset;
    int          hold;
  } swp_entry_t;

  typedef struct packed {
    bit [31:0]   now;
    bit          flush;
  } sweep_t;

  string        test;
  longint       cycle;
  longint       budget;
  int           errors;
  bit           judge;
  bit           live;
  longint       release_cycle;
  longint       first_credit_cycle;

  flow_board    board;
  rin_entry_t   rin_q[$];
  swp_entry_t   swp_q[$];
  sweep_t       sweeps[1024][$];

  int           rin_credits;
  int           swp_credits;
  int           rin_pulses;
  int           swp_pulses;
  longint       rin_last_send;
  longint       swp_last_send;
  longint       rin_sent;
  longint       rin_returned;

  int           drain_outstanding;
  int           drain_delay_max;
  bit           drain_hold;
  int           drain_pending;
  int           drain_countdown;
  int           beat;
  logic [383:0] assembly;
  longint       vectors;
  longint       last_vector_cycle;
  bit [29:0]    timeout;
  bit [31:0]    ts_base;

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  function automatic bit [31:0] true_ns();
    return ts_base + 32'((cycle * 20) / 27);
  endfunction

  function automatic bit [11:0] flow_of(int bank, int word);
    return {word[7:0], bank[1:0], 2'b00};
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.74074;
    clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time += period_ns / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Record, sweep and drain ports
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    rin_entry_t   r;
    swp_entry_t   s;
    record_t      record;
    sweep_t       sweep;
    logic [383:0] complete;

    cycle <= cycle + 1;
    if (judge && budget > 0 && cycle > budget) begin
      fail($sformatf("watchdog: cycle budget %0d exceeded", budget));
      $display("BENCH FAIL");
      $finish;
    end

    // Credits
    if (judge && rst_n) begin
      if (rin_credit === 1'b1) begin
        rin_credits++;
        rin_pulses++;
        if (first_credit_cycle < 0)
          first_credit_cycle = cycle;
        if (rin_credits > 12)
          fail("more than 12 record credits returned");
      end
      if (swp_credit === 1'b1) begin
        swp_credits++;
        swp_pulses++;
        if (swp_credits > 8)
          fail("more than 8 sweep credits returned");
      end
      if (rin_credit !== 1'b0 && rin_credit !== 1'b1)
        fail("rin_credit unknown");
      if (drn_valid !== 1'b0 && drn_valid !== 1'b1)
        fail("drn_valid unknown");
    end
    if (judge && !rst_n && cycle > 4 && (rin_credit === 1'b1 || swp_credit === 1'b1 || drn_valid === 1'b1))
      fail("slice output active in reset");

    // Records
    rin_valid <= 1'b0;
    rin_data  <= {$urandom, $urandom};
    if (live && rin_credits > 0 && rin_q.size() > 0 && cycle - rin_last_send >= rin_q[0].hold) begin
      r = rin_q.pop_front();
      record = r.rec;
      if (r.stamp)
        record.ts = true_ns() + r.offset;
      rin_valid     <= 1'b1;
      rin_data      <= rin_bits(record);
      rin_credits--;
      rin_last_send  = cycle;
      rin_sent++;
      board.sent(record);
    end

    // Sweeps
    swp_valid <= 1'b0;
    swp_addr  <= 10'($urandom);
    swp_now   <= $urandom;
    swp_flush <= 1'($urandom);
    if (live && swp_credits > 0 && swp_q.size() > 0 && cycle - swp_last_send >= swp_q[0].hold) begin
      s = swp_q.pop_front();
      if (s.stamp)
        s.now = true_ns() + s.offset;
      swp_valid     <= 1'b1;
      swp_addr      <= s.addr;
      swp_now       <= s.now;
      swp_flush     <= s.flush;
      swp_credits--;
      swp_last_send  = cycle;
      sweep.now      = s.now;
      sweep.flush    = s.flush;
      sweeps[s.addr].push_back(sweep);
    end

    // Drain beats
    if (judge && rst_n && drn_valid === 1'b1) begin
      drain_outstanding++;
      if (drain_outstanding > 12)
        fail("drain beat sent without a credit");
      assembly[128*beat +: 128] = drn_data;
      if (drn_last !== (beat == 2))
        fail($sformatf("drn_last %b on beat %0d", drn_last, beat));
      if (beat == 2) begin
        complete = assembly;
        beat     = 0;
        vectors++;
        last_vector_cycle = cycle;
        check_vector(complete);
      end else begin
        beat++;
      end
      drain_pending++;
    end

    // Drain credits, returned after a random delay
    drn_credit <= 1'b0;
    if (drain_pending > 0 && !drain_hold) begin
      if (drain_countdown > 0) begin
        drain_countdown--;
      end else begin
        drn_credit <= 1'b1;
        drain_pending--;
        drain_outstanding--;
        drain_countdown = (drain_delay_max > 0) ? $urandom_range(drain_delay_max) : 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vector check
  // --------------------------------------------------------------------------

  task automatic check_vector(logic [383:0] bits);
    vector_t   v;
    bit [9:0]  addr;
    int        match;
    bit [31:0] age;
    bit [31:0] now;

    v    = vector_t'(bits);
    addr = v.flow[11:2];
    now  = 32'd0;
    if (v.flow[1:0] != 2'b00)
      fail($sformatf("vector address bits 1:0 are %0d, not 0", v.flow[1:0]));
    if (v.reason == M_REASON_TIMEOUT || v.reason == M_REASON_FLUSH) begin
      match = -1;
      for (int i = 0; i < sweeps[addr].size(); i++) begin
        age = sweeps[addr][i].now - v.last_ts;
        if (match < 0 && v.reason == M_REASON_FLUSH && sweeps[addr][i].flush)
          match = i;
        if (match < 0 && v.reason == M_REASON_TIMEOUT && !sweeps[addr][i].flush
            && !age[31] && age > {2'b00, timeout})
          match = i;
      end
      if (match < 0) begin
        fail($sformatf("flow %03h reason %0d: no sweep of the flow explains the vector (last %08h, %0d sweeps queued)",
                       v.flow, v.reason, v.last_ts, sweeps[addr].size()));
      end else begin
        now = sweeps[addr][match].now;
        for (int i = 0; i <= match; i++)
          void'(sweeps[addr].pop_front());
      end
    end
    board.vector(bits, 1'b1, now, 1'b1, 1'b1, cycle);
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  task automatic send(bit [11:0] flow, bit [31:0] ts, bit [13:0] len, bit eof, int hold);
    rin_entry_t e;
    e.rec.flow = flow;
    e.rec.ts   = ts;
    e.rec.len  = len;
    e.rec.eof  = eof;
    e.stamp    = 1'b0;
    e.offset   = 0;
    e.hold     = hold;
    rin_q.push_back(e);
  endtask

  task automatic send_now(bit [11:0] flow, int offset, bit [13:0] len, bit eof, int hold);
    rin_entry_t e;
    e.rec.flow = flow;
    e.rec.ts   = 32'd0;
    e.rec.len  = len;
    e.rec.eof  = eof;
    e.stamp    = 1'b1;
    e.offset   = offset;
    e.hold     = hold;
    rin_q.push_back(e);
  endtask

  task automatic sweep(bit [9:0] addr, bit [31:0] now, bit flush, int hold);
    swp_entry_t e;
    e.addr   = addr;
    e.now    = now;
    e.flush  = flush;
    e.stamp  = 1'b0;
    e.offset = 0;
    e.hold   = hold;
    swp_q.push_back(e);
  endtask

  task automatic sweep_now(bit [9:0] addr, int offset, bit flush, int hold);
    swp_entry_t e;
    e.addr   = addr;
    e.now    = 32'd0;
    e.flush  = flush;
    e.stamp  = 1'b1;
    e.offset = offset;
    e.hold   = hold;
    swp_q.push_back(e);
  endtask

  task automatic ctl_write(bit [3:0] addr, bit [31:0] data);
    @(negedge clk);
    ctl_valid <= 1'b1;
    ctl_addr  <= addr;
    ctl_data  <= data;
    @(negedge clk);
    ctl_valid <= 1'b0;
    ctl_addr  <= 4'($urandom);
    ctl_data  <= $urandom;
    if (addr == 4'd0)
      timeout = data[29:0];
    repeat (4) @(negedge clk);
    board.timeout = timeout;
  endtask

  // Wait until every queued record and sweep has left and the slice is idle
  task automatic settle(int quiet);
    int idle;
    wait (rin_q.size() == 0 && swp_q.size() == 0);
    wait (rin_credits == 12 && swp_credits == 8);
    idle = 0;
    while (idle < quiet) begin
      @(negedge clk);
      if (drn_valid === 1'b1 || drain_pending > 0)
        idle = 0;
      else
        idle++;
    end
    for (int a = 0; a < 1024; a++)
      sweeps[a].delete();
  endtask

  // Flush every address and account for every record
  task automatic drain_all(string where);
    settle(40);
    for (int a = 0; a < 1024; a++)
      sweep(10'(a), $urandom, 1'b1, 0);
    settle(80);
    board.final_check(where);
  endtask

  task automatic reset_slice();
    live = 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (16) @(negedge clk);
    rin_credits        = 0;
    swp_credits        = 0;
    rin_pulses         = 0;
    swp_pulses         = 0;
    drain_outstanding  = 0;
    drain_pending      = 0;
    beat               = 0;
    first_credit_cycle = -1;
    board.clear();
    rin_q.delete();
    swp_q.delete();
    for (int a = 0; a < 1024; a++)
      sweeps[a].delete();
    rst_n <= 1'b1;
    @(negedge clk);
    release_cycle = cycle;

    // Credits only after the banks have cleared their words
    wait (rin_credits == 12 && swp_credits == 8);
    repeat (20) @(negedge clk);
    if (rin_pulses != 12 || swp_pulses != 8)
      fail($sformatf("after reset %0d record and %0d sweep credits, expected 12 and 8", rin_pulses, swp_pulses));
    if (first_credit_cycle - release_cycle < 256)
      fail($sformatf("first credit %0d cycles after reset, before 256 words could be cleared",
                     first_credit_cycle - release_cycle));
    timeout = 30'd100_000_000;
    board.timeout = timeout;
    live = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Lengths and gaps of one bin
  // --------------------------------------------------------------------------

  // Step n of a bin's list: the top bit with each lower bit, the top bit
  // alone, all ones below it, then random values under the top bit
  function automatic bit [13:0] length_in_bin(int bin, int n);
    int top;
    if (bin == 0)
      return 14'(n % 127 + 1);
    top = (bin == 7) ? 13 : bin + 6;
    if (n < top)
      return (14'd1 << top) | (14'd1 << n);
    case (n % 3)
      0:       return 14'd1 << top;
      1:       return (14'd1 << (top + 1)) - 14'd1;
      default: return (14'd1 << top) | (14'($urandom) & ((14'd1 << top) - 14'd1));
    endcase
  endfunction

  // Step n of a gap bin's list: each top bit of the bin's nibble paired with
  // each bit of the lower nibbles, so that every higher bit alone overrides
  // every lower bin. Bin 7 holds gaps from 2^28 up to 2^31 - 1.
  function automatic bit [31:0] gap_in_bin(int bin, int n);
    int tops;
    int top;
    if (bin == 0)
      return 32'(n % 16);
    tops = (bin == 7) ? 3 : 4;
    top  = 4 * bin + n % tops;
    if (n < tops * 4 * bin)
      return (32'd1 << top) | (32'd1 << (n / tops));
    case (n % 3)
      0:       return 32'd1 << top;
      1:       return (32'd1 << (top + 1)) - 32'd1;
      default: return (32'd1 << top) | ($urandom & ((32'd1 << top) - 32'd1));
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int        bank;
    int        word;
    bit [13:0] len;
    longint    start;
    longint    sent_start;
    real       rate;

    ctl_write(4'd0, 32'd1500);
    drain_delay_max = 3;

    // Records rotate over the banks; half the words go idle midway
    start      = cycle;
    sent_start = rin_sent;
    for (int i = 0; i < 3000; i++) begin
      bank = i % 4;
      word = (i < 1500) ? $urandom_range(255) : $urandom_range(127);
      len  = ($urandom_range(3) == 0) ? 14'($urandom_range(16383, 40)) : 14'($urandom_range(1518, 64));
      send_now(flow_of(bank, word), 0, len, $urandom_range(63) == 0, 0);
      if (i % 2 == 0)
        sweep_now(10'($urandom_range(1023)), 0, 1'b0, 0);
      if (i % 500 == 499)
        while (rin_q.size() > 64)
          @(negedge clk);
    end
    wait (rin_q.size() == 0);
    rate = real'(rin_sent - sent_start) / real'(cycle - start);
    $display("FIGURE slice_records_per_cycle %0.4f", rate);

    // Aged words time out
    repeat (2700) @(negedge clk);
    for (int a = 0; a < 1024; a++)
      sweep_now(10'(a), 0, 1'b0, 0);
    settle(40);
    drain_all("workload");
  endtask

  // Long flows, one per bin and bank: every bin of both histograms counts
  // through 511 and halves. Each bin's lengths and gaps are sent with the
  // flow one slot, two slots and eight slots behind itself, so that they
  // come from the forwarding paths of U, of W and of the SRAM.
  task automatic run_histogram_flows();
    localparam int STEPS = 177;
    bit [31:0] last[8];
    int        step[8];
    int        flow;

    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 8; i++) begin
        last[i] = $urandom;
        step[i] = 0;
      end
      for (int path = 0; path < 3; path++) begin
        for (int i = 0; i < 8 * STEPS; i++) begin
          case (path)
            0:       flow = i / STEPS;
            1:       flow = 2 * (i / (2 * STEPS)) + i % 2;
            default: flow = i % 8;
          endcase
          send_bin_record(bank, flow, step[flow] % STEPS, last[flow]);
          step[flow]++;
          while (rin_q.size() > 40)
            @(negedge clk);
        end
      end
    end
    settle(40);
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++)
        sweep(10'(flow_of(bank, 240 + i) >> 2), $urandom, 1'b1, 0);
    settle(40);
  endtask

  // A record whose length and gap fall in the bin numbered as its flow.
  // Bin 0 now and then takes an older timestamp, which gives a gap of 0.
  task automatic send_bin_record(int bank, int flow, int n, inout bit [31:0] last);
    bit [31:0] ts;
    if (flow == 0 && n % 8 == 5)
      ts = last - 32'($urandom_range(1000, 1));
    else
      ts = last + gap_in_bin(flow, n);
    send(flow_of(bank, 240 + flow), ts, length_in_bin(flow, n), 1'b0, 0);
    last = ts;
  endtask

  // With the drain stopped and a claim on the drain register, an urgent
  // sweep waits while records of the bank take every slot
  task automatic run_blocked_sweep();
    bit [11:0] swept;
    bit [11:0] busy;

    swept = flow_of(0, 180);
    busy  = flow_of(0, 181);
    send_now(swept, 0, 14'd64, 1'b0, 0);
    settle(20);
    drain_hold = 1'b1;
    for (int i = 0; i < 5; i++)
      send_now(flow_of(0, 170 + i), 0, 14'd64, 1'b1, 0);
    repeat (100) @(negedge clk);
    sweep_now(swept[11:2], 0, 1'b1, 0);
    for (int i = 0; i < 300; i++)
      send_now(busy, 0, 14'(64 + i % 512), 1'b0, 0);
    wait (rin_q.size() == 0);
    repeat (40) @(negedge clk);
    drain_hold = 1'b0;
    settle(30);
    if (board.outstanding_of(swept) != 0)
      fail("flush lost after the drain register was freed");
  endtask

  task automatic run_pipeline();
    bit [11:0] a;
    bit [11:0] b;
    bit [11:0] c;
    bit [31:0] ts;
    bit [31:0] last;
    longint    stream_end;
    longint    vectors_before;

    ctl_write(4'd0, 32'd1000);
    drain_delay_max = 0;

    // Back-to-back records of one flow at every spacing
    for (int hold = 0; hold <= 8; hold++) begin
      a  = flow_of(hold % 4, 16 + hold);
      b  = a ^ 12'h010;
      c  = a ^ 12'h800;
      ts = true_ns();
      send(a, ts,          14'd64,    1'b0, hold);
      send(a, ts + 3,      14'd1500,  1'b0, hold);
      send(a, ts + 40,     14'd200,   1'b0, hold);
      send(a, ts + 20,     14'd9000,  1'b0, hold);
      send(a, ts + 90000,  14'd700,   1'b0, hold);
      send(a, ts + 90001,  14'd128,   1'b1, hold);
      send(a, ts + 90005,  14'd127,   1'b0, hold);
      send(a, ts + 90006,  14'd16383, 1'b0, hold);
      send(b, ts + 90007,  14'd100,   1'b0, hold);
      send(a, ts + 90010,  14'd100,   1'b0, hold);
      send(b, ts + 90020,  14'd300,   1'b0, hold);
      send(c, ts + 90021,  14'd310,   1'b0, hold);
      send(a, ts + 90030,  14'd320,   1'b1, hold);
      send(b, ts + 90031,  14'd330,   1'b1, hold);
      send(a, ts + 90032,  14'd340,   1'b0, hold);
      send(c, ts + 90033,  14'd350,   1'b1, hold);
      settle(30);
    end

    // Records and sweeps of one flow at every offset
    for (int offset = -8; offset <= 8; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        a = flow_of((offset + 8) % 4, 64 + (offset + 8) * 3 + kind);
        ts = true_ns();
        send(a, ts, 14'd500, 1'b0, 0);
        send(a, ts + 100, 14'd600, 1'b0, 0);
        settle(20);
        last = ts + 100;
        // kind 0 misses, kind 1 hits by age whatever the order, kind 2 flushes
        fork
          begin
            if (offset < 0)
              repeat (-offset) @(negedge clk);
            send(a, last + 50, 14'd700, 1'b0, 0);
            send(a, last + 60, 14'd800, 1'b0, 0);
          end
          begin
            if (offset > 0)
              repeat (offset) @(negedge clk);
            case (kind)
              0: sweep(a[11:2], last + 900, 1'b0, 0);
              1: sweep(a[11:2], last + 2000, 1'b0, 0);
              default: sweep(a[11:2], last, 1'b1, 0);
            endcase
          end
        join
        settle(20);
      end
    end

    // Age at the boundaries on idle flows
    a  = flow_of(0, 200);
    b  = flow_of(1, 201);
    c  = flow_of(2, 202);
    ts = 32'hFFFF_FF00;
    send(a, ts, 14'd64, 1'b0, 0);
    send(b, ts, 14'd64, 1'b0, 0);
    send(c, ts, 14'd64, 1'b0, 0);
    send(flow_of(3, 203), ts, 14'd64, 1'b0, 0);
    settle(20);
    sweep(a[11:2], ts + 1000, 1'b0, 0);
    sweep(b[11:2], ts + 32'h8000_0000, 1'b0, 0);
    sweep(c[11:2], ts - 1, 1'b0, 0);
    sweep(10'h0ff, ts + 5000, 1'b0, 0);
    settle(40);
    if (board.outstanding_of(a) != 1 || board.outstanding_of(b) != 1 || board.outstanding_of(c) != 1)
      fail("sweep hit at age equal to the timeout, at 2^31 or at a negative age");
    sweep(a[11:2], ts + 1001, 1'b0, 0);
    sweep(b[11:2], ts + 32'h7FFF_FFFF, 1'b0, 0);
    settle(40);
    if (board.outstanding_of(a) != 0 || board.outstanding_of(b) != 0)
      fail("sweep missed at age timeout + 1 or 2^31 - 1");

    // A waiting sweep takes a slot after 64 slots of records
    a = flow_of(0, 210);
    b = flow_of(0, 211);
    send(b, true_ns(), 14'd64, 1'b0, 0);
    settle(20);
    vectors_before = vectors;
    for (int i = 0; i < 400; i++)
      send_now(a, 0, 14'd64, 1'b0, 0);
    repeat (20) @(negedge clk);
    sweep_now(b[11:2], 0, 1'b1, 0);
    wait (rin_q.size() == 0);
    stream_end = cycle;
    if (board.outstanding_of(b) != 0)
      fail("a sweep waited through more than 64 slots of records");
    settle(20);

    // Drain credits withheld: the slice stops at 12 beats, records back up
    drain_hold = 1'b1;
    for (int i = 0; i < 60; i++)
      send_now(flow_of(i % 4, 100 + i), 0, 14'd64, 1'b1, 0);
    repeat (300) @(negedge clk);
    if (drain_outstanding != 12)
      fail($sformatf("%0d beats outstanding with credits withheld, expected 12", drain_outstanding));
    if (rin_q.size() == 0)
      fail("records did not back up with the drain stopped");
    drain_hold = 1'b0;
    settle(30);

    // The reserved slice register changes nothing
    ctl_write(4'd1, 32'hFFFF_FFFF);
    a = flow_of(1, 220);
    ts = true_ns();
    for (int i = 0; i < 6; i++)
      send(a, ts + 32'(i * 3), 14'(64 + i), i == 5, 1);
    settle(20);

    // A new timeout applies to later sweeps
    ctl_write(4'd0, 32'd50);
    a  = flow_of(2, 230);
    ts = true_ns();
    send(a, ts, 14'd64, 1'b0, 0);
    settle(20);
    sweep(a[11:2], ts + 50, 1'b0, 0);
    settle(20);
    if (board.outstanding_of(a) != 1)
      fail("sweep hit at the new timeout");
    sweep(a[11:2], ts + 51, 1'b0, 0);
    settle(20);
    if (board.outstanding_of(a) != 0)
      fail("sweep missed above the new timeout");

    run_histogram_flows();
    run_blocked_sweep();
    drain_all("pipeline");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    cycle              = 0;
    budget             = 0;
    errors             = 0;
    judge              = 1'b0;
    live               = 1'b0;
    rst_n              = 1'b0;
    rin_valid          = 1'b0;
    rin_data           = '0;
    swp_valid          = 1'b0;
    swp_addr           = '0;
    swp_now            = '0;
    swp_flush          = 1'b0;
    ctl_valid          = 1'b0;
    ctl_addr           = '0;
    ctl_data           = '0;
    drn_credit         = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    rin_credits        = 0;
    swp_credits        = 0;
    rin_pulses         = 0;
    swp_pulses         = 0;
    rin_last_send      = 0;
    swp_last_send      = 0;
    rin_sent           = 0;
    rin_returned       = 0;
    drain_outstanding  = 0;
    drain_delay_max    = 0;
    drain_hold         = 1'b0;
    drain_pending      = 0;
    drain_countdown    = 0;
    beat               = 0;
    assembly           = '0;
    vectors            = 0;
    last_vector_cycle  = 0;
    timeout            = 30'd100_000_000;
    ts_base            = 32'h1000_0000;
    release_cycle      = 0;
    first_credit_cycle = -1;
    board              = new("slice");

    if (!$value$plusargs("test=%s", test))
      test = "workload";

    // Nothing is judged until the reset has acted
    repeat (4) @(negedge clk);
    judge  = 1'b1;
    budget = cycle + 2000;
    reset_slice();

    case (test)
      "workload": begin
        budget = cycle + 30000;
        run_workload();
      end
      "pipeline": begin
        budget = cycle + 90000;
        run_pipeline();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase

    if (board.records_sent == 0)
      fail("no record was sent");
    errors += board.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("slice %s: %0d records, %0d vectors (eof %0d, timeout %0d, flush %0d), %0d errors",
             test, board.records_sent, board.vectors_seen, board.reasons[1], board.reasons[2],
             board.reasons[3], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
