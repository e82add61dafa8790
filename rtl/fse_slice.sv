// ----------------------------------------------------------------------------
// fse_slice.sv  Slice partition: input, banks and drain
// ----------------------------------------------------------------------------

module fse_slice
  import fse_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 rin_valid,
  input  logic [RIN_BITS-1:0]  rin_data,
  output logic                 rin_credit,

  input  logic                 swp_valid,
  input  logic [9:0]           swp_addr,
  input  logic [31:0]          swp_now,
  input  logic                 swp_flush,
  output logic                 swp_credit,

  input  logic                 ctl_valid,
  input  logic [3:0]           ctl_addr,
  input  logic [31:0]          ctl_data,

  output logic                 drn_valid,
  output logic [BEAT_BITS-1:0] drn_data,
  output logic                 drn_last,
  input  logic                 drn_credit,

  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // --------------------------------------------------------------------------
  // Port input registers
  // --------------------------------------------------------------------------

  logic                    reset_n_q;
  logic                    rin_valid_q;
  logic [RIN_BITS-1:0]     rin_data_q;
  logic                    swp_valid_q;
  logic [9:0]              swp_addr_q;
  logic [31:0]             swp_now_q;
  logic                    swp_flush_q;
  logic                    ctl_valid_q;
  logic [3:0]              ctl_addr_q;
  logic [TIMEOUT_BITS-1:0] ctl_data_q;
  logic                    drn_credit_q;

  // These take the pins directly, with no reset gate in front; the top
  // holds the valids low while the slice is in reset. ctl_data bits 31:30
  // are read by no register of the base revision.
  always_ff @(posedge clk) begin
    reset_n_q    <= rst_n;
    rin_valid_q  <= rin_valid;
    rin_data_q   <= rin_data;
    swp_valid_q  <= swp_valid;
    swp_addr_q   <= swp_addr;
    swp_now_q    <= swp_now;
    swp_flush_q  <= swp_flush;
    ctl_valid_q  <= ctl_valid;
    ctl_addr_q   <= ctl_addr;
    ctl_data_q   <= ctl_data[TIMEOUT_BITS-1:0];
    drn_credit_q <= drn_credit;
  end

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Issue phase and initialisation
  // --------------------------------------------------------------------------

  logic       phase_q;
  logic       init_active_q;
  logic [7:0] init_word_q;
  logic [3:0] credit_count_q;
  logic       rin_init_pulse;
  logic       swp_init_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      phase_q        <= 1'b0;
      init_active_q  <= 1'b1;
      init_word_q    <= '0;
      credit_count_q <= '0;
    end else begin
      phase_q <= !phase_q;
      if (init_active_q) begin
        init_word_q <= init_word_q + 1'b1;
        if (init_word_q == 8'hFF) begin
          init_active_q <= 1'b0;
        end
      end else if (credit_count_q != 4'(INPUT_FIFO_DEPTH)) begin
        credit_count_q <= credit_count_q + 1'b1;
      end
    end
  end

  assign rin_init_pulse = !init_active_q && (credit_count_q < 4'(INPUT_FIFO_DEPTH));
  assign swp_init_pulse = !init_active_q && (credit_count_q < 4'(SWEEP_FIFO_DEPTH));

  // --------------------------------------------------------------------------
  // Slice registers
  // --------------------------------------------------------------------------

  logic [TIMEOUT_BITS-1:0] timeout;

  fse_slice_regs u_regs (
    .clk     (clk),
    .rst_n   (reset_n_q),
    .scan_en (scan_en),
    .write   (ctl_valid_q),
    .addr    (ctl_addr_q),
    .data    (ctl_data_q),
    .timeout (timeout)
  );

  // --------------------------------------------------------------------------
  // Input FIFO and steering
  // --------------------------------------------------------------------------

  logic                fifo_full;
  logic                fifo_valid;
  logic [RIN_BITS-1:0] fifo_head;
  logic                record_pop;
  logic                sweep_pop;
  logic                record_pop_q;
  logic                sweep_pop_q;
  logic                rin_credit_q;
  logic                swp_credit_q;

  logic [BANKS-1:0]       queue_valid;
  logic [BANKS-1:0][7:0]  queue_word;
  logic [BANKS-1:0][31:0] queue_timestamp;
  logic [BANKS-1:0][13:0] queue_length;
  logic [BANKS-1:0]       queue_eof;
  logic [BANKS-1:0]       queue_take;
  logic [BANKS-1:0]       sweep_valid;
  logic [BANKS-1:0][7:0]  sweep_word;
  logic [BANKS-1:0][31:0] sweep_now;
  logic [BANKS-1:0]       sweep_flush;
  logic [BANKS-1:0]       sweep_take;

  fse_fifo #(
    .DEPTH (INPUT_FIFO_DEPTH),
    .WIDTH (RIN_BITS)
  ) u_input_fifo (
    .clk       (clk),
    .rst_n     (reset_n_q),
    .scan_en   (scan_en),
    .push      (rin_valid_q),
    .push_data (rin_data_q),
    .pop       (record_pop),
    .nonempty  (fifo_valid),
    .full      (fifo_full),
    .head      (fifo_head)
  );

  // The top holds 12 record credits, so the FIFO never overflows
  record_credit_kept : assert property (
    @(posedge clk) disable iff (reset_n_q !== 1'b1) !(rin_valid_q && fifo_full && !record_pop)
  );

  fse_bank_steer #(
    .BANKS (BANKS)
  ) u_steer (
    .clk              (clk),
    .rst_n            (reset_n_q),
    .scan_en          (scan_en),
    .record_valid     (fifo_valid),
    .record_data      (fifo_head),
    .record_pop       (record_pop),
    .sweep_push       (swp_valid_q),
    .sweep_addr       (swp_addr_q),
    .sweep_now        (swp_now_q),
    .sweep_flush      (swp_flush_q),
    .sweep_pop        (sweep_pop),
    .queue_valid      (queue_valid),
    .queue_word       (queue_word),
    .queue_timestamp  (queue_timestamp),
    .queue_length     (queue_length),
    .queue_eof        (queue_eof),
    .queue_take       (queue_take),
    .bank_sweep_valid (sweep_valid),
    .bank_sweep_word  (sweep_word),
    .bank_sweep_now   (sweep_now),
    .bank_sweep_flush (sweep_flush),
    .bank_sweep_take  (sweep_take)
  );

  // Credits return one register after the FIFO read
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      record_pop_q <= 1'b0;
      sweep_pop_q  <= 1'b0;
      rin_credit_q <= 1'b0;
      swp_credit_q <= 1'b0;
    end else begin
      record_pop_q <= record_pop;
      sweep_pop_q  <= sweep_pop;
      rin_credit_q <= record_pop_q || rin_init_pulse;
      swp_credit_q <= sweep_pop_q || swp_init_pulse;
    end
  end

  assign rin_credit = rin_credit_q;
  assign swp_credit = swp_credit_q;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]               drain_full;
  logic [BANKS-1:0][VEC_BITS-1:0] drain_vector;
  logic [BANKS-1:0]               drain_release;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    fse_bank #(
      .BANK  (b),
      .BANKS (BANKS)
    ) u_bank (
      .clk              (clk),
      .rst_n            (reset_n_q),
      .scan_en          (scan_en),
      .issue_slot       (phase_q == b[0]),
      .init_active      (init_active_q),
      .init_word        (init_word_q),
      .timeout          (timeout),
      .record_valid     (queue_valid[b]),
      .record_word      (queue_word[b]),
      .record_timestamp (queue_timestamp[b]),
      .record_length    (queue_length[b]),
      .record_eof       (queue_eof[b]),
      .record_take      (queue_take[b]),
      .sweep_valid      (sweep_valid[b]),
      .sweep_word       (sweep_word[b]),
      .sweep_now        (sweep_now[b]),
      .sweep_flush      (sweep_flush[b]),
      .sweep_take       (sweep_take[b]),
      .drain_full       (drain_full[b]),
      .drain_vector     (drain_vector[b]),
      .drain_release    (drain_release[b])
    );
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  fse_drain #(
    .BANKS (BANKS)
  ) u_drain (
    .clk           (clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .drain_full    (drain_full),
    .drain_vector  (drain_vector),
    .drain_release (drain_release),
    .beat_credit   (drn_credit_q),
    .beat_valid    (drn_valid),
    .beat_data     (drn_data),
    .beat_last     (drn_last)
  );

endmodule
