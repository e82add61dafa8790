// ----------------------------------------------------------------------------
// fse_cfg_regs.sv  Register file and counters on clk
// ----------------------------------------------------------------------------

module fse_cfg_regs
  import fse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // Crossing from the front end
  input  logic        request,
  input  logic        hold_write,
  input  logic [7:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Settings
  output logic [7:0]  port_enable,
  output logic        sweep_enable,
  output logic [31:0] ns_per_cycle,
  output logic [23:0] sweep_interval,
  output logic        flush_start,

  // Slice register writes
  output logic        ctl_valid,
  output logic [3:0]  ctl_addr,
  output logic [31:0] ctl_data,

  // Status and counts
  input  logic        now_loaded,
  input  logic [31:0] now,
  input  logic        flush_busy,
  input  logic [8:0]  vector_level,
  input  logic [7:0]  record_accepted,
  input  logic [7:0]  record_dropped,
  input  logic        vector_sent
);

  // --------------------------------------------------------------------------
  // Register numbers
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL        = 8'h01;
  localparam logic [7:0]  ADDR_STATUS         = 8'h02;
  localparam logic [7:0]  ADDR_NS_PER_CYCLE   = 8'h03;
  localparam logic [7:0]  ADDR_TIMEOUT_NS     = 8'h04;
  localparam logic [7:0]  ADDR_SWEEP_INTERVAL = 8'h05;
  localparam logic [7:0]  ADDR_BURST_GAP_NS   = 8'h06;
  localparam logic [7:0]  ADDR_NOW            = 8'h07;
  localparam logic [7:0]  ADDR_RECORD_COUNT   = 8'h08;
  localparam logic [7:0]  ADDR_DROP_COUNT     = 8'h10;
  localparam logic [7:0]  ADDR_VECTOR_COUNT   = 8'h11;

  localparam logic [31:0] ID_VALUE            = 32'h4653_4501;
  localparam logic [31:0] NS_PER_CYCLE_RESET  = 32'h00BD_9C54;
  localparam logic [23:0] SWEEP_RESET         = 24'h00_0400;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic        request_sync;
  logic        take;
  logic        busy_q;
  logic        perform_q;
  logic        respond_q;
  logic        ack_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  fse_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Each rise of the request is taken once. The holding registers have been
  // stable since the rise and are copied into this domain as it is taken.
  assign take = request_sync && !busy_q && init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q    <= 1'b0;
      perform_q <= 1'b0;
      respond_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      perform_q <= take;
      respond_q <= perform_q;
      if (!request_sync) begin
        busy_q <= 1'b0;
        ack_q  <= 1'b0;
      end else begin
        if (take) begin
          busy_q <= 1'b1;
        end
        if (respond_q) begin
          ack_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_q <= hold_write;
      addr_q  <= hold_addr;
      wdata_q <= hold_wdata;
    end
  end

  assign acknowledge = ack_q;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  logic        write_strobe;
  logic [7:0]  port_enable_q;
  logic        sweep_enable_q;
  logic [31:0] ns_per_cycle_q;
  logic [29:0] timeout_q;
  logic [23:0] interval_q;
  logic        flush_start_q;
  logic        ctl_valid_q;
  logic [3:0]  ctl_addr_q;
  logic [31:0] ctl_data_q;

  // The cycle after the copy writes, the next one reads the result
  assign write_strobe = perform_q && write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable_q  <= 8'hFF;
      sweep_enable_q <= 1'b1;
      ns_per_cycle_q <= NS_PER_CYCLE_RESET;
      timeout_q      <= TIMEOUT_RESET;
      interval_q     <= SWEEP_RESET;
      flush_start_q  <= 1'b0;
      ctl_valid_q    <= 1'b0;
    end else begin
      flush_start_q <= 1'b0;
      ctl_valid_q   <= 1'b0;
      if (write_strobe) begin
        case (addr_q)
          ADDR_CONTROL: begin
            port_enable_q  <= wdata_q[7:0];
            sweep_enable_q <= wdata_q[8];
            flush_start_q  <= wdata_q[9] && !flush_busy;
          end
          ADDR_NS_PER_CYCLE: begin
            ns_per_cycle_q <= wdata_q;
          end
          ADDR_TIMEOUT_NS: begin
            timeout_q   <= wdata_q[TIMEOUT_BITS-1:0];
            ctl_valid_q <= 1'b1;
          end
          ADDR_SWEEP_INTERVAL: begin
            interval_q <= wdata_q[23:0];
          end
          ADDR_BURST_GAP_NS: begin
            ctl_valid_q <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Slice writes carry the value as written, on the slice's own address
  always_ff @(posedge clk) begin
    if (write_strobe && (addr_q == ADDR_TIMEOUT_NS)) begin
      ctl_addr_q <= CTL_TIMEOUT_NS;
      ctl_data_q <= {2'b00, wdata_q[TIMEOUT_BITS-1:0]};
    end else if (write_strobe && (addr_q == ADDR_BURST_GAP_NS)) begin
      ctl_addr_q <= CTL_BURST_GAP_NS;
      ctl_data_q <= wdata_q;
    end
  end

  assign port_enable    = port_enable_q;
  assign sweep_enable   = sweep_enable_q;
  assign ns_per_cycle   = ns_per_cycle_q;
  assign sweep_interval = interval_q;
  assign flush_start    = flush_start_q;
  assign ctl_valid      = ctl_valid_q;
  assign ctl_addr       = ctl_addr_q;
  assign ctl_data       = ctl_data_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [7:0][31:0] record_count_q;
  logic [31:0]      drop_count_q;
  logic [31:0]      vector_count_q;
  logic [3:0]       drops;

  always_comb begin
    drops = 4'd0;
    for (int n = 0; n < 8; n++) begin
      drops = drops + 4'(record_dropped[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count_q <= '0;
      drop_count_q   <= 32'd0;
      vector_count_q <= 32'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        record_count_q[n] <= record_count_q[n] + 32'(record_accepted[n]);
      end
      drop_count_q   <= drop_count_q + 32'(drops);
      vector_count_q <= vector_count_q + 32'(vector_sent);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        flush_running;

  // A write of FLUSH reads back 1 in the cycle before the sweep unit starts
  assign flush_running = flush_busy || flush_start_q;

  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL:        read_value = {22'd0, flush_running, sweep_enable_q, port_enable_q};
      ADDR_STATUS:         read_value = {15'd0, vector_level, 5'd0, flush_running, now_loaded, init_done};
      ADDR_NS_PER_CYCLE:   read_value = ns_per_cycle_q;
      ADDR_TIMEOUT_NS:     read_value = {2'b00, timeout_q};
      ADDR_SWEEP_INTERVAL: read_value = {8'd0, interval_q};
      ADDR_NOW:            read_value = now;
      ADDR_DROP_COUNT:     read_value = drop_count_q;
      ADDR_VECTOR_COUNT:   read_value = vector_count_q;
      default: begin
        if (addr_q[7:3] == ADDR_RECORD_COUNT[7:3]) begin
          read_value = record_count_q[addr_q[2:0]];
        end
      end
    endcase
  end

  // Loaded in the cycle after the write, so a write returns the new value
  always_ff @(posedge clk) begin
    if (respond_q) begin
      read_data_q <= read_value;
    end
  end

  assign read_data = read_data_q;

endmodule
