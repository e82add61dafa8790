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

  // An entry with at >= 0 is sent in exactly that cycle
  typedef struct packed {
    record_t     rec;
    bit          stamp;
    int          offset;
    int          hold;
    longint      at;
  } rin_entry_t;

  typedef struct packed {
    bit [9:0]    addr;
    bit [31:0]   now;
    bit          flush;
    bit          stamp;
    int          offset;
    int          hold;
    longint      at;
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
  longint       drained_cycle[$];
  bit [11:0]    drained_flow[$];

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

  function automatic bit due(longint at, longint last_send, int hold);
    if (at >= 0)
      return cycle >= at;
    return cycle - last_send >= hold;
  endfunction

  // --------------------------------------------------------------------------
  // Design assertions
  // --------------------------------------------------------------------------

  // A run can start from any register state, and the slices' reset input
  // comes from registers, so the design's assertions are judged only once
  // the first core reset has held for eight cycles.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    repeat (8) @(posedge clk);
    $asserton;
  end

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
    if (live && rin_q.size() > 0 && rin_q[0].at >= 0 && cycle > rin_q[0].at)
      fail($sformatf("record planned for cycle %0d not sent in time", rin_q[0].at));
    if (live && rin_credits > 0 && rin_q.size() > 0 && due(rin_q[0].at, rin_last_send, rin_q[0].hold)) begin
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
    if (live && swp_q.size() > 0 && swp_q[0].at >= 0 && cycle > swp_q[0].at)
      fail($sformatf("sweep planned for cycle %0d not sent in time", swp_q[0].at));
    if (live && swp_credits > 0 && swp_q.size() > 0 && due(swp_q[0].at, swp_last_send, swp_q[0].hold)) begin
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
    drained_cycle.push_back(cycle);
    drained_flow.push_back(v.flow);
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
    e.at       = -1;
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
    e.at       = -1;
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
    e.at     = -1;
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
    e.at     = -1;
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
    $display("FIGURE workload_from_ns %0.1f", $realtime);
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
    $display("FIGURE workload_to_ns %0.1f", $realtime);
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
  // model_cases: counterexamples of the bank pipeline model
  // --------------------------------------------------------------------------

  // One time unit of the model stands for TIMEOUT_NS. A record or sweep
  // reaches its bank's issue three registers after the pins: the slice
  // input register, the input or sweep FIFO, and the conflict queue or the
  // bank's sweep register.
  localparam bit [31:0] CASE_UNIT    = 32'd1000;
  localparam int        PIN_TO_ISSUE = 3;

  int           on_parity[4];
  longint       drain_latency;
  int           next_word;
  bit [31:0]    case_time;

  function automatic bit [11:0] fresh_flow(int bank);
    next_word++;
    return flow_of(bank, next_word % 256);
  endfunction

  function automatic bit [31:0] fresh_time();
    case_time += 32'd16 * CASE_UNIT;
    return case_time;
  endfunction

  task automatic plan_record(bit [11:0] flow, bit [31:0] ts, bit [13:0] len, bit eof, longint at);
    rin_entry_t e;
    e.rec.flow = flow;
    e.rec.ts   = ts;
    e.rec.len  = len;
    e.rec.eof  = eof;
    e.stamp    = 1'b0;
    e.offset   = 0;
    e.hold     = 0;
    e.at       = at;
    rin_q.push_back(e);
  endtask

  task automatic plan_sweep(bit [11:0] flow, bit [31:0] now, bit flush, longint at);
    swp_entry_t e;
    e.addr   = flow[11:2];
    e.now    = now;
    e.flush  = flush;
    e.stamp  = 1'b0;
    e.offset = 0;
    e.hold   = 0;
    e.at     = at;
    swp_q.push_back(e);
  endtask

  // First cycle at least eight ahead from which an operation of the bank
  // issues at once (shift 0) or waits one cycle for its phase (shift 1)
  function automatic longint slot_start(int bank, int shift);
    longint start;
    start = cycle + 8;
    if (int'(start % 2) != (on_parity[bank] ^ shift))
      start++;
    return start;
  endfunction

  // Send cycle, on the bank's phase, of an operation sent at start
  function automatic longint issue_of(int bank, longint start);
    return (int'(start % 2) == on_parity[bank]) ? start : start + 1;
  endfunction

  // Cycle of the last beat of the next vector of a flow
  task automatic drained(bit [11:0] flow, int limit, output longint when);
    longint start;
    int     found;
    start = cycle;
    found = -1;
    forever begin
      for (int i = 0; i < drained_flow.size(); i++)
        if (found < 0 && drained_flow[i] == flow)
          found = i;
      if (found >= 0 || cycle - start > limit)
        break;
      @(negedge clk);
    end
    when = -1;
    if (found < 0) begin
      fail($sformatf("no vector of flow %03h within %0d cycles", flow, limit));
      return;
    end
    when = drained_cycle[found];
    drained_flow.delete(found);
    drained_cycle.delete(found);
  endtask

  // A vector that leaves exactly when its operation held the given slot
  task automatic expect_slot(string name, longint when, longint first, int slot);
    if (when >= 0 && when != first + 2 * slot + drain_latency)
      fail($sformatf("%s: vector at cycle %0d, not %0d as for issue slot %0d",
                     name, when, first + 2 * slot + drain_latency, slot));
  endtask

  // The flush drains the flow's word, which the scoreboard checks
  task automatic flush_out(string name, bit [11:0] flow);
    settle(8);
    sweep(flow[11:2], $urandom, 1'b1, 0);
    settle(8);
    if (board.outstanding_of(flow) != 0)
      fail($sformatf("%s: flow %03h keeps %0d records after its flush", name, flow,
                     board.outstanding_of(flow)));
  endtask

  // With drain credits withheld, four vectors of the other banks take
  // every beat credit, so nothing more leaves the slice
  task automatic use_drain_credits(int bank);
    int waited;
    drain_hold = 1'b1;
    for (int i = 0; i < 4; i++)
      send(fresh_flow((bank + 1 + i % 3) % 4), fresh_time(), 14'd64, 1'b1, 0);
    waited = 0;
    while (drain_outstanding < 12 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (drain_outstanding != 12)
      fail($sformatf("%0d drain beats outstanding, expected 12", drain_outstanding));
  endtask

  task automatic case_passed(string name, int errors_before, int instances);
    if (errors + board.errors == errors_before)
      $display("model case %s: passed, %0d instances", name, instances);
    else
      $display("model case %s: %0d errors", name, errors + board.errors - errors_before);
  endtask

  // Latency from the pins to the last drain beat, for records and sweeps
  // sent on either cycle parity. The parity with the shorter latency is the
  // bank's issue phase.
  task automatic calibrate();
    longint    record_latency[4][2];
    longint    sweep_latency[4][2];
    longint    at;
    longint    when;
    bit [11:0] flow;

    for (int bank = 0; bank < 4; bank++) begin
      for (int parity = 0; parity < 2; parity++) begin
        flow = fresh_flow(bank);
        at   = cycle + 8;
        if (int'(at % 2) != parity)
          at++;
        plan_record(flow, fresh_time(), 14'd64, 1'b1, at);
        drained(flow, 200, when);
        record_latency[bank][parity] = when - at;
        settle(8);

        flow = fresh_flow(bank);
        send(flow, fresh_time(), 14'd64, 1'b0, 0);
        settle(8);
        at = cycle + 8;
        if (int'(at % 2) != parity)
          at++;
        plan_sweep(flow, $urandom, 1'b1, at);
        drained(flow, 200, when);
        sweep_latency[bank][parity] = when - at;
        settle(8);
      end
    end

    drain_latency = (record_latency[0][0] < record_latency[0][1]) ? record_latency[0][0] : record_latency[0][1];
    for (int bank = 0; bank < 4; bank++) begin
      on_parity[bank] = (record_latency[bank][0] < record_latency[bank][1]) ? 0 : 1;
      if (record_latency[bank][1 - on_parity[bank]] != drain_latency + 1
          || record_latency[bank][on_parity[bank]] != drain_latency)
        fail($sformatf("bank %0d: record latencies %0d and %0d, expected %0d and one more",
                       bank, record_latency[bank][0], record_latency[bank][1], drain_latency));
      for (int parity = 0; parity < 2; parity++)
        if (sweep_latency[bank][parity] != record_latency[bank][parity])
          fail($sformatf("bank %0d parity %0d: sweep latency %0d, record latency %0d",
                         bank, parity, sweep_latency[bank][parity], record_latency[bank][parity]));
    end
    if (on_parity[0] == on_parity[1] || on_parity[2] != on_parity[0] || on_parity[3] != on_parity[1])
      fail($sformatf("issue phases %0d %0d %0d %0d: banks 0 and 2 share one, banks 1 and 3 the other",
                     on_parity[0], on_parity[1], on_parity[2], on_parity[3]));
    $display("model cases: banks 0 to 3 issue on cycle parity %0d %0d %0d %0d, last drain beat %0d cycles after the pins",
             on_parity[0], on_parity[1], on_parity[2], on_parity[3], drain_latency);
  endtask

  // case bank_v1: record, sweep, record of one flow in consecutive slots at
  // times 0, 1 and 1. The sweep misses, since the age equals the timeout,
  // and the second record's gap is taken from the first record's time.
  // The twin sends a flush in the sweep's place, whose vector shows that
  // this timing gives the sweep the middle slot.
  task automatic case_bank_v1(int bank, int shift);
    bit [11:0] flow;
    bit [31:0] t0;
    longint    start;
    longint    when;

    flow  = fresh_flow(bank);
    t0    = fresh_time();
    start = slot_start(bank, shift);
    plan_record(flow, t0, 14'd100, 1'b0, start);
    plan_sweep(flow, t0 + CASE_UNIT, 1'b1, start + 1);
    plan_record(flow, t0 + CASE_UNIT, 14'd200, 1'b0, start + 4);
    drained(flow, 200, when);
    expect_slot("bank_v1 twin", when, issue_of(bank, start), 1);
    flush_out("bank_v1 twin", flow);

    flow  = fresh_flow(bank);
    t0    = fresh_time();
    start = slot_start(bank, shift);
    plan_record(flow, t0, 14'd100, 1'b0, start);
    plan_sweep(flow, t0 + CASE_UNIT, 1'b0, start + 1);
    plan_record(flow, t0 + CASE_UNIT, 14'd200, 1'b0, start + 4);
    settle(8);
    if (board.outstanding_of(flow) != 2)
      fail($sformatf("bank_v1: sweep at an age equal to the timeout hit flow %03h", flow));
    flush_out("bank_v1", flow);
  endtask

  // case bank_v2: record at time 0, then a flush of its flow in the next
  // slot. The flush hits on the forwarded word and drains the record.
  task automatic case_bank_v2(int bank, int shift);
    bit [11:0] flow;
    bit [31:0] t0;
    longint    start;
    longint    when;

    flow  = fresh_flow(bank);
    t0    = fresh_time();
    start = slot_start(bank, shift);
    plan_record(flow, t0, 14'd300, 1'b0, start);
    plan_sweep(flow, t0, 1'b1, start + 1);
    drained(flow, 200, when);
    expect_slot("bank_v2", when, issue_of(bank, start), 1);
    settle(8);
    if (board.outstanding_of(flow) != 0)
      fail($sformatf("bank_v2: flush behind the record left flow %03h", flow));
  endtask

  // case bank_v3: two end-of-flow records of one flow back to back. The
  // second is at the head of its queue in the next slot but issues only
  // once the first has left the drain register.
  task automatic case_bank_v3(int bank, int shift);
    bit [11:0] flow;
    bit [31:0] t0;
    longint    start;
    longint    first;
    longint    second;

    flow  = fresh_flow(bank);
    t0    = fresh_time();
    start = slot_start(bank, shift);
    plan_record(flow, t0, 14'd400, 1'b1, start);
    plan_record(flow, t0, 14'd500, 1'b1, start + 1);
    drained(flow, 200, first);
    drained(flow, 200, second);
    expect_slot("bank_v3", first, issue_of(bank, start), 0);
    if (first >= 0 && second >= 0 && second - first < drain_latency - PIN_TO_ISSUE)
      fail($sformatf("bank_v3: second end of flow drained %0d cycles after the first, before the drain register was free",
                     second - first));
    settle(8);
  endtask

  // case bank_v4: seven records of two flows in consecutive slots at times
  // 1 to 7, the end of flow of flow 0 in slot 4, and no drain grant after
  // it. Records keep issuing with the drain register full, and the end of
  // flow and a later flush complete once credits return. The twin runs with
  // credits and shows the end of flow in slot 4.
  task automatic case_bank_v4(int bank, int shift);
    bit [11:0] flow[2];
    bit [31:0] t0;
    longint    start;
    longint    when;
    longint    vectors_before;
    int        waited;
    int        order[7] = '{1, 0, 1, 0, 0, 1, 1};

    for (int twin = 1; twin >= 0; twin--) begin
      flow[0] = fresh_flow(bank);
      flow[1] = fresh_flow(bank);
      t0      = fresh_time();
      if (!twin)
        use_drain_credits(bank);
      start = slot_start(bank, shift);
      for (int slot = 0; slot < 7; slot++)
        plan_record(flow[order[slot]], t0 + CASE_UNIT * 32'(slot + 1), 14'(64 + 100 * slot),
                    slot == 4, start + slot);
      if (twin) begin
        drained(flow[0], 200, when);
        expect_slot("bank_v4 twin", when, issue_of(bank, start), 4);
        flush_out("bank_v4 twin", flow[1]);
        continue;
      end

      vectors_before = vectors;
      for (int i = 0; i < 20; i++)
        send(flow[1], t0 + CASE_UNIT * 32'(8 + i), 14'(200 + i), 1'b0, 0);
      waited = 0;
      while ((rin_q.size() != 0 || rin_credits != 12) && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (rin_q.size() != 0 || rin_credits != 12)
        fail("bank_v4: records stopped while the drain register was full");
      sweep(flow[1][11:2], t0 + CASE_UNIT * 32'd28, 1'b1, 0);
      repeat (150) @(negedge clk);
      if (vectors != vectors_before || board.outstanding_of(flow[0]) != 3
          || board.outstanding_of(flow[1]) != 24)
        fail("bank_v4: a vector left without drain credits");
      drain_hold = 1'b0;
      settle(20);
      if (board.outstanding_of(flow[0]) != 0 || board.outstanding_of(flow[1]) != 0)
        fail("bank_v4: end of flow or flush not drained after the credits returned");
    end
  endtask

  // case bank_v5: two records of one flow at time 0, two slots apart. The
  // second forwards from W while the first writes. The twin makes the second
  // an end of flow, whose vector shows slot 2.
  task automatic case_bank_v5(int bank, int shift);
    bit [11:0] flow;
    bit [31:0] t0;
    longint    start;
    longint    when;

    for (int twin = 1; twin >= 0; twin--) begin
      flow  = fresh_flow(bank);
      t0    = fresh_time();
      start = slot_start(bank, shift);
      plan_record(flow, t0, 14'd100, 1'b0, start);
      plan_record(flow, t0, 14'd9000, twin == 1, start + 4);
      if (twin) begin
        drained(flow, 200, when);
        expect_slot("bank_v5 twin", when, issue_of(bank, start), 2);
        settle(8);
      end else begin
        settle(8);
        if (board.outstanding_of(flow) != 2)
          fail($sformatf("bank_v5: flow %03h holds %0d records", flow, board.outstanding_of(flow)));
        flush_out("bank_v5", flow);
      end
    end
  endtask

  // case bank_v6: one end of flow on a new flow drains the word with its
  // own record
  task automatic case_bank_v6(int bank, int shift);
    bit [11:0] flow;
    longint    start;
    longint    when;

    flow  = fresh_flow(bank);
    start = slot_start(bank, shift);
    plan_record(flow, fresh_time(), 14'd1500, 1'b1, start);
    drained(flow, 200, when);
    expect_slot("bank_v6", when, issue_of(bank, start), 0);
    settle(8);
  endtask

  // case bank_v7: the pair of bank_v3, sent while the bank's drain register
  // is full and no credit returns, so that both wait at the head of the
  // queue and meet the freed register in consecutive slots
  task automatic case_bank_v7(int bank, int shift);
    bit [11:0] flow;
    bit [11:0] blocker;
    bit [31:0] t0;
    longint    start;
    longint    freed;
    longint    first;
    longint    second;

    use_drain_credits(bank);
    blocker = fresh_flow(bank);
    send(blocker, fresh_time(), 14'd64, 1'b1, 0);
    repeat (40) @(negedge clk);
    flow  = fresh_flow(bank);
    t0    = fresh_time();
    start = slot_start(bank, shift);
    plan_record(flow, t0, 14'd400, 1'b1, start);
    plan_record(flow, t0, 14'd500, 1'b1, start + 1);
    repeat (100) @(negedge clk);
    if (drain_outstanding != 12 || board.outstanding_of(flow) != 2 || board.outstanding_of(blocker) != 1)
      fail("bank_v7: a vector left without drain credits");
    drain_hold = 1'b0;
    drained(blocker, 200, freed);
    drained(flow, 200, first);
    drained(flow, 200, second);
    if (freed >= 0 && first >= 0 && second >= 0
        && (first - freed < drain_latency - PIN_TO_ISSUE || second - first < drain_latency - PIN_TO_ISSUE))
      fail($sformatf("bank_v7: vectors at cycles %0d, %0d and %0d, each end of flow before the drain register was free",
                     freed, first, second));
    settle(8);
  endtask

  // +case=NAME runs one case alone
  task automatic run_model_cases();
    string only;
    string name;
    int    known;

    if (!$value$plusargs("case=%s", only))
      only = "";
    ctl_write(4'd0, CASE_UNIT);
    drain_delay_max = 0;
    next_word       = 0;
    case_time       = 32'hFFF0_0000;
    calibrate();

    for (int v = 1; v <= 7; v++) begin
      name = $sformatf("bank_v%0d", v);
      if (only != "" && only != name)
        continue;
      known = errors + board.errors;
      for (int i = 0; i < 8; i++)
        case (v)
          1:       case_bank_v1(i % 4, i / 4);
          2:       case_bank_v2(i % 4, i / 4);
          3:       case_bank_v3(i % 4, i / 4);
          4:       case_bank_v4(i % 4, i / 4);
          5:       case_bank_v5(i % 4, i / 4);
          6:       case_bank_v6(i % 4, i / 4);
          default: case_bank_v7(i % 4, i / 4);
        endcase
      case_passed(name, known, 8);
    end

    drain_all("model_cases");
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
      "model_cases": begin
        budget = cycle + 60000;
        run_model_cases();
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
