// ----------------------------------------------------------------------------
// fse_sweep.sv  Timeout and flush requests to the four slices
// ----------------------------------------------------------------------------

module fse_sweep
  import fse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      now,
  input  logic             now_loaded,
  input  logic             sweep_enable,
  input  logic [23:0]      sweep_interval,
  input  logic             flush_start,
  output logic             flush_busy,

  // Slice links
  output logic [3:0]       swp_valid,
  output logic [3:0][9:0]  swp_addr,
  output logic [3:0][31:0] swp_now,
  output logic [3:0]       swp_flush,
  input  logic [3:0]       swp_credit,

  output logic [3:0]       credits_full
);

  // --------------------------------------------------------------------------
  // Interval timer
  // --------------------------------------------------------------------------

  logic [23:0] interval_last_q;
  logic [23:0] timer_q;
  logic        timer_run;
  logic        tick;
  logic        pass_q;

  // An interval of 0 acts as 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_last_q <= 24'd0;
    end else if (sweep_interval == 24'd0) begin
      interval_last_q <= 24'd0;
    end else begin
      interval_last_q <= sweep_interval - 24'd1;
    end
  end

  assign timer_run = sweep_enable && now_loaded && !pass_q;
  assign tick      = timer_run && (timer_q >= interval_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_q <= 24'd0;
    end else if (tick) begin
      timer_q <= 24'd0;
    end else if (timer_run) begin
      timer_q <= timer_q + 24'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Flush pass
  // --------------------------------------------------------------------------

  logic [3:0] flushing_q;
  logic [3:0] flush_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
    end else if (flush_start && !pass_q) begin
      pass_q <= 1'b1;
    end else if (pass_q && (flushing_q == 4'd0)) begin
      pass_q <= 1'b0;
    end
  end

  assign flush_busy = pass_q;

  // --------------------------------------------------------------------------
  // Requests of each slice
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic       credit_in_q;
    logic [3:0] credits_q;
    logic       pending_q;
    logic [9:0] sweep_addr_q;
    logic [9:0] flush_addr_q;
    logic       send_timeout;
    logic       send_flush;
    logic       send;
    logic       valid_q;
    logic [9:0] addr_q;
    logic [31:0] now_q;
    logic       flush_q;
    logic       request_clk;

    // Timeout requests wait while a pass runs
    assign send_flush   = flushing_q[s] && (credits_q != 4'd0);
    assign send_timeout = pending_q && sweep_enable && !pass_q && (credits_q != 4'd0);
    assign send         = send_flush || send_timeout;
    assign flush_sent[s] = send_flush && (flush_addr_q == 10'd1023);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in_q <= 1'b0;
        credits_q   <= 4'd0;
      end else begin
        credit_in_q <= swp_credit[s];
        credits_q   <= credits_q + 4'(credit_in_q) - 4'(send);
      end
    end

    assign credits_full[s] = (credits_q == 4'(SWEEP_FIFO_DEPTH));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_q    <= 1'b0;
        sweep_addr_q <= 10'd0;
        flush_addr_q <= 10'd0;
        flushing_q[s] <= 1'b0;
      end else begin
        if (tick) begin
          pending_q <= 1'b1;
        end else if (send_timeout) begin
          pending_q <= 1'b0;
        end
        if (send_timeout) begin
          sweep_addr_q <= sweep_addr_q + 10'd1;
        end
        if (flush_start && !pass_q) begin
          flushing_q[s] <= 1'b1;
          flush_addr_q  <= 10'd0;
        end else if (send_flush) begin
          flushing_q[s] <= !flush_sent[s];
          flush_addr_q  <= flush_addr_q + 10'd1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= send;
      end
    end

    fse_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      addr_q  <= send_flush ? flush_addr_q : sweep_addr_q;
      now_q   <= now;
      flush_q <= send_flush;
    end

    assign swp_valid[s] = valid_q;
    assign swp_addr[s]  = addr_q;
    assign swp_now[s]   = now_q;
    assign swp_flush[s] = flush_q;
  end

endmodule
