// ----------------------------------------------------------------------------
// fse_xcheck_tb.sv  Four-state check of the top's outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fse_xcheck_tb;

  import fse_model::*;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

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

  longint cycle;
  int     errors;
  bit     judge;
  int     credits[8];
  int     vectors;
  int     beats;

  task automatic fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  initial begin
    clk = 1'b0;
    forever #(0.74074 / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.313;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // Control outputs are known once the reset has acted; data may be unknown
  // only while its valid is low
  always @(negedge clk) begin
    cycle++;
    if (judge) begin
      if ($isunknown(rec_credit))
        fail($sformatf("rec_credit %b", rec_credit));
      if ($isunknown(axis_tvalid))
        fail("axis_tvalid unknown");
      if ($isunknown(axis_tlast))
        fail("axis_tlast unknown");
      if (axis_tvalid === 1'b1 && $isunknown(axis_tdata))
        fail($sformatf("axis_tdata %h with axis_tvalid high", axis_tdata));
      if ($isunknown(scan_out))
        fail("scan_out unknown");
    end
    if (rst_n === 1'b1) begin
      for (int n = 0; n < 8; n++)
        if (rec_credit[n] === 1'b1)
          credits[n]++;
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        beats++;
        if (axis_tlast === 1'b1)
          vectors++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (judge) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata %h with cfg_ack high", cfg_rdata));
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Data inputs are unknown whenever their valid is low
  task automatic idle_inputs();
    rec_valid = '0;
    rec_data  = 'x;
  endtask

  task automatic cfg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata);
    int waited;
    while (cfg_ack !== 1'b0)
      @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 2000);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no cfg_ack for the access to %02h", address));
    rdata     = cfg_rdata;
    cfg_req   = 1'b0;
    cfg_write = 1'bx;
    cfg_addr  = 'x;
    cfg_wdata = 'x;
    while (cfg_ack === 1'b1 && waited < 4000) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  // Every port sends records while it holds credits
  task automatic send_records(int count, int eof_every);
    record_t record;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      idle_inputs();
      for (int n = 0; n < 8; n++) begin
        if (credits[n] > 0) begin
          record.flow = {4'(i), 3'(n), 5'(i * 7 + n)};
          record.ts   = 32'h1000 + 32'(cycle);
          record.len  = 14'(64 + 37 * i);
          record.eof  = (i % eof_every) == eof_every - 1;
          rec_valid[n]          = 1'b1;
          rec_data[64*n +: 64]  = record_bits(record);
          credits[n]--;
        end
      end
    end
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic wait_credits(int wanted);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(negedge clk);
      all = 1'b1;
      for (int n = 0; n < 8; n++)
        if (credits[n] < wanted)
          all = 1'b0;
      waited++;
    end while (!all && waited < 3000);
    if (!all)
      fail($sformatf("credits did not reach %0d on every port", wanted));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (24) @(negedge clk);
    for (int n = 0; n < 8; n++)
      credits[n] = 0;
    rst_n = 1'b1;
  endtask

  initial begin
    bit [31:0] data;

    cycle       = 0;
    errors      = 0;
    judge       = 1'b0;
    vectors     = 0;
    beats       = 0;
    rst_n       = 1'b0;
    cfg_rst_n   = 1'b0;
    cfg_req     = 1'b0;
    cfg_write   = 1'bx;
    cfg_addr    = 'x;
    cfg_wdata   = 'x;
    scan_en     = 1'b0;
    scan_in     = '0;
    axis_tready = 1'b1;
    for (int n = 0; n < 8; n++)
      credits[n] = 0;
    idle_inputs();

    // Judged from the end of the shortest reset, 16 clk cycles
    repeat (16) @(negedge clk);
    judge = 1'b1;
    repeat (8) @(negedge clk);
    cfg_rst_n = 1'b1;
    rst_n     = 1'b1;

    // Initialisation, an access, traffic with end-of-flow records
    wait_credits(8);
    cfg_access(1'b0, M_ADDR_ID, 32'd0, data);
    if (data !== M_ID_BASE)
      fail($sformatf("ID %h", data));
    cfg_access(1'b1, M_ADDR_TIMEOUT_NS, 32'd600, data);
    fork
      forever begin
        @(negedge clk);
        axis_tready = ($urandom_range(3) != 0);
      end
    join_none
    send_records(40, 4);
    repeat (300) @(negedge clk);

    // Core reset in mid-traffic, then the register port's reset alone
    fork
      send_records(30, 3);
      begin
        repeat (12) @(negedge clk);
        core_reset();
      end
    join
    idle_inputs();
    wait_credits(8);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (5) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_access(1'b1, M_ADDR_CONTROL, 32'h0000_03FF, data);
    send_records(24, 2);
    repeat (1500) @(negedge clk);
    cfg_access(1'b0, M_ADDR_STATUS, 32'd0, data);

    if (vectors == 0)
      fail("no vector was exported");
    $display("xcheck: %0d cycles, %0d vectors, %0d beats, %0d errors", cycle, vectors, beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #40000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
