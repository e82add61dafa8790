// ----------------------------------------------------------------------------
// fse_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fse_tb;

  import fse_model::*;
  import fse_scoreboard::*;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  real          period_ns;
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;

  logic [7:0]   rec_valid;
  logic [511:0] rec_data;
  logic [7:0]   rec_credit;
  logic         axis_tvalid;
  logic         axis_tready;
  logic [127:0] axis_tdata;
  logic         axis_tlast;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [43:0]  scan_in;
  logic [43:0]  scan_out;

  fse_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tdata  (axis_tdata),
    .axis_tlast  (axis_tlast),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct packed {
    record_t     rec;
    bit          stamp;
    int          offset;
    int          hold;
  } entry_t;

  string        test;
  int           seed;
  longint       cycle;
  longint       budget;
  int           errors;
  bit           judge;
  bit           cfg_judge;

  flow_board          board;
  fse_register_model  regs;
  int                 saturated_vectors;

  entry_t       port_q[8][$];
  int           credits[8];
  int           init_pulses[8];
  longint       pulses[8];
  longint       sends[8];
  longint       accepted[8];
  longint       last_send[8];
  longint       drops;
  longint       total_pulses;
  bit           port_live;
  bit [7:0]     port_enabled;
  int           reset_edges;
  longint       release_cycle;
  longint       first_credit_cycle;

  // Upper bound of the top's now, 32.24 fixed point
  bit           now_loaded;
  bit [55:0]    now_fx;
  bit           flush_seen;
  bit [31:0]    ts_base;
  bit           feeding;
  int           phase;
  int           max_backlog;
  bit           backlog_watch;

  // Register port master
  bit           cfg_aborted;
  bit           cfg_ack_seen;
  bit           cfg_trace;
  bit           debug;
  logic         ack_prev;
  logic         req_prev;
  realtime      reset_time;
  realtime      cfg_rise_time;

  // Register port driven edge by edge
  bit           cfg_manual = 1'b0;
  bit           cfg_parked = 1'b0;
  bit           cfg_step   = 1'b0;
  realtime      clk_rise_time;
  int           rst_clk_count;
  int           rst_cfg_count;
  int           cfg_rst_count;
  bit           pad_armed;
  int           pad_edges;
  int           pad_length;
  int           case_errors[7];
  bit           access_open;
  bit           access_started;
  bit           access_write;
  bit [7:0]     access_addr;
  bit [31:0]    access_data;
  bit           access_done;
  bit [31:0]    access_rdata;
  bit           access_abandoned;
  bit [7:0]     follow_addr;
  bit           follow_done;
  bit [31:0]    follow_rdata;
  bit           maybe_written;
  bit [7:0]     maybe_address;
  bit [31:0]    maybe_data;
  bit [7:0]     static_addresses[6] = '{M_ADDR_ID, M_ADDR_CONTROL, M_ADDR_NS_PER_CYCLE,
                                        M_ADDR_TIMEOUT_NS, M_ADDR_SWEEP_INTERVAL, M_ADDR_BURST_GAP_NS};

  // Export
  int           ready_percent;
  logic         hold_off;
  int           sink_errors;
  longint       sink_beats;
  longint       sink_vectors;
  longint       last_vector_cycle;
  bit           record_vector_times;
  bit [31:0]    now_load_ts;
  longint       vector_times[$];
  bit           record_vector_flows;
  bit [11:0]    vector_flows[$];

  fse_axis_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .judge         (judge),
    .ready_percent (ready_percent),
    .hold_off      (hold_off),
    .axis_tvalid   (axis_tvalid),
    .axis_tready   (axis_tready),
    .axis_tdata    (axis_tdata),
    .axis_tlast    (axis_tlast),
    .errors        (sink_errors),
    .beats         (sink_beats),
    .vectors       (sink_vectors)
  );

  task automatic note(string text);
    if (debug)
      $display("%0d: %s", cycle, text);
  endtask

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  function automatic bit [31:0] true_ns();
    return ts_base + 32'((cycle * 20) / 27);
  endfunction

  function automatic bit [31:0] now_bound();
    return now_fx[55:24];
  endfunction

  function automatic bit [11:0] flow_addr(int slice, int bank, int word);
    return {word[7:0], bank[1:0], slice[1:0]};
  endfunction

  function automatic bit [13:0] any_length();
    case ($urandom_range(7))
      0:       return 14'd64;
      1:       return 14'($urandom_range(127, 40));
      2:       return 14'd576;
      3:       return 14'd1500;
      4:       return 14'($urandom_range(16383, 8192));
      default: return 14'($urandom_range(1518, 64));
    endcase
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
  // Clocks: cfg_clk starts on an odd phase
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

  // The free-running cfg_clk parks low while cfg_manual is set, and the
  // handshake cases then drive its edges themselves
  initial begin
    cfg_clk = 1'b0;
    #1.313;
    forever begin
      if (cfg_manual) begin
        cfg_parked = 1'b1;
        wait (!cfg_manual);
        cfg_parked = 1'b0;
        #2.0;
      end
      cfg_clk = 1'b1;
      #2.0;
      cfg_clk = 1'b0;
      #2.0;
    end
  end

  // One cfg_clk edge after every clk edge, the closest spacing that the
  // register port allows
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    if (cfg_step) begin
      #(0.3 * period_ns);
      cfg_clk = 1'b1;
      #(0.15 * period_ns);
      cfg_clk = 1'b0;
    end
  end

  // Edges seen while each reset is asserted
  always @(posedge clk)
    if (rst_n === 1'b0)
      rst_clk_count++;

  always @(posedge cfg_clk) begin
    if (rst_n === 1'b0)
      rst_cfg_count++;
    if (cfg_rst_n === 1'b0)
      cfg_rst_count++;
  end

  // cfg_ack is an output on cfg_clk, so it changes only at a rising edge,
  // whatever a reset does between edges
  always @(posedge cfg_clk)
    cfg_rise_time = $realtime;

  always @(cfg_ack)
    if (cfg_judge)
      assert (cfg_clk === 1'b1 && $realtime == cfg_rise_time)
      else fail($sformatf("cfg_ack went %b %0.3f ns after the last cfg_clk rising edge, between edges",
                          cfg_ack, $realtime - cfg_rise_time));

  // --------------------------------------------------------------------------
  // Record ports, credits and the bound of now
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    entry_t       e;
    record_t      r;
    logic [7:0]   valid_next;
    logic [511:0] data_next;
    bit [31:0]    ahead;

    cycle <= cycle + 1;
    if (judge && budget > 0 && cycle > budget) begin
      fail($sformatf("watchdog: cycle budget %0d exceeded", budget));
      $display("BENCH FAIL");
      $finish;
    end

    // Credits; the first edges of a reset may still carry old pulses
    if (!rst_n) begin
      reset_edges++;
      if (judge && reset_edges > 3 && rec_credit !== 8'd0)
        fail($sformatf("rec_credit %b during rst_n", rec_credit));
    end else if (judge) begin
      for (int n = 0; n < 8; n++) begin
        if (rec_credit[n] === 1'b1) begin
          credits[n]++;
          init_pulses[n]++;
          pulses[n]++;
          total_pulses++;
          if (first_credit_cycle < 0)
            first_credit_cycle = cycle;
          if (credits[n] > 8)
            fail($sformatf("port %0d: more than 8 credits returned", n));
        end else if (rec_credit[n] !== 1'b0) begin
          fail($sformatf("port %0d: rec_credit unknown", n));
        end
      end
    end

    // now adds NS_PER_CYCLE every cycle
    if (now_loaded)
      now_fx = now_fx + {24'd0, regs.ns_per_cycle};

    // Sends: never without a credit
    valid_next = '0;
    for (int n = 0; n < 16; n++)
      data_next[32*n +: 32] = $urandom;
    for (int n = 0; n < 8; n++) begin
      if (backlog_watch && port_q[n].size() > max_backlog)
        max_backlog = port_q[n].size();
      if (rst_n && port_live && credits[n] > 0 && port_q[n].size() > 0
          && cycle - last_send[n] >= port_q[n][0].hold) begin
        e = port_q[n].pop_front();
        r = e.rec;
        if (e.stamp)
          r.ts = true_ns() + 32'(e.offset);
        valid_next[n]         = 1'b1;
        data_next[64*n +: 64] = record_bits(r);
        credits[n]--;
        last_send[n] = cycle;
        sends[n]++;
        if (port_enabled[n]) begin
          accepted[n]++;
          board.sent(r);
          if (!now_loaded) begin
            now_loaded  = 1'b1;
            now_fx      = {r.ts, 24'd0};
            now_load_ts = r.ts;
          end else begin
            ahead = r.ts - now_bound();
            if (ahead != 0 && !ahead[31])
              now_fx = {r.ts, 24'd0};
          end
        end else begin
          drops++;
        end
      end
    end
    rec_valid <= valid_next;
    rec_data  <= data_next;
  end

  // Drained vectors against the model
  always @(negedge clk) begin
    while (u_sink.completed.size() > 0) begin
      last_vector_cycle = cycle;
      if (record_vector_times)
        vector_times.push_back(cycle);
      if (record_vector_flows)
        vector_flows.push_back(u_sink.completed[0][11:0]);
      if (debug) begin
        vector_t v;
        v = vector_t'(u_sink.completed[0]);
        $display("%0d: vector flow %03h reason %0d packets %0d last %08h now<=%08h", cycle,
                 v.flow, v.reason, v.packets, v.last_ts, now_bound());
      end
      if (u_sink.completed[0][M_VEC_SATURATED])
        saturated_vectors++;
      board.vector(u_sink.completed.pop_front(), now_loaded, now_bound(), 1'b0, flush_seen, cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // No acknowledge after a rising edge in reset, and none without a request
  always @(negedge cfg_clk) begin
    if (cfg_trace)
      $display("%t cfg req %b write %b addr %02h ack %b rdata %08h rst %b%b", $realtime,
               cfg_req, cfg_write, cfg_addr, cfg_ack, cfg_rdata, rst_n, cfg_rst_n);
    if (cfg_judge) begin
      if ((rst_n === 1'b0 || cfg_rst_n === 1'b0) && cfg_rise_time > reset_time && cfg_ack !== 1'b0)
        fail("cfg_ack high after a cfg_clk rising edge in reset");
      if (cfg_ack === 1'b1 && ack_prev === 1'b0 && req_prev !== 1'b1)
        fail("cfg_ack rose without a request");
      if (cfg_rst_n === 1'b1 && cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail("cfg_ack unknown");
    end
    ack_prev = cfg_ack;
    req_prev = cfg_req;
  end

  // One four-phase access; done is clear when a cfg_rst_n cut it off
  task automatic cfg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] rdata, output bit done);
    int waited;
    done         = 1'b0;
    rdata        = '0;
    cfg_ack_seen = 1'b0;
    cfg_aborted  = 1'b0;
    while (cfg_ack !== 1'b0 || cfg_rst_n !== 1'b1)
      @(negedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_aborted)
        return;
      if (cfg_ack === 1'b1)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no cfg_ack for the access to %02h", address));
        return;
      end
    end
    cfg_ack_seen = 1'b1;
    rdata        = cfg_rdata;
    cfg_req   <= 1'b0;
    cfg_write <= 1'($urandom);
    cfg_addr  <= 8'($urandom);
    cfg_wdata <= $urandom;
    waited = 0;
    while (cfg_ack === 1'b1) begin
      @(negedge cfg_clk);
      if (cfg_aborted)
        return;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("cfg_ack stuck after the access to %02h", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic timeout_written(bit [31:0] data);
    bit [29:0] previous;
    previous = board.timeout;
    if (data[29:0] < previous)
      board.timeout = data[29:0];
    fork
      begin
        repeat (64) @(negedge clk);
        board.timeout = regs.timeout_ns[29:0];
      end
    join_none
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit        done;
    regs.write(address, data);
    if (address == M_ADDR_TIMEOUT_NS)
      timeout_written(data);
    if (address == M_ADDR_CONTROL && data[M_CONTROL_FLUSH])
      flush_seen = 1'b1;
    if (address == M_ADDR_CONTROL)
      port_enabled = data[7:0];
    cfg_access(1'b1, address, data, rdata, done);
    if (done && regs.is_static(address)
        && (rdata & regs.read_mask(address)) != (regs.read(address) & regs.read_mask(address)))
      fail($sformatf("write of %08h to %02h returned %08h, expected %08h",
                     data, address, rdata, regs.read(address)));
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] rdata);
    bit done;
    cfg_access(1'b0, address, $urandom, rdata, done);
    if (done && regs.is_static(address)
        && (rdata & regs.read_mask(address)) != (regs.read(address) & regs.read_mask(address)))
      fail($sformatf("read of %02h returned %08h, expected %08h", address, rdata, regs.read(address)));
  endtask

  task automatic reg_check(bit [7:0] address);
    bit [31:0] rdata;
    reg_read(address, rdata);
  endtask

  // --------------------------------------------------------------------------
  // Resets and initialisation
  // --------------------------------------------------------------------------

  // The bench acts as the upstream block and the host: credits are void,
  // records in flight and partial vectors are lost
  task automatic core_reset_assert();
    note("rst_n asserted");
    reset_time  = $realtime;
    rst_n       = 1'b0;
    port_live   = 1'b0;
    reset_edges = 0;
    for (int n = 0; n < 8; n++) begin
      credits[n]     = 0;
      init_pulses[n] = 0;
      port_q[n].delete();
    end
    board.clear();
    regs.reset();
    board.timeout      = regs.timeout_ns[29:0];
    port_enabled       = regs.control[7:0];
    now_loaded         = 1'b0;
    now_fx             = '0;
    flush_seen         = 1'b0;
    first_credit_cycle = -1;
    u_sink.completed.delete();
  endtask

  task automatic core_reset_release();
    rst_n         = 1'b1;
    release_cycle = cycle;
    fork
      wait_init();
    join_none
  endtask

  task automatic cfg_reset_assert();
    note("cfg_rst_n asserted");
    reset_time  = $realtime;
    cfg_rst_n   = 1'b0;
    cfg_aborted = 1'b1;
    cfg_req     = 1'b0;
  endtask

  // Minimum lengths: rst_n 16 clk and 4 cfg_clk cycles, cfg_rst_n 4 cfg_clk
  localparam real RESET_NS = 16.05;

  task automatic core_reset();
    core_reset_assert();
    #(RESET_NS);
    core_reset_release();
  endtask

  task automatic cfg_reset();
    cfg_reset_assert();
    #(RESET_NS);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset();
    core_reset_assert();
    cfg_reset_assert();
    #(RESET_NS);
    core_reset_release();
    cfg_rst_n = 1'b1;
  endtask

  // 8 credits a port, and only once the banks have cleared their words
  task automatic wait_init();
    int waited;
    bit all;
    waited = 0;
    do begin
      @(negedge clk);
      all = 1'b1;
      for (int n = 0; n < 8; n++)
        if (init_pulses[n] < 8)
          all = 1'b0;
      waited++;
    end while (!all && waited < 4000);
    if (!all)
      fail("initialisation did not return 8 credits on every port");
    repeat (24) @(negedge clk);
    for (int n = 0; n < 8; n++)
      if (init_pulses[n] != 8)
        fail($sformatf("port %0d: %0d credits after initialisation, expected 8", n, init_pulses[n]));
    if (first_credit_cycle - release_cycle < 256)
      fail($sformatf("credits %0d cycles after reset, before 256 words could be cleared",
                     first_credit_cycle - release_cycle));
    port_live = 1'b1;
  endtask

  // Wait until every record has left the port buffers
  task automatic credits_home();
    bit home;
    int waited;
    note("waiting for credits");
    waited = 0;
    do begin
      @(negedge clk);
      home = 1'b1;
      for (int n = 0; n < 8; n++)
        if (credits[n] != 8 || port_q[n].size() != 0)
          home = 1'b0;
      waited++;
    end while (!home && waited < 20000);
    if (!home)
      fail("records did not leave the port buffers");
  endtask

  // Wait for the export to go quiet with the vector buffer empty
  task automatic export_quiet(int quiet);
    bit [31:0] status;
    int        rounds;
    rounds = 0;
    do begin
      wait (cycle - last_vector_cycle > quiet && cycle - release_cycle > quiet);
      reg_read(M_ADDR_STATUS, status);
      rounds++;
    end while ((status[16:8] != 0 || cycle - last_vector_cycle <= quiet) && rounds < 200);
    if (status[16:8] != 0)
      fail($sformatf("VECTOR_LEVEL %0d with the export idle", status[16:8]));
  endtask

  task automatic wait_flush_done();
    bit [31:0] control;
    int        rounds;
    note("flush pass started");
    rounds = 0;
    do begin
      repeat (100) @(negedge clk);
      reg_read(M_ADDR_CONTROL, control);
      rounds++;
    end while (control[M_CONTROL_FLUSH] && rounds < 400);
    if (control[M_CONTROL_FLUSH])
      fail("flush pass did not end");
    note("flush pass ended");
  endtask

  // Back-to-back polls, for timing a pass
  task automatic wait_flush_close();
    bit [31:0] status;
    int        rounds;
    rounds = 0;
    do begin
      reg_read(M_ADDR_STATUS, status);
      rounds++;
    end while (status[M_STATUS_FLUSH_BUSY] && rounds < 2000);
    if (status[M_STATUS_FLUSH_BUSY])
      fail("FLUSH_BUSY did not clear");
  endtask

  // Flush everything and account for every record sent
  task automatic drain_all(string where);
    feeding = 1'b0;
    credits_home();
    repeat (64) @(negedge clk);
    reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
    wait_flush_done();
    export_quiet(200);
    board.final_check(where);
  endtask

  task automatic start_run();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    judge     = 1'b1;
    cfg_judge = 1'b1;
    core_reset_assert();
    cfg_reset_assert();
    #(24.0);
    cfg_rst_n = 1'b1;
    core_reset_release();
    wait (port_live);
  endtask

  // --------------------------------------------------------------------------
  // Record sources
  // --------------------------------------------------------------------------

  function automatic entry_t entry(bit [11:0] flow, bit [13:0] len, bit eof, int offset, int hold);
    entry_t e;
    e.rec.flow = flow;
    e.rec.ts   = '0;
    e.rec.len  = len;
    e.rec.eof  = eof;
    e.stamp    = 1'b1;
    e.offset   = offset;
    e.hold     = hold;
    return e;
  endfunction

  function automatic entry_t entry_at(bit [11:0] flow, bit [31:0] ts, bit [13:0] len, bit eof, int hold);
    entry_t e;
    e       = entry(flow, len, eof, 0, hold);
    e.stamp = 1'b0;
    e.rec.ts = ts;
    return e;
  endfunction

  // Saturated rotation over slices and banks; phase 1 moves to new words
  task automatic feed_rotation(int port);
    int j;
    int k;
    j = 0;
    while (feeding) begin
      while (port_q[port].size() < 12) begin
        k = j + port;
        port_q[port].push_back(entry(flow_addr(k % 4, (k / 4) % 4, port * 16 + (j / 16) % 4 + phase * 128),
                                     any_length(), j % 128 == 127, 0, 0));
        j++;
      end
      @(negedge clk);
    end
  endtask

  // Random flows offered at 0.445 records a cycle a port
  task automatic feed_random(int port);
    while (feeding) begin
      if ($urandom_range(999) < 445)
        port_q[port].push_back(entry(12'($urandom), any_length(), $urandom_range(255) == 0, 0, 0));
      @(negedge clk);
    end
  endtask

  // One flow at full rate in bursts. A sweep of a bank that is busy every
  // slot waits 64 slots, so the gaps let a sweep pass cross the bank.
  task automatic feed_one(int port, bit [11:0] flow, int offset, int hold, int burst, int gap);
    int count;
    count = 0;
    while (feeding) begin
      while (port_q[port].size() < 12) begin
        port_q[port].push_back(entry(flow, any_length(), 1'b0, offset, (count % burst == 0) ? gap : hold));
        count++;
      end
      @(negedge clk);
    end
  endtask

  // Flows owned by the port (flow bits 11:9), at a chance per cycle
  task automatic feed_owned(int port, int permille, int eof_one_in);
    bit [11:0] flow;
    while (feeding) begin
      if (permille >= 1000 ? port_q[port].size() < 12 : $urandom_range(999) < permille) begin
        flow = {3'(port), 9'($urandom)};
        port_q[port].push_back(entry(flow, any_length(), $urandom_range(eof_one_in - 1) == 0, 0, 0));
      end
      @(negedge clk);
    end
  endtask

  task automatic start_feeders(int kind, int permille, int eof_one_in);
    feeding = 1'b1;
    for (int p = 0; p < 8; p++) begin
      automatic int port = p;
      fork
        case (kind)
          0: feed_rotation(port);
          1: feed_random(port);
          default: feed_owned(port, permille, eof_one_in);
        endcase
      join_none
    end
  endtask

  // --------------------------------------------------------------------------
  // Cross-check of the field positions against the design's package
  // --------------------------------------------------------------------------

  task automatic check_package();
    if (fse_pkg::REC_ADDR_LSB != M_REC_ADDR_LSB || fse_pkg::REC_TS_LSB != M_REC_TS_LSB
        || fse_pkg::REC_LEN_LSB != M_REC_LEN_LSB || fse_pkg::REC_EOF != M_REC_EOF)
      fail("record fields differ from the design's package");
    if (fse_pkg::RIN_ADDR_LSB != M_RIN_ADDR_LSB || fse_pkg::RIN_TS_LSB != M_RIN_TS_LSB
        || fse_pkg::RIN_LEN_LSB != M_RIN_LEN_LSB || fse_pkg::RIN_EOF != M_RIN_EOF)
      fail("slice link fields differ from the design's package");
    if (fse_pkg::WORD_VALID != M_WORD_VALID || fse_pkg::WORD_LAST_TS_LSB != M_WORD_LAST_TS_LSB
        || fse_pkg::WORD_PKT_COUNT_LSB != M_WORD_PACKETS_LSB
        || fse_pkg::WORD_BYTE_COUNT_LSB != M_WORD_BYTES_LSB
        || fse_pkg::WORD_MIN_SIZE_LSB != M_WORD_MIN_SIZE_LSB
        || fse_pkg::WORD_MAX_SIZE_LSB != M_WORD_MAX_SIZE_LSB
        || fse_pkg::WORD_MIN_GAP_LSB != M_WORD_MIN_GAP_LSB
        || fse_pkg::WORD_MAX_GAP_LSB != M_WORD_MAX_GAP_LSB
        || fse_pkg::WORD_SIZE_HIST_LSB != M_WORD_SIZE_HIST_LSB
        || fse_pkg::WORD_GAP_HIST_LSB != M_WORD_GAP_HIST_LSB
        || fse_pkg::WORD_BURST_COUNT_LSB != M_WORD_BURST_LSB
        || fse_pkg::WORD_SPARE_LSB != M_WORD_SPARE_LSB)
      fail("flow word fields differ from the design's package");
    if (fse_pkg::VEC_ADDR_LSB != M_VEC_FLOW_LSB || fse_pkg::VEC_REASON_LSB != M_VEC_REASON_LSB
        || fse_pkg::VEC_SATURATED != M_VEC_SATURATED || fse_pkg::VEC_SPARE != M_VEC_SPARE
        || fse_pkg::VEC_LAST_TS_LSB != M_VEC_LAST_TS_LSB
        || fse_pkg::VEC_PKT_COUNT_LSB != M_VEC_PACKETS_LSB
        || fse_pkg::VEC_BYTE_COUNT_LSB != M_VEC_BYTES_LSB
        || fse_pkg::VEC_MIN_SIZE_LSB != M_VEC_MIN_SIZE_LSB
        || fse_pkg::VEC_MAX_SIZE_LSB != M_VEC_MAX_SIZE_LSB
        || fse_pkg::VEC_MIN_GAP_LSB != M_VEC_MIN_GAP_LSB
        || fse_pkg::VEC_MAX_GAP_LSB != M_VEC_MAX_GAP_LSB
        || fse_pkg::VEC_SIZE_HIST_LSB != M_VEC_SIZE_HIST_LSB
        || fse_pkg::VEC_GAP_HIST_LSB != M_VEC_GAP_HIST_LSB
        || fse_pkg::VEC_BURST_LSB != M_VEC_BURST_LSB)
      fail("vector fields differ from the design's package");
    if (fse_pkg::REASON_EOF != M_REASON_EOF || fse_pkg::REASON_TIMEOUT != M_REASON_TIMEOUT
        || fse_pkg::REASON_FLUSH != M_REASON_FLUSH || fse_pkg::TIMEOUT_RESET != M_TIMEOUT_RESET[29:0])
      fail("reason codes or timeout reset differ from the design's package");
  endtask

  // --------------------------------------------------------------------------
  // workload: eight saturated ports, rate over a steady window
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint start;
    longint pulses_start;
    real    rate;
    int     left;

    reg_write(M_ADDR_TIMEOUT_NS, 32'd1500);
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd2);
    phase = 0;
    start_feeders(0, 0, 0);

    repeat (600) @(negedge clk);
    start        = cycle;
    pulses_start = total_pulses;
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    repeat (3000) @(negedge clk);
    rate = real'(total_pulses - pulses_start) / real'(cycle - start);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    $display("FIGURE records_per_cycle %0.4f", rate);

    // The first words go idle and time out under full load
    phase = 1;
    repeat (7000) @(negedge clk);
    left = 0;
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 64; k++)
        if (board.outstanding_of(flow_addr(k % 4, (k / 4) % 4, p * 16 + k / 16)) != 0) begin
          left++;
          note($sformatf("idle flow %03h has %0d records, last %08h, now at most %08h",
                         flow_addr(k % 4, (k / 4) % 4, p * 16 + k / 16),
                         board.outstanding_of(flow_addr(k % 4, (k / 4) % 4, p * 16 + k / 16)),
                         board.pending[flow_addr(k % 4, (k / 4) % 4, p * 16 + k / 16)][$].ts, now_bound()));
        end
    if (left != 0)
      fail($sformatf("%0d idle flows did not time out under load", left));
    drain_all("workload");
  endtask

  // --------------------------------------------------------------------------
  // random_rate: random flows at 3.56 records a cycle must keep up
  // --------------------------------------------------------------------------

  task automatic run_random_rate();
    longint start;
    longint sent_start;
    real    rate;

    board.exact = 1'b0;
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd8);
    start_feeders(1, 0, 0);
    repeat (300) @(negedge clk);
    max_backlog   = 0;
    backlog_watch = 1'b1;
    start         = cycle;
    sent_start    = 0;
    for (int n = 0; n < 8; n++)
      sent_start += sends[n];
    repeat (4000) @(negedge clk);
    backlog_watch = 1'b0;
    rate = -real'(sent_start);
    for (int n = 0; n < 8; n++)
      rate += real'(sends[n]);
    rate = rate / real'(cycle - start);
    $display("FIGURE random_records_per_cycle %0.4f", rate);
    $display("FIGURE random_max_backlog %0d", max_backlog);
    if (max_backlog > 40)
      fail($sformatf("upstream backlog reached %0d records on one port", max_backlog));
    if (rate < 3.4)
      fail($sformatf("random traffic carried at %0.3f records a cycle", rate));
    drain_all("random_rate");
  endtask

  // --------------------------------------------------------------------------
  // same_flow: one flow back to back at every spacing
  // --------------------------------------------------------------------------

  task automatic run_same_flow();
    bit [11:0] a;
    bit [11:0] b;
    bit [11:0] c;
    bit [31:0] ts;
    int        p;

    for (int hold = 0; hold <= 10; hold++) begin
      p  = hold % 8;
      a  = flow_addr(hold % 4, (hold / 4) % 4, 20 + 2 * hold);
      b  = a ^ 12'h010;
      c  = a ^ 12'h800;
      ts = true_ns();
      port_q[p].push_back(entry_at(a, ts,          14'd64,    1'b0, hold));
      port_q[p].push_back(entry_at(a, ts + 3,      14'd1500,  1'b0, hold));
      port_q[p].push_back(entry_at(a, ts + 40,     14'd200,   1'b0, hold));
      port_q[p].push_back(entry_at(a, ts + 20,     14'd9000,  1'b0, hold));
      port_q[p].push_back(entry_at(a, ts + 90000,  14'd700,   1'b0, hold));
      port_q[p].push_back(entry_at(a, ts + 90001,  14'd128,   1'b1, hold));
      port_q[p].push_back(entry_at(a, ts + 90005,  14'd127,   1'b0, hold));
      port_q[p].push_back(entry_at(a, ts + 90006,  14'd16383, 1'b0, hold));
      port_q[p].push_back(entry_at(b, ts + 90007,  14'd100,   1'b0, hold));
      port_q[p].push_back(entry_at(a, ts + 90010,  14'd100,   1'b0, hold));
      port_q[p].push_back(entry_at(b, ts + 90020,  14'd300,   1'b0, hold));
      port_q[p].push_back(entry_at(c, ts + 90021,  14'd310,   1'b0, hold));
      port_q[p].push_back(entry_at(a, ts + 90030,  14'd320,   1'b1, hold));
      port_q[p].push_back(entry_at(b, ts + 90031,  14'd330,   1'b1, hold));
      port_q[p].push_back(entry_at(a, ts + 90032,  14'd340,   1'b0, hold));
      port_q[p].push_back(entry_at(c, ts + 90033,  14'd350,   1'b1, hold));
      port_q[p].push_back(entry_at(a, ts + 90034,  14'd360,   1'b1, hold));
      port_q[p].push_back(entry_at(a, ts + 90035,  14'd370,   1'b0, hold));
      credits_home();
      repeat (40) @(negedge clk);
    end

    // Two ports at once, each with its own flows in one bank
    for (int hold = 0; hold <= 4; hold++) begin
      ts = true_ns();
      for (int i = 0; i < 24; i++) begin
        port_q[0].push_back(entry_at(flow_addr(1, 2, 100 + i % 3), ts + 32'(7 * i), any_length(), i % 9 == 8, hold));
        port_q[1].push_back(entry_at(flow_addr(1, 2, 110 + i % 2), ts + 32'(5 * i), any_length(), i % 7 == 6, hold));
      end
      credits_home();
      repeat (40) @(negedge clk);
    end
    drain_all("same_flow");
  endtask

  // --------------------------------------------------------------------------
  // flush_traffic: flushes and timeouts under full-rate traffic
  // --------------------------------------------------------------------------

  task automatic run_flush_traffic();
    bit [11:0] hot[8];
    bit        flushed;
    int        waited;
    longint    flushes_before;

    // One bank of every slice takes each slot, bank 0 to 3 in turn, at
    // word 0. A request of the pass must wait no more than 64 slots, so the
    // flow drains while its records keep coming.
    for (int bank = 0; bank < 4; bank++) begin
      feeding = 1'b1;
      for (int p = 0; p < 4; p++) begin
        automatic int port = p;
        automatic bit [11:0] flow = flow_addr(p, bank, 0);
        fork
          feed_one(port, flow, 0, 0, 1 << 30, 0);
        join_none
      end
      repeat (400) @(negedge clk);
      reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
      waited = 0;
      do begin
        @(negedge clk);
        flushed = 1'b1;
        for (int p = 0; p < 4; p++)
          if (board.flushes_of[flow_addr(p, bank, 0)] == 0)
            flushed = 1'b0;
        waited++;
      end while (!flushed && waited < 1500);
      if (!flushed)
        fail($sformatf("flush of bank %0d, busy every slot, waited more than 1500 cycles", bank));
      feeding = 1'b0;
      wait_flush_done();
      credits_home();
    end
    flushes_before = board.reasons[M_REASON_FLUSH];

    reg_write(M_ADDR_TIMEOUT_NS, 32'd1500);
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd1);

    // Ports 4 to 7 lag now by more than the timeout, so every sweep of
    // their flows hits while records keep coming
    feeding = 1'b1;
    for (int p = 0; p < 8; p++) begin
      automatic int port = p;
      hot[p] = flow_addr(p % 4, p / 4, 7 + p);
      fork
        feed_one(port, hot[port], (port < 4) ? 0 : -2500, 0, 64, 100);
      join_none
    end
    for (int pass = 0; pass < 3; pass++) begin
      repeat (1200) @(negedge clk);
      reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
      wait_flush_done();
    end
    repeat (1500) @(negedge clk);
    drain_all("flush_traffic");
    for (int p = 4; p < 8; p++)
      if (board.timeouts_of[hot[p]] < 2)
        fail($sformatf("flow %03h timed out %0d times under traffic", hot[p], board.timeouts_of[hot[p]]));
    if (board.reasons[M_REASON_FLUSH] - flushes_before < 24)
      fail($sformatf("%0d flush drains under traffic, expected 24 or more",
                     board.reasons[M_REASON_FLUSH] - flushes_before));
  endtask

  // --------------------------------------------------------------------------
  // time_base: idle, first record high in the range, wrap, slow now
  // --------------------------------------------------------------------------

  task automatic time_base_phase(string name, bit [31:0] first_ts, int lead, int lag,
                                 int traffic, int idle);
    bit [31:0] status;
    bit [31:0] now;
    longint    stop;
    longint    timeouts_before;
    bit [31:0] jump_ts;
    bit [11:0] jump_flow;

    ts_base = first_ts - 32'((cycle * 20) / 27);
    reg_write(M_ADDR_TIMEOUT_NS, 32'd800);
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd1);
    reg_read(M_ADDR_STATUS, status);
    if (status[M_STATUS_NOW_LOADED] || !status[M_STATUS_INIT_DONE])
      fail($sformatf("%s: STATUS %08h before the first record", name, status));
    ts_base = first_ts - 32'((cycle * 20) / 27) - 32'(lead);

    // Two flows a port, a record every 16 cycles; ports 0 to 3 lead, 4 to 7 lag
    timeouts_before = board.reasons[M_REASON_TIMEOUT];
    port_q[0].push_back(entry(flow_addr(0, 0, 40), 14'd64, 1'b0, lead, 0));
    for (int i = 0; i < traffic / 16; i++)
      for (int p = 0; p < 8; p++)
        port_q[p].push_back(entry(flow_addr(p % 4, i % 4, 40 + p), any_length(), 1'b0,
                                  (p < 4) ? lead : -lag, (i == 0) ? 0 : 16));
    repeat (40) @(negedge clk);
    reg_read(M_ADDR_STATUS, status);
    if (!status[M_STATUS_NOW_LOADED])
      fail($sformatf("%s: NOW_LOADED clear after the first record", name));
    reg_read(M_ADDR_NOW, now);
    if (now - now_load_ts > now_bound() - now_load_ts)
      fail($sformatf("%s: NOW %08h outside %08h to %08h", name, now, now_load_ts, now_bound()));
    credits_home();
    if (board.reasons[M_REASON_TIMEOUT] != timeouts_before)
      fail($sformatf("%s: %0d timeouts while every flow was active", name,
                     board.reasons[M_REASON_TIMEOUT] - timeouts_before));

    // A record far ahead pulls now forward and older ones never pull it
    // back, so every other flow is aged and drains within one pass
    jump_ts   = true_ns() + 32'(lead) + 32'd4000;
    jump_flow = flow_addr(0, 2, 48);
    port_q[0].push_back(entry_at(jump_flow, jump_ts, 14'd64, 1'b0, 0));
    for (int p = 4; p < 8; p++)
      port_q[p].push_back(entry(flow_addr(p % 4, 0, 40 + p), 14'd64, 1'b0, -lag, 4));
    repeat (60) @(negedge clk);
    reg_read(M_ADDR_NOW, now);
    if (now - jump_ts > now_bound() - jump_ts)
      fail($sformatf("%s: NOW %08h after a record at %08h, bound %08h", name, now, jump_ts, now_bound()));
    repeat (1400) @(negedge clk);
    if (board.outstanding() != board.outstanding_of(jump_flow))
      fail($sformatf("%s: %0d records of aged flows left one pass after now was pulled forward",
                     name, board.outstanding() - board.outstanding_of(jump_flow)));

    // Idle past the timeout and one sweep pass: every flow drains by age
    stop = cycle;
    repeat (idle) @(negedge clk);
    if (board.outstanding() != 0)
      fail($sformatf("%s: %0d records not timed out after %0d idle cycles", name, board.outstanding(), idle));

    // Records after the idle start new flows
    for (int p = 0; p < 8; p++)
      port_q[p].push_back(entry(flow_addr(p % 4, 1, 40 + p), 14'd100, 1'b0, (p < 4) ? lead : -lag, 0));
    repeat (300) @(negedge clk);
    drain_all(name);
  endtask

  // With NS_PER_CYCLE at 0, NOW holds the first record's timestamp exactly.
  // Each port in turn sends the first record, once with each bit value.
  task automatic check_now_load();
    bit [31:0] ts;
    bit [31:0] now;
    for (int round = 0; round < 16; round++) begin
      ts = 32'h5A3C_96E1 ^ (32'h0101_0101 << (round % 8));
      if (round >= 8)
        ts = ~ts;
      reg_write(M_ADDR_NS_PER_CYCLE, 32'd0);
      port_q[round % 8].push_back(entry_at(flow_addr(round % 4, 0, 50), ts, 14'd64, 1'b0, 0));
      repeat (40) @(negedge clk);
      reg_read(M_ADDR_NOW, now);
      if (now != ts)
        fail($sformatf("NOW %08h after a first record at %08h on port %0d", now, ts, round % 8));
      core_reset();
      wait (port_live);
    end
  endtask

  task automatic run_time_base();
    check_now_load();

    // First record high in the range, then an idle beyond the timeout
    time_base_phase("high_start", 32'hC000_0000, 0, 0, 2400, 3000);

    // A wrap of the timestamps during traffic
    core_reset();
    wait (port_live);
    time_base_phase("wrap", 32'hFFFF_FA00, 0, 0, 3200, 3000);

    // now below the true rate, pulled forward by leading records
    core_reset();
    wait (port_live);
    reg_write(M_ADDR_NS_PER_CYCLE, 32'h00A0_0000);
    time_base_phase("slow_now", 32'h7FFF_F000, 300, 300, 3000, 4800);
  endtask

  // --------------------------------------------------------------------------
  // drain_one_slice: one slice alone fills the export
  // --------------------------------------------------------------------------

  task automatic run_drain_one_slice();
    real rate;
    int  count;

    for (int p = 0; p < 8; p++)
      for (int i = 0; i < 128; i++)
        port_q[p].push_back(entry(flow_addr(0, i % 4, p * 32 + i / 4), any_length(), 1'b0, 0, 0));
    credits_home();
    repeat (64) @(negedge clk);
    vector_times.delete();
    record_vector_times = 1'b1;
    reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
    wait_flush_done();
    export_quiet(200);
    record_vector_times = 1'b0;
    count = vector_times.size();
    if (count != 1024) begin
      fail($sformatf("%0d vectors from one slice, expected 1024", count));
    end else begin
      rate = 800.0 / real'(vector_times[900] - vector_times[100]);
      $display("FIGURE export_vectors_per_cycle %0.4f", rate);
      if (rate < 0.3333)
        fail($sformatf("one slice drained at %0.4f vectors a cycle", rate));
    end
    board.final_check("drain_one_slice");
  endtask

  // --------------------------------------------------------------------------
  // long_flow: histogram halving on long flows
  // --------------------------------------------------------------------------

`ifdef FSE_SRAM_BACKDOOR
  // The word lies in the first SRAM of bank 2 of slice 1, with its byte
  // count in bits 104:65 and the valid flag in bit 0. Only the bench's own
  // SRAM model and hierarchy are reached this way.
  task automatic preload_bytes(bit [11:0] flow, bit [39:0] bytes);
    logic [127:0] bits;
    if (flow[1:0] != 2'd1 || flow[3:2] != 2'd2)
      fail($sformatf("preload of flow %03h: only slice 1, bank 2 is reached", flow));
    bits = dut.u_slice1.gen_bank[2].u_bank.u_sram0.u_ram.memory[flow[11:4]];
    if (bits[0] !== 1'b1 || bits[64:33] !== 32'd1)
      fail($sformatf("preload of flow %03h: word holds valid %b and %0d packets", flow, bits[0], bits[64:33]));
    bits[104:65] = bytes;
    dut.u_slice1.gen_bank[2].u_bank.u_sram0.u_ram.memory[flow[11:4]] = bits;
    board.force_bytes(flow, 1, bytes);
  endtask
`endif

  task automatic run_long_flow();
    bit [11:0] a;
    bit [11:0] b;
    bit [31:0] ta;
    bit [31:0] tb;
    bit [13:0] len;
    int        gap;

    reg_write(M_ADDR_TIMEOUT_NS, 32'd1_000_000_000);
    a  = flow_addr(1, 2, 77);
    b  = flow_addr(2, 3, 78);
    ta = true_ns();
    tb = true_ns();
    for (int i = 0; i < 1400; i++) begin
      case (i % 13)
        0:       len = 14'd200;
        5:       len = 14'd9000;
        default: len = 14'd64;
      endcase
      if (i == 700)
        gap = 32'h1000_0000;
      else if (i % 97 == 50)
        gap = 70000;
      else if (i % 11 == 3)
        gap = -30;
      else if (i % 7 == 0)
        gap = 40;
      else
        gap = 5;
      ta += 32'(gap);
      tb += 32'd20;
      port_q[0].push_back(entry_at(a, ta, len, i == 1399, 0));
      port_q[1].push_back(entry_at(b, tb, 14'(1500 + i % 3), 1'b0, 0));
    end
    credits_home();
    repeat (40) @(negedge clk);

    // Byte count saturation: the flow's next life starts, its SRAM word is
    // given a byte count 20,000 short of the 40-bit limit, and its next
    // records run past the limit. The preload needs the SRAM backdoor, and
    // without it the flow's next life only counts its records.
    for (int i = 0; i < 200 && board.reasons[M_REASON_EOF] == 0; i++)
      repeat (10) @(negedge clk);
    if (board.reasons[M_REASON_EOF] != 1)
      fail("the long flow's end-of-flow vector is missing");
    ta += 32'd3;
    port_q[0].push_back(entry_at(a, ta, 14'd64, 1'b0, 0));
    credits_home();
    repeat (40) @(negedge clk);
`ifdef FSE_SRAM_BACKDOOR
    preload_bytes(a, 40'hFF_FFFF_FFFF - 40'd20_000);
`endif
    for (int i = 1; i < 600; i++) begin
      ta += 32'd3;
      port_q[0].push_back(entry_at(a, ta, 14'(64 + i % 2), 1'b0, 0));
    end
    drain_all("long_flow");
    if (board.reasons[M_REASON_EOF] != 1)
      fail("the long flow's end-of-flow vector is missing");
`ifdef FSE_SRAM_BACKDOOR
    if (saturated_vectors == 0)
      fail("no vector of the long flow is saturated");
`endif
  endtask

  // --------------------------------------------------------------------------
  // axis_backpressure: records back up through the credits
  // --------------------------------------------------------------------------

  task automatic run_axis_backpressure();
    bit [31:0] status;
    longint    pulses_start;

    ready_percent = 40;
    start_feeders(2, 1000, 4);
    repeat (1500) @(negedge clk);

    // Export stopped: the buffer fills and the ports stop
    hold_off = 1'b1;
    repeat (1000) @(negedge clk);
    pulses_start = total_pulses;
    repeat (500) @(negedge clk);
    if (total_pulses != pulses_start)
      fail($sformatf("%0d records taken with the export stopped and every buffer full",
                     total_pulses - pulses_start));
    reg_read(M_ADDR_STATUS, status);
    if (status[16:8] != 9'd256)
      fail($sformatf("VECTOR_LEVEL %0d with the export stopped, expected 256", status[16:8]));
    hold_off      = 1'b0;
    ready_percent = 70;
    repeat (1500) @(negedge clk);
    ready_percent = 25;
    repeat (1000) @(negedge clk);
    drain_all("axis_backpressure");
    ready_percent = 100;
  endtask

  // --------------------------------------------------------------------------
  // resets: a held request and a high cfg_ack at each reset, then each
  // reset alone and both in mid-traffic
  // --------------------------------------------------------------------------

  task automatic check_reset_values(string where);
    bit [31:0] data;
    for (int address = 0; address < 8'h14; address++) begin
      reg_read(8'(address), data);
      if (address == M_ADDR_STATUS && data != 32'h0000_0001)
        fail($sformatf("%s: STATUS %08h after reset", where, data));
      if (address == M_ADDR_NOW && data != 0)
        fail($sformatf("%s: NOW %08h before the first record", where, data));
      if (address >= M_ADDR_RECORD_COUNT && address <= M_ADDR_VECTOR_COUNT && data != 0)
        fail($sformatf("%s: counter %02h reads %08h after reset", where, address, data));
    end
  endtask

  // The master reads ID and keeps cfg_req high, puts a write of TIMEOUT_NS
  // on the lines once cfg_ack has risen, and holds cfg_req through
  // cfg_rst_n, alone or with rst_n. Only the read may be performed again,
  // so no register changes. The master drops cfg_req 200 clk cycles after
  // the core can take the request again, which with rst_n is after
  // initialisation.
  task automatic held_request(bit core);
    string     where;
    bit [31:0] id;
    logic      ack_last;
    int        acks;
    int        waited;

    where = core ? "both resets, cfg_req held" : "cfg_rst_n, cfg_req held";
    id    = regs.read(M_ADDR_ID);
    while (cfg_ack !== 1'b0)
      @(negedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr  <= M_ADDR_ID;
    cfg_wdata <= $urandom;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 4000);
    if (cfg_ack !== 1'b1 || cfg_rdata !== id)
      fail($sformatf("%s: read of ID gave cfg_ack %b and %08h", where, cfg_ack, cfg_rdata));

    repeat (2) @(negedge clk);
    cfg_write <= 1'b1;
    cfg_addr  <= M_ADDR_TIMEOUT_NS;
    cfg_wdata <= 32'h0000_1234;
    repeat (2) @(negedge cfg_clk);
    #(0.9);
    reset_time = $realtime;
    if (core)
      core_reset_assert();
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    cfg_rst_n = 1'b1;
    if (core)
      core_reset_release();

    acks     = 0;
    ack_last = cfg_ack;
    waited   = 0;
    while (waited < 200) begin
      @(negedge clk);
      if (port_live)
        waited++;
      if (cfg_ack === 1'b1 && ack_last !== 1'b1) begin
        acks++;
        if (cfg_rdata !== id)
          fail($sformatf("%s: cfg_ack rose again with %08h on cfg_rdata, only the read of ID (%08h) may be performed again",
                         where, cfg_rdata, id));
      end
      ack_last = cfg_ack;
    end
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 4000);
    note($sformatf("%s: %0d acknowledges after the reset", where, acks));
    check_reset_values(where);
  endtask

  // cfg_ack is high for a read whose request is held, and one reset
  // asserts alone 1.7 ns after the rising edge that raised cfg_ack. cfg_ack
  // falls at the next rising edge and stays low while the reset lasts. The
  // read is then performed again.
  task automatic ack_at_reset(bit port);
    string     which;
    bit [31:0] id;
    realtime   rose_at;
    int        waited;

    which = port ? "cfg_rst_n" : "rst_n";
    id    = regs.read(M_ADDR_ID);
    while (cfg_ack !== 1'b0)
      @(negedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr  <= M_ADDR_ID;
    cfg_wdata <= $urandom;
    @(posedge cfg_ack);
    rose_at = $realtime;
    #(1.7);
    if (port) begin
      reset_time = $realtime;
      cfg_rst_n  = 1'b0;
    end else begin
      core_reset_assert();
    end

    #(0.01);
    if (cfg_ack !== 1'b1)
      fail($sformatf("%s alone: cfg_ack fell %0.3f ns after the cfg_clk rising edge, %0.3f ns before the next",
                     which, reset_time - rose_at, rose_at + 4.0 - reset_time));
    @(posedge cfg_clk);
    #(0.01);
    if (cfg_ack !== 1'b0)
      fail($sformatf("%s alone: cfg_ack high after the first cfg_clk rising edge in reset", which));
    #(RESET_NS - ($realtime - reset_time));
    if (port) begin
      cfg_rst_n = 1'b1;
    end else begin
      core_reset_release();
      wait (port_live);
    end

    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 4000) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1 || cfg_rdata !== id)
      fail($sformatf("%s alone: held read of ID gave cfg_ack %b and %08h after the reset", which, cfg_ack, cfg_rdata));
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 4000);
    check_reset_values($sformatf("%s alone, cfg_ack high", which));
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit        done;
    bit [31:0] status;

    ready_percent = 80;
    check_reset_values("power-up");
    held_request(1'b0);
    held_request(1'b1);
    ack_at_reset(1'b0);
    ack_at_reset(1'b1);
    reg_write(M_ADDR_TIMEOUT_NS, 32'd1000);
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd3);
    start_feeders(2, 300, 16);
    repeat (1500) @(negedge clk);

    // Core reset alone, an access in the first cfg_clk cycle after it; the
    // upstream block stops with the reset and starts again once checked
    #(0.29);
    feeding = 1'b0;
    core_reset();
    @(negedge cfg_clk);
    cfg_access(1'b0, M_ADDR_TIMEOUT_NS, 32'd0, data, done);
    if (cycle - release_cycle < 256)
      fail("access completed before initialisation");
    if (done && data != M_TIMEOUT_RESET)
      fail($sformatf("TIMEOUT_NS %08h after the core reset", data));
    wait (port_live);
    check_reset_values("core reset");
    reg_write(M_ADDR_TIMEOUT_NS, 32'd1000);
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd3);
    start_feeders(2, 300, 16);
    repeat (1500) @(negedge clk);

    // cfg_rst_n alone: traffic and registers are unaffected
    #(1.37);
    cfg_reset();
    @(negedge cfg_clk);
    reg_check(M_ADDR_TIMEOUT_NS);
    reg_check(M_ADDR_SWEEP_INTERVAL);
    reg_read(M_ADDR_STATUS, status);
    if (!status[M_STATUS_INIT_DONE])
      fail("INIT_DONE clear after cfg_rst_n alone");
    repeat (1500) @(negedge clk);

    // Both together
    #(0.77);
    feeding = 1'b0;
    both_reset();
    @(negedge cfg_clk);
    cfg_access(1'b1, M_ADDR_SWEEP_INTERVAL, 32'd5, data, done);
    regs.write(M_ADDR_SWEEP_INTERVAL, 32'd5);
    if (done && data != 32'd5)
      fail($sformatf("write after both resets returned %08h", data));
    wait (port_live);
    check_reset_values("both resets");
    start_feeders(2, 300, 16);
    repeat (1500) @(negedge clk);
    drain_all("resets");
  endtask

  // --------------------------------------------------------------------------
  // reset_cfg_cycles: a reset in each cycle of an access
  // --------------------------------------------------------------------------

  task automatic run_reset_cfg_cycles();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] expected;
    bit        done;
    bit        seen;
    int        cases;

    cases = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 24; step++) begin
        old_value = 32'h0100 + 32'(kind * 64 + step);
        new_value = 32'h2000 + 32'(kind * 64 + step);
        reg_write(M_ADDR_SWEEP_INTERVAL, old_value);
        note($sformatf("reset kind %0d step %0d", kind, step));
        seen = 1'b0;
        done = 1'b0;
        fork
          begin
            cfg_access(1'b1, M_ADDR_SWEEP_INTERVAL, new_value, data, done);
          end
          begin
            @(negedge cfg_clk);
            #(0.15 + 1.7 * step);

            // cfg_ack can still reach the master until the first rising
            // edge in reset
            fork
              begin
                case (kind)
                  0: core_reset();
                  1: cfg_reset();
                  default: both_reset();
                endcase
              end
              begin
                @(posedge cfg_clk);
                seen = cfg_ack_seen;
              end
            join
          end
        join

        // An access in the first cfg_clk cycle after the reset
        @(negedge cfg_clk);
        cfg_access(1'b0, M_ADDR_ID, 32'd0, data, done);
        if (!done || data != M_ID_BASE)
          fail($sformatf("reset kind %0d step %0d: ID read returned %08h", kind, step, data));
        if (kind != 1)
          wait (port_live);
        cfg_access(1'b0, M_ADDR_SWEEP_INTERVAL, 32'd0, data, done);
        case (kind)
          0: expected = seen ? M_SWEEP_RESET : new_value;
          1: expected = (data == new_value) ? new_value : old_value;
          default: expected = M_SWEEP_RESET;
        endcase
        if (data != expected)
          fail($sformatf("reset kind %0d step %0d: SWEEP_INTERVAL %08h, expected %08h (old %08h, new %08h, ack seen %0d)",
                         kind, step, data, expected, old_value, new_value, seen));
        regs.write(M_ADDR_SWEEP_INTERVAL, data);
        cases++;
      end
    end
    $display("reset_cfg_cycles: %0d cases", cases);
    port_q[0].push_back(entry(flow_addr(0, 0, 1), 14'd64, 1'b1, 0, 0));
    repeat (100) @(negedge clk);
    drain_all("reset_cfg_cycles");
  endtask

  // --------------------------------------------------------------------------
  // model_cases: handshake cases, edge by edge
  // --------------------------------------------------------------------------

  // Model registers 0 and 1 stand for SWEEP_INTERVAL and TIMEOUT_NS, model
  // data 0 for the reset value and 1 for another value
  function automatic bit [7:0] model_address(int address);
    return (address == 0) ? M_ADDR_SWEEP_INTERVAL : M_ADDR_TIMEOUT_NS;
  endfunction

  function automatic bit [31:0] model_data(int address, int data);
    if (data == 0)
      return (address == 0) ? M_SWEEP_RESET : M_TIMEOUT_RESET;
    return (address == 0) ? 32'h0000_0155 : 32'h0800_0000;
  endfunction

  function automatic void split_text(string text, byte separator, ref string parts[$]);
    int start;
    parts.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == separator) begin
        if (i > start)
          parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Each event after the first in one clk period moves on by 8% of the
  // period, so that no change meets a clock edge
  task automatic trace_step();
    #(0.08 * period_ns);
    if ($realtime - clk_rise_time > 0.45 * period_ns)
      fail("trace holds more events between two clk edges than the bench can place");
  endtask

  // The master's access, and a read of the other register as soon as the
  // protocol lets the master start one
  task automatic trace_access(bit write, bit [7:0] address, bit [31:0] data);
    access_open      = 1'b1;
    access_started   = 1'b1;
    access_write     = write;
    access_addr      = address;
    access_data      = data;
    access_done      = 1'b0;
    access_abandoned = 1'b0;
    follow_done      = 1'b0;
    follow_addr      = (address == model_address(0)) ? model_address(1) : model_address(0);
    fork
      begin
        bit [31:0] rdata;
        bit        done;
        cfg_access(write, address, data, rdata, done);
        access_rdata = rdata;
        access_done  = done;
        if (done) begin
          cfg_access(1'b0, follow_addr, $urandom, rdata, done);
          follow_rdata = rdata;
          follow_done  = done;
        end
        access_open = 1'b0;
      end
    join_none
  endtask

  // One clk edge. After initialisation the replay inserts plain clk edges
  // where the model's initialisation ends, four edges after the release:
  // until the first credit pulse has been seen, or as many edges as that
  // took less the lead.
  task automatic trace_clk(int lead);
    int stop;
    @(posedge clk);
    #(0.06 * period_ns);
    if (lead < 0 || !pad_armed)
      return;
    pad_edges++;
    if (pad_edges != 4)
      return;
    pad_armed = 1'b0;
    stop      = (pad_length > 0) ? pad_length - lead : 4000;
    while (pad_edges < stop && !(pad_length == 0 && first_credit_cycle >= 0)) begin
      @(posedge clk);
      #(0.06 * period_ns);
      pad_edges++;
    end
    if (pad_length == 0)
      pad_length = pad_edges;
    if (first_credit_cycle < 0 && lead == 0)
      fail($sformatf("no credit pulse %0d clk edges after the release", pad_edges));
  endtask

  task automatic trace_play(string name, string trace, int lead);
    string events[$];
    string words[$];
    int    count;
    int    address;
    int    data;
    int    first_flag;

    split_text(trace, ",", events);
    foreach (events[e]) begin
      split_text(events[e], " ", words);
      note($sformatf("%s event %0d: %s", name, e, events[e]));
      first_flag = 0;
      case (words[0])
        "clk": begin
          count      = 1;
          first_flag = 1;
          if (words.size() == 2 && words[1].substr(0, 0) == "x") begin
            count      = words[1].substr(1, words[1].len() - 1).atoi();
            first_flag = 2;
          end
          repeat (count)
            trace_clk(lead);
        end
        "cfg": begin
          // A master that starts at this edge raises cfg_req after it, so
          // the front end sees the request at the next edge
          cfg_clk = 1'b1;
          #(0.08 * period_ns);
          cfg_clk = 1'b0;
          first_flag = 1;
          if (words.size() >= 4 && words[1] == "read" && words[2] == "addr") begin
            address = words[3].atoi();
            trace_access(1'b0, model_address(address), 32'($urandom));
            first_flag = 4;
          end else if (words.size() >= 6 && words[1] == "write" && words[2] == "addr" && words[4] == "data") begin
            address = words[3].atoi();
            data    = words[5].atoi();
            trace_access(1'b1, model_address(address), model_data(address, data));
            first_flag = 6;
          end
          #(0.01 * period_ns);
          if (first_flag > 1 && cfg_req !== 1'b1)
            fail($sformatf("%s: the master could not raise cfg_req at event %0d", name, e));
          trace_step();
        end
        "rst_n": begin
          if (words.size() == 2 && words[1] == "low") begin
            core_reset_assert();
            rst_clk_count = 0;
            rst_cfg_count = 0;
            pad_armed     = 1'b0;
            first_flag    = 2;
          end else if (words.size() == 2 && words[1] == "high") begin
            rst_n         = 1'b1;
            release_cycle = cycle;
            pad_armed     = 1'b1;
            pad_edges     = 0;
            first_flag    = 2;
          end
          trace_step();
        end
        "cfg_rst_n": begin
          if (words.size() == 2 && words[1] == "high") begin
            cfg_rst_n  = 1'b1;
            first_flag = 2;
          end else if (words.size() == 4 && words[1] == "low" && words[3] == "abandons)") begin
            if (access_open) begin
              access_abandoned = 1'b1;
              if (access_write) begin
                maybe_written = 1'b1;
                maybe_address = access_addr;
                maybe_data    = access_data;
              end
            end
            cfg_reset_assert();
            cfg_rst_count = 0;
            first_flag    = 4;
          end else if (words.size() == 5 && words[1] == "low" && words[3] == "keeps") begin
            reset_time    = $realtime;
            cfg_rst_n     = 1'b0;
            cfg_rst_count = 0;
            first_flag    = 5;
          end
          trace_step();
        end
        default: ;
      endcase
      if (first_flag == 0)
        fail($sformatf("%s: event '%s' not understood", name, events[e]));
      for (int w = first_flag; w < words.size(); w++)
        if (words[w] == "send" || words[w] == "leave")
          $display("%s: %s at event %0d is not reproduced, the case carries no records",
                   name, words[w], e);
        else
          $display("%s: %s at event %0d is not reproduced, the simulator has no metastability",
                   name, words[w], e);
    end
  endtask

  // A completed access returns the model's data, and the read behind it
  // its own register's. An abandoned write may or may not have been
  // performed.
  task automatic trace_check(string name);
    int        waited;
    bit [31:0] data;

    waited = 0;
    while (access_open && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (access_open)
      fail($sformatf("%s: the access did not complete", name));
    if (access_started && !access_abandoned) begin
      if (!access_done || !follow_done)
        fail($sformatf("%s: an access ended without cfg_ack", name));
      if (access_write) begin
        regs.write(access_addr, access_data);
        if (access_rdata != access_data)
          fail($sformatf("%s: write of %08h returned %08h", name, access_data, access_rdata));
      end else if (access_rdata != regs.read(access_addr)
                   && !(maybe_written && access_addr == maybe_address && access_rdata == maybe_data)) begin
        fail($sformatf("%s: read of %02h returned %08h, expected %08h", name, access_addr,
                       access_rdata, regs.read(access_addr)));
      end
      if (follow_rdata != regs.read(follow_addr))
        fail($sformatf("%s: read of %02h right behind returned %08h, expected %08h", name,
                       follow_addr, follow_rdata, regs.read(follow_addr)));
    end
    if (maybe_written) begin
      reg_read(maybe_address, data);
      if (data != regs.read(maybe_address) && data != maybe_data)
        fail($sformatf("%s: abandoned write left %08h at %02h", name, data, maybe_address));
      regs.write(maybe_address, data);
      maybe_written = 1'b0;
    end
    foreach (static_addresses[i])
      reg_check(static_addresses[i]);
  endtask

  // One handshake case: power-up with both resets asserted, then the trace
  // edge by edge, then one cfg_clk edge per clk edge until the resets have
  // lasted their minimum, initialisation has ended and the access has
  // completed. Every port's credits then carry a record and return.
  task automatic handshake_case(string name, string trace, int lead);
    feeding = 1'b0;
    wait (cfg_req === 1'b0 && cfg_ack === 1'b0);
    cfg_manual = 1'b1;
    wait (cfg_parked);
    @(posedge clk);
    #(0.06 * period_ns);

    access_open      = 1'b0;
    access_started   = 1'b0;
    access_abandoned = 1'b0;
    maybe_written    = 1'b0;
    pad_armed        = 1'b0;
    core_reset_assert();
    cfg_reset_assert();
    rst_clk_count = 0;
    rst_cfg_count = 0;
    cfg_rst_count = 0;
    trace_step();
    trace_play(name, trace, lead);

    cfg_step = 1'b1;
    if (rst_n === 1'b0) begin
      while (rst_clk_count < 16 || rst_cfg_count < 4)
        @(posedge clk);
      #(0.2 * period_ns);
      rst_n         = 1'b1;
      release_cycle = cycle;
    end
    if (cfg_rst_n === 1'b0) begin
      while (cfg_rst_count < 4)
        @(posedge clk);
      #(0.2 * period_ns);
      cfg_rst_n = 1'b1;
    end
    wait_init();
    trace_check(name);
    for (int n = 0; n < 8; n++)
      for (int i = 0; i < 8; i++)
        port_q[n].push_back(entry(flow_addr(n % 4, i % 4, 200 + n), 14'd64, 1'b0, 0, 0));
    credits_home();
    cfg_step = 1'b0;
    @(posedge clk);
    cfg_manual = 1'b0;
    wait (!cfg_parked);
  endtask

  // The traces as the model wrote them, each as given and then after
  // initialisation. The design's latencies differ from the model's by a
  // few edges, so the form after initialisation is played with five
  // lengths of the inserted edges, ending at the edge after the first
  // credit pulse and at each of the four edges before it.
  task automatic run_handshake_cases();
    string only;
    string name;
    string trace;
    string form;
    int    known;

    if (!$value$plusargs("case=%s", only))
      only = "";
    pad_length = 0;
    for (int lead = -1; lead <= 4; lead++) begin
      for (int v = 1; v <= 6; v++) begin
        name = $sformatf("handshake_v%0d", v);
        if (only != "" && only != name)
          continue;
        case (v)
          // case handshake_v1: a read is performed, then rst_n asserts
          // while the acknowledge crosses into cfg_clk
          1: trace = {"clk x12, cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg, clk x1, rst_n high, ",
                      "cfg_rst_n high, cfg, clk x1, cfg read addr 0, clk x1, cfg, clk x3, cfg, clk x1, ",
                      "cfg, clk x1, rst_n low, cfg, clk x1, cfg"};
          // case handshake_v2: a write is taken, then cfg_rst_n asserts
          // while the master keeps its request
          2: trace = {"clk x12, cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg, clk x1, rst_n high, ",
                      "cfg_rst_n high, cfg, clk x1, cfg write addr 0 data 1, clk x1, cfg, clk x2, ",
                      "cfg_rst_n low (master keeps cfg_req), clk x1"};
          // case handshake_v3: a read completes and the master may start
          // again while the acknowledge falls
          3: trace = {"clk x12, cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg, clk x1, rst_n high, ",
                      "cfg_rst_n high, cfg, clk x1, cfg read addr 0, clk x1, cfg, clk x3, cfg, clk x1, ",
                      "cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg"};
          // case handshake_v4: a write raised while rst_n is asserted
          // again, which must complete after it
          4: trace = {"clk x11, cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg_rst_n high, ",
                      "cfg, clk x1, rst_n high, rst_n low, cfg write addr 0 data 0"};
          // case handshake_v5: rst_n asserts again shortly after its
          // release; no port may get more than 8 credits
          5: trace = {"clk x13, cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg, rst_n high, clk x5, ",
                      "rst_n low, clk x1"};
          // case handshake_v6: rst_n asserts again while credits return;
          // every port must regain its 8 credits
          default:
             trace = {"clk x13, cfg, clk x1, cfg, clk x1, cfg, clk x1, cfg, rst_n high, clk x12, ",
                      "clk send, rst_n low, cfg"};
        endcase
        // The release of rst_n in case 4 is undone before any clk edge, so
        // its form after initialisation would repeat it
        if (lead >= 0 && v == 4)
          continue;
        if (lead <= 0)
          case_errors[v] = errors + board.errors + sink_errors;
        handshake_case(name, trace, lead);
        if (lead == -1 || lead == 4) begin
          form  = (lead < 0) ? "as given" : "after initialisation, five alignments";
          known = errors + board.errors + sink_errors - case_errors[v];
          if (known == 0)
            $display("model case %s (%s): passed", name, form);
          else
            $display("model case %s (%s): %0d errors", name, form, known);
        end
      end
    end
    if (only == "" || only == "handshake_v1")
      $display("model cases: initialisation took %0d clk edges from the release to the first credit pulse",
               pad_length);
  endtask

  // --------------------------------------------------------------------------
  // model_cases: the handshake cases, then sweeps against records of one flow
  // --------------------------------------------------------------------------

  // Each bank carries one flow whose records lag now by less than the
  // timeout, at one, two and three slots apart, so that sweep misses and
  // flush hits fall one and two slots ahead of a record of the flow
  task automatic run_model_cases();
    run_handshake_cases();
    reg_write(M_ADDR_TIMEOUT_NS, 32'd2000);
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd1);
    feeding = 1'b1;
    for (int p = 0; p < 7; p++) begin
      automatic int port = p;
      fork
        feed_one(port, flow_addr(port % 4, port / 4, 90 + port), -900, 2 + 2 * (port % 3), 24, 60);
      join_none
    end

    // Leading flows on port 7 keep now ahead of the lagging ones
    fork
      begin
        int k;
        k = 0;
        while (feeding) begin
          while (port_q[7].size() < 12) begin
            port_q[7].push_back(entry(flow_addr(k % 4, 3, 99), 14'd64, 1'b0, 0, 3));
            k++;
          end
          @(negedge clk);
        end
      end
    join_none
    repeat (2500) @(negedge clk);
    reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
    wait_flush_done();
    repeat (500) @(negedge clk);
    reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
    wait_flush_done();
    drain_all("model_cases");
  endtask

  // --------------------------------------------------------------------------
  // registers: map, masks, counters and dropped records
  // --------------------------------------------------------------------------

  // From a core reset, with sweeps off until every flow has aged, the
  // timeout walk drains the flows of one slice in address order. A write of
  // BURST_GAP_NS leaves the slices' timeout alone.
  task automatic check_sweep_order();
    bit [11:0] flow;
    int        count[4];
    int        previous[4];

    core_reset();
    wait (port_live);
    reg_write(M_ADDR_CONTROL, 32'h0000_00FF);
    reg_write(M_ADDR_TIMEOUT_NS, 32'd200);
    reg_write(M_ADDR_BURST_GAP_NS, 32'h3FFF_FFFF);
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 4; w++)
          port_q[(s + b + w) % 8].push_back(entry(flow_addr(s, b, w), any_length(), 1'b0, 0, 0));
    credits_home();
    repeat (400) @(negedge clk);
    vector_flows.delete();
    record_vector_flows = 1'b1;
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd25);
    reg_write(M_ADDR_CONTROL, 32'h0000_01FF);
    repeat (700) @(negedge clk);
    record_vector_flows = 1'b0;
    if (board.outstanding() != 0)
      fail($sformatf("%0d aged records left after the walk passed their addresses", board.outstanding()));
    for (int s = 0; s < 4; s++) begin
      count[s]    = 0;
      previous[s] = -1;
    end
    foreach (vector_flows[i]) begin
      flow = vector_flows[i];
      if (int'(flow[11:2]) <= previous[flow[1:0]])
        fail($sformatf("slice %0d: flow %03h drained after address %03h", flow[1:0], flow, previous[flow[1:0]]));
      previous[flow[1:0]] = int'(flow[11:2]);
      count[flow[1:0]]++;
    end
    for (int s = 0; s < 4; s++)
      if (count[s] != 16)
        fail($sformatf("slice %0d: %0d of 16 aged flows timed out in the walk", s, count[s]));
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] now_first;
    bit [31:0] now_second;
    longint    start;
    longint    single_pass;
    longint    vectors_before;

    check_reset_values("reset");
    reg_check(8'h14);
    reg_check(8'h80);
    reg_check(8'hFF);

    // Writable bits only, RO and unmapped writes ignored
    for (int address = 0; address < 8'h14; address++)
      if (address != M_ADDR_CONTROL) begin
        reg_write(8'(address), 32'hFFFF_FFFF);
        reg_check(8'(address));
        reg_write(8'(address), 32'h5A5A_A5A5);
        reg_check(8'(address));
      end
    reg_write(8'h15, 32'hFFFF_FFFF);
    reg_check(8'h15);
    reg_write(M_ADDR_CONTROL, 32'hFFFF_FDFF);
    reg_check(M_ADDR_CONTROL);
    reg_write(M_ADDR_NS_PER_CYCLE, M_NS_PER_CYCLE_RESET);
    reg_write(M_ADDR_TIMEOUT_NS, 32'd100_000);
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd4);

    // Disabled ports drop records and return their credits at once
    reg_write(M_ADDR_CONTROL, 32'h0000_01D7);
    repeat (16) @(negedge clk);
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < 8; p++)
        port_q[p].push_back(entry(flow_addr(p % 4, p / 4, 30 + i % 5), any_length(), i % 10 == 9, 0, 1));
    credits_home();
    repeat (40) @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      reg_read(8'(M_ADDR_RECORD_COUNT + p), data);
      if (data != 32'(accepted[p]))
        fail($sformatf("RECORD_COUNT %0d is %0d, expected %0d", p, data, accepted[p]));
    end
    reg_read(M_ADDR_DROP_COUNT, data);
    if (data != 32'(drops) || drops != 80)
      fail($sformatf("DROP_COUNT %0d, expected %0d of 80", data, drops));
    reg_write(M_ADDR_CONTROL, 32'h0000_01FF);

    // now advances by NS_PER_CYCLE
    reg_read(M_ADDR_NOW, now_first);
    start = cycle;
    repeat (1000) @(negedge clk);
    reg_read(M_ADDR_NOW, now_second);
    if (now_second - now_first < 32'(((cycle - start - 40) * 740667) / 1000000)
        || now_second - now_first > 32'(((cycle - start + 40) * 740667) / 1000000))
      fail($sformatf("NOW moved %0d ns in %0d cycles", now_second - now_first, cycle - start));
    if (now_bound() - now_second > 32'h8000_0000)
      fail($sformatf("NOW %08h ahead of its bound %08h", now_second, now_bound()));

    // A second FLUSH during a pass has no effect
    reg_write(M_ADDR_SWEEP_INTERVAL, 32'd0);
    start = cycle;
    reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
    wait_flush_close();
    single_pass = cycle - start;
    export_quiet(100);
    for (int p = 0; p < 8; p++)
      port_q[p].push_back(entry(flow_addr(p % 4, 3, 60 + p), 14'd64, 1'b0, 0, 0));
    credits_home();
    repeat (40) @(negedge clk);
    start = cycle;
    reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
    repeat (200) @(negedge clk);
    reg_read(M_ADDR_STATUS, data);
    if (!data[M_STATUS_FLUSH_BUSY])
      fail("FLUSH_BUSY clear during a pass");
    reg_write(M_ADDR_CONTROL, regs.control | (32'd1 << M_CONTROL_FLUSH));
    wait_flush_close();
    if (cycle - start > single_pass + 150)
      fail($sformatf("a FLUSH write during a pass lengthened it to %0d cycles from %0d",
                     cycle - start, single_pass));
    export_quiet(100);
    if (board.outstanding() != 0)
      fail("flush pass left records behind");

    // Exported vectors are counted
    vectors_before = sink_vectors;
    reg_read(M_ADDR_VECTOR_COUNT, data);
    if (data != 32'(sink_vectors))
      fail($sformatf("VECTOR_COUNT %0d, %0d vectors received", data, sink_vectors));

    // Sweeps with SWEEP_INTERVAL 0 act as 1 and find an aged flow
    reg_write(M_ADDR_TIMEOUT_NS, 32'd500);
    port_q[2].push_back(entry(flow_addr(2, 0, 70), 14'd64, 1'b0, 0, 0));
    port_q[3].push_back(entry(flow_addr(3, 0, 71), 14'd64, 1'b0, 0, 0));
    repeat (2800) @(negedge clk);
    if (board.outstanding() != 0)
      fail("aged flows not swept with SWEEP_INTERVAL 0");
    check_sweep_order();
    drain_all("registers");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    cycle               = 0;
    budget              = 0;
    errors              = 0;
    judge               = 1'b0;
    cfg_judge           = 1'b0;
    rst_n               = 1'b0;
    cfg_rst_n           = 1'b0;
    rec_valid           = '0;
    rec_data            = '0;
    cfg_req             = 1'b0;
    cfg_write           = 1'b0;
    cfg_addr            = '0;
    cfg_wdata           = '0;
    scan_en             = 1'b0;
    scan_in             = '0;
    drops               = 0;
    total_pulses        = 0;
    port_live           = 1'b0;
    port_enabled        = 8'hFF;
    reset_edges         = 0;
    release_cycle       = 0;
    first_credit_cycle  = -1;
    now_loaded          = 1'b0;
    now_fx              = '0;
    flush_seen          = 1'b0;
    ts_base             = 32'h2000_0000;
    feeding             = 1'b0;
    phase               = 0;
    max_backlog         = 0;
    backlog_watch       = 1'b0;
    cfg_aborted         = 1'b0;
    cfg_ack_seen        = 1'b0;
    ack_prev            = 1'b0;
    req_prev            = 1'b0;
    reset_time          = 0.0;
    ready_percent       = 100;
    hold_off            = 1'b0;
    last_vector_cycle   = 0;
    record_vector_times = 1'b0;
    record_vector_flows = 1'b0;
    now_load_ts         = '0;
    for (int n = 0; n < 8; n++) begin
      credits[n]     = 0;
      init_pulses[n] = 0;
      pulses[n]      = 0;
      sends[n]       = 0;
      accepted[n]    = 0;
      last_send[n]   = 0;
    end
    board = new("top");
    regs  = new();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    cfg_trace = $test$plusargs("trace_cfg");
    debug     = $test$plusargs("debug");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    budget = 20000;
    start_run();
    check_package();

    case (test)
      "workload":          begin budget = cycle + 40000;  run_workload();          end
      "random_rate":       begin budget = cycle + 30000;  run_random_rate();       end
      "same_flow":         begin budget = cycle + 30000;  run_same_flow();         end
      "flush_traffic":     begin budget = cycle + 40000;  run_flush_traffic();     end
      "time_base":         begin budget = cycle + 80000;  run_time_base();         end
      "drain_one_slice":   begin budget = cycle + 30000;  run_drain_one_slice();   end
      "long_flow":         begin budget = cycle + 30000;  run_long_flow();         end
      "axis_backpressure": begin budget = cycle + 40000;  run_axis_backpressure(); end
      "resets":            begin budget = cycle + 40000;  run_resets();            end
      "reset_cfg_cycles":  begin budget = cycle + 100000; run_reset_cfg_cycles();  end
      "model_cases":       begin budget = cycle + 60000;  run_model_cases();       end
      "registers":         begin budget = cycle + 40000;  run_registers();         end
      default:
        fail($sformatf("unknown test %s", test));
    endcase

    if (board.records_sent == 0)
      fail("no record was sent");
    errors += board.errors + sink_errors;
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d records, %0d vectors (eof %0d, timeout %0d, flush %0d), %0d errors",
             test, board.records_sent, board.vectors_seen, board.reasons[1], board.reasons[2],
             board.reasons[3], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
