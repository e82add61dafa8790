// ----------------------------------------------------------------------------
// fse_bank_steer.sv  Conflict queues and sweep registers of the banks
// ----------------------------------------------------------------------------

module fse_bank_steer
  import fse_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   record_valid,
  input  logic [RIN_BITS-1:0]    record_data,
  output logic                   record_pop,

  input  logic                   sweep_push,
  input  logic [9:0]             sweep_addr,
  input  logic [31:0]            sweep_now,
  input  logic                   sweep_flush,
  output logic                   sweep_pop,

  output logic [BANKS-1:0]       queue_valid,
  output logic [BANKS-1:0][7:0]  queue_word,
  output logic [BANKS-1:0][31:0] queue_timestamp,
  output logic [BANKS-1:0][13:0] queue_length,
  output logic [BANKS-1:0]       queue_eof,
  input  logic [BANKS-1:0]       queue_take,

  output logic [BANKS-1:0]       bank_sweep_valid,
  output logic [BANKS-1:0][7:0]  bank_sweep_word,
  output logic [BANKS-1:0][31:0] bank_sweep_now,
  output logic [BANKS-1:0]       bank_sweep_flush,
  input  logic [BANKS-1:0]       bank_sweep_take
);

  localparam int BANK_BITS  = $clog2(BANKS);
  localparam int QUEUE_BITS = 8 + RIN_TS_BITS + RIN_LEN_BITS + 1;
  localparam int SWEEP_BITS = 10 + 32 + 1;

  // --------------------------------------------------------------------------
  // Record steering into the conflict queues
  // --------------------------------------------------------------------------

  logic [9:0]            record_addr;
  logic [BANK_BITS-1:0]  record_bank;
  logic                  record_in_range;
  logic [BANKS-1:0]      queue_full;
  logic [BANKS-1:0]      queue_push;
  logic [QUEUE_BITS-1:0] queue_entry;

  // With fewer than four banks the top address bits select no bank, and
  // records or sweeps that set them are dropped.
  assign record_addr     = record_data[RIN_ADDR_LSB +: RIN_ADDR_BITS];
  assign record_bank     = record_addr[BANK_BITS-1:0];
  assign record_in_range = (record_addr >> (BANK_BITS + 8)) == '0;
  assign record_pop      = record_valid && (!record_in_range || !queue_full[record_bank]);
  assign queue_entry     = {record_data[RIN_EOF],
                            record_data[RIN_LEN_LSB +: RIN_LEN_BITS],
                            record_data[RIN_TS_LSB +: RIN_TS_BITS],
                            record_addr[BANK_BITS +: 8]};

  for (genvar b = 0; b < BANKS; b++) begin : gen_queue
    logic [QUEUE_BITS-1:0] head;

    assign queue_push[b] = record_valid && record_in_range
                        && (record_bank == BANK_BITS'(b)) && !queue_full[b];

    fse_fifo #(
      .DEPTH (CONFLICT_DEPTH),
      .WIDTH (QUEUE_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (queue_push[b]),
      .push_data (queue_entry),
      .pop       (queue_take[b]),
      .nonempty  (queue_valid[b]),
      .full      (queue_full[b]),
      .head      (head)
    );

    assign queue_word[b]      = head[7:0];
    assign queue_timestamp[b] = head[8 +: 32];
    assign queue_length[b]    = head[40 +: 14];
    assign queue_eof[b]       = head[54];
  end

  // --------------------------------------------------------------------------
  // Sweep FIFO
  // --------------------------------------------------------------------------

  logic                  sweep_fifo_full;
  logic                  sweep_head_valid;
  logic [SWEEP_BITS-1:0] sweep_head;
  logic [9:0]            sweep_head_addr;
  logic [BANK_BITS-1:0]  sweep_bank;
  logic                  sweep_in_range;
  logic [BANKS-1:0]      sweep_load;

  fse_fifo #(
    .DEPTH (SWEEP_FIFO_DEPTH),
    .WIDTH (SWEEP_BITS)
  ) u_sweep_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (sweep_push),
    .push_data ({sweep_flush, sweep_now, sweep_addr}),
    .pop       (sweep_pop),
    .nonempty  (sweep_head_valid),
    .full      (sweep_fifo_full),
    .head      (sweep_head)
  );

  // The top holds 8 sweep credits, so the FIFO never overflows
  sweep_credit_kept : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(sweep_push && sweep_fifo_full && !sweep_pop)
  );

  assign sweep_head_addr = sweep_head[9:0];
  assign sweep_bank      = sweep_head_addr[BANK_BITS-1:0];
  assign sweep_in_range  = (sweep_head_addr >> (BANK_BITS + 8)) == '0;
  assign sweep_pop       = sweep_head_valid
                        && (!sweep_in_range || !bank_sweep_valid[sweep_bank]);

  // --------------------------------------------------------------------------
  // Sweep registers
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : gen_sweep
    logic        sweep_clk;
    logic        valid_q;
    logic [7:0]  word_q;
    logic [31:0] now_q;
    logic        flush_q;

    assign sweep_load[b] = sweep_head_valid && sweep_in_range
                        && (sweep_bank == BANK_BITS'(b)) && !valid_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (sweep_load[b]) begin
        valid_q <= 1'b1;
      end else if (bank_sweep_take[b]) begin
        valid_q <= 1'b0;
      end
    end

    fse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (sweep_load[b]),
      .test_enable (scan_en),
      .gated_clk   (sweep_clk)
    );

    always_ff @(posedge sweep_clk) begin
      word_q  <= sweep_head_addr[BANK_BITS +: 8];
      now_q   <= sweep_head[10 +: 32];
      flush_q <= sweep_head[42];
    end

    assign bank_sweep_valid[b] = valid_q;
    assign bank_sweep_word[b]  = word_q;
    assign bank_sweep_now[b]   = now_q;
    assign bank_sweep_flush[b] = flush_q;
  end

endmodule
