// ----------------------------------------------------------------------------
// fse_bank.sv  Read-modify-write pipeline of one bank
// ----------------------------------------------------------------------------

module fse_bank
  import fse_pkg::*;
#(
  parameter int BANK  = 0,
  parameter int BANKS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                issue_slot,
  input  logic                init_active,
  input  logic [7:0]          init_word,
  input  logic [29:0]         timeout,

  input  logic                record_valid,
  input  logic [7:0]          record_word,
  input  logic [31:0]         record_timestamp,
  input  logic [13:0]         record_length,
  input  logic                record_eof,
  output logic                record_take,

  input  logic                sweep_valid,
  input  logic [7:0]          sweep_word,
  input  logic [31:0]         sweep_now,
  input  logic                sweep_flush,
  output logic                sweep_take,

  output logic                drain_full,
  output logic [VEC_BITS-1:0] drain_vector,
  input  logic                drain_release
);

  localparam int BANK_BITS = $clog2(BANKS);

  // Stage valid flags, each high for the one cycle after its stage loads
  logic a_valid_q;
  logic s_valid_q;
  logic r_valid_q;
  logic f_valid_q;
  logic u_valid_q;
  logic w_valid_q;

  // Stage registers used ahead of their own stage
  logic [7:0]                f_word_addr_q;
  logic [31:0]               f_time_q;
  logic                      f_record_q;
  logic [WORD_BASE_BITS-1:0] f_word_q;
  logic [7:0]                u_word_addr_q;
  logic [WORD_BASE_BITS-1:0] u_word_q;
  logic                      u_clear_q;
  logic [WORD_BASE_BITS-1:0] w_word_q;
  logic                      r_record_q;
  logic                      r_select_u_q;

  logic drain_claim_q;
  logic drain_full_q;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic       issue_open;
  logic       record_ready;
  logic       sweep_ready;
  logic       sweep_urgent;
  logic       sweep_first;
  logic       issue;
  logic [7:0] issue_word;
  logic [6:0] sweep_wait_q;

  // An end of flow or a sweep may drain, so it waits for the drain register
  // and for every earlier claim on it to resolve.
  assign issue_open   = issue_slot && !init_active;
  assign record_ready = record_valid && (!record_eof || !drain_claim_q);
  assign sweep_ready  = sweep_valid && !drain_claim_q;
  assign sweep_urgent = sweep_wait_q[6];
  assign sweep_first  = sweep_ready && (sweep_urgent || !record_valid);
  assign sweep_take   = issue_open && sweep_first;
  assign record_take  = issue_open && record_ready && !sweep_first;
  assign issue        = sweep_take || record_take;
  assign issue_word   = sweep_first ? sweep_word : record_word;

  // Sweep starvation count in issue slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_wait_q <= '0;
    end else if (issue_open && sweep_valid) begin
      if (sweep_take) begin
        sweep_wait_q <= '0;
      end else if (!sweep_urgent) begin
        sweep_wait_q <= sweep_wait_q + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: issued operation, held while the SRAM reads
  // --------------------------------------------------------------------------

  logic        a_clk;
  logic [7:0]  a_word_addr_q;
  logic [31:0] a_time_q;
  logic [13:0] a_length_q;
  logic        a_record_q;
  logic        a_eof_q;
  logic        a_flush_q;

  fse_clock_gate u_a_clock_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_word_addr_q <= issue_word;
    a_time_q      <= sweep_first ? sweep_now : record_timestamp;
    a_length_q    <= record_length;
    a_record_q    <= !sweep_first;
    a_eof_q       <= !sweep_first && record_eof;
    a_flush_q     <= sweep_first && sweep_flush;
  end

  // --------------------------------------------------------------------------
  // SRAM port register and SRAMs
  // --------------------------------------------------------------------------

  logic                 port_ce_q;
  logic                 port_we_q;
  logic [7:0]           port_addr_q;
  logic                 write_load;
  logic [WORD_BITS-1:0] sram_read_data;
  logic [WORD_BITS-1:0] sram_write_data;

  // Reads load on the bank's issue phase and writes five cycles later, on
  // the other phase, so the phase alone selects the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce_q <= 1'b0;
      port_we_q <= 1'b0;
    end else begin
      port_ce_q <= issue || write_load || init_active;
      port_we_q <= write_load || init_active;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      port_addr_q <= init_word;
    end else if (issue_slot) begin
      port_addr_q <= issue_word;
    end else begin
      port_addr_q <= u_word_addr_q;
    end
  end

  // The reserved bits of the word are written as zero
  assign sram_write_data = {{(WORD_BITS - WORD_BASE_BITS){1'b0}}, w_word_q};

  fse_sram u_sram0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (port_ce_q),
    .write_enable (port_we_q),
    .address      (port_addr_q),
    .write_data   (sram_write_data[127:0]),
    .read_data    (sram_read_data[127:0])
  );

  fse_sram u_sram1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (port_ce_q),
    .write_enable (port_we_q),
    .address      (port_addr_q),
    .write_data   (sram_write_data[255:128]),
    .read_data    (sram_read_data[255:128])
  );

  fse_sram u_sram2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (port_ce_q),
    .write_enable (port_we_q),
    .address      (port_addr_q),
    .write_data   (sram_write_data[383:256]),
    .read_data    (sram_read_data[383:256])
  );

  // --------------------------------------------------------------------------
  // Stage R: read data, address matches and time differences
  // --------------------------------------------------------------------------

  logic                      r_clk;
  logic [WORD_BASE_BITS-1:0] r_data_q;
  logic [7:0]                r_word_addr_q;
  logic [31:0]               r_time_q;
  logic [13:0]               r_length_q;
  logic                      r_eof_q;
  logic                      r_flush_q;
  logic                      r_select_w_q;
  logic                      r_select_r_q;
  logic [30:0]               r_gap1_q;
  logic [30:0]               r_gap2_q;
  logic [6:0]                r_size_bin_q;

  logic        match1;
  logic        match2;
  logic [31:0] difference1;
  logic [31:0] difference2;
  logic [7:0]  size_bin;

  // One slot ahead is in F now and in U when this operation reaches F. Two
  // slots ahead has just left U for W, and U still holds its word. F holds
  // the last timestamp that its operation passes on.
  assign match1      = f_valid_q && (a_word_addr_q == f_word_addr_q);
  assign match2      = w_valid_q && (a_word_addr_q == u_word_addr_q);
  assign difference1 = a_time_q - f_time_q;
  assign difference2 = a_time_q - u_word_q[WORD_LAST_TS_LSB +: WORD_LAST_TS_BITS];

  fse_size_bin u_size_bin (
    .length (a_length_q),
    .bin    (size_bin)
  );

  fse_clock_gate u_r_clock_gate (
    .clk         (clk),
    .enable      (s_valid_q),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data_q      <= sram_read_data[WORD_BASE_BITS-1:0];
    r_word_addr_q <= a_word_addr_q;
    r_time_q      <= a_time_q;
    r_length_q    <= a_length_q;
    r_record_q    <= a_record_q;
    r_eof_q       <= a_eof_q;
    r_flush_q     <= a_flush_q;
    r_select_u_q  <= match1;
    r_select_w_q  <= !match1 && match2;
    r_select_r_q  <= !match1 && !match2;
    r_gap1_q      <= difference1[31] ? '0 : difference1[30:0];
    r_gap2_q      <= difference2[31] ? '0 : difference2[30:0];
    r_size_bin_q  <= size_bin[6:0];
  end

  // --------------------------------------------------------------------------
  // Stage F: forwarded word, gap and bins
  // --------------------------------------------------------------------------

  logic        f_clk;
  logic [13:0] f_length_q;
  logic        f_eof_q;
  logic        f_flush_q;
  logic [30:0] f_gap_q;
  logic [7:0]  f_gap_bin_q;
  logic [6:0]  f_size_bin_q;
  logic        f_first_gap_q;
  logic        f_below_minimum_q;
  logic        f_above_maximum_q;
  logic [7:0]  f_size_bin_full_q;
  logic [7:0]  f_gap_bin_full_q;

  logic                      select_u;
  logic [31:0]               difference0;
  logic [30:0]               gap0;
  logic [7:0]                gap_bin0;
  logic [7:0]                gap_bin1;
  logic [7:0]                gap_bin2;
  logic [WORD_BASE_BITS-1:0] forward_word;
  logic [30:0]               forward_gap;
  logic [7:0]                forward_gap_bin;
  logic [7:0]                size_bin_full;
  logic [7:0]                gap_bin_full;

  // A cleared word from U forwards as all zero
  assign select_u    = r_select_u_q && !u_clear_q;
  assign difference0 = r_time_q - r_data_q[WORD_LAST_TS_LSB +: WORD_LAST_TS_BITS];
  assign gap0        = difference0[31] ? '0 : difference0[30:0];

  fse_gap_bin u_gap_bin0 (
    .gap ({1'b0, gap0}),
    .bin (gap_bin0)
  );

  fse_gap_bin u_gap_bin1 (
    .gap ({1'b0, r_gap1_q}),
    .bin (gap_bin1)
  );

  fse_gap_bin u_gap_bin2 (
    .gap ({1'b0, r_gap2_q}),
    .bin (gap_bin2)
  );

  assign forward_word    = ({WORD_BASE_BITS{select_u}}     & u_word_q)
                         | ({WORD_BASE_BITS{r_select_w_q}} & w_word_q)
                         | ({WORD_BASE_BITS{r_select_r_q}} & r_data_q);
  assign forward_gap     = ({31{r_select_u_q}} & r_gap1_q)
                         | ({31{r_select_w_q}} & r_gap2_q)
                         | ({31{r_select_r_q}} & gap0);
  assign forward_gap_bin = ({8{r_select_u_q}} & gap_bin1)
                         | ({8{r_select_w_q}} & gap_bin2)
                         | ({8{r_select_r_q}} & gap_bin0);

  // Tests on the forwarded word that U would otherwise make late
  for (genvar i = 0; i < HIST_BINS; i++) begin : gen_bin_full
    assign size_bin_full[i] = &forward_word[WORD_SIZE_HIST_LSB + HIST_BIN_BITS*i +: HIST_BIN_BITS];
    assign gap_bin_full[i]  = &forward_word[WORD_GAP_HIST_LSB + HIST_BIN_BITS*i +: HIST_BIN_BITS];
  end

  fse_clock_gate u_f_clock_gate (
    .clk         (clk),
    .enable      (r_valid_q),
    .test_enable (scan_en),
    .gated_clk   (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_word_q          <= forward_word;
    f_gap_q           <= forward_gap;
    f_gap_bin_q       <= forward_gap_bin;
    f_size_bin_q      <= r_size_bin_q;
    f_word_addr_q     <= r_word_addr_q;
    f_time_q          <= r_record_q ? r_time_q : forward_word[WORD_LAST_TS_LSB +: WORD_LAST_TS_BITS];
    f_length_q        <= r_length_q;
    f_record_q        <= r_record_q;
    f_eof_q           <= r_eof_q;
    f_flush_q         <= r_flush_q;
    f_first_gap_q     <= forward_word[WORD_PKT_COUNT_LSB +: WORD_PKT_COUNT_BITS] == 32'd1;
    f_below_minimum_q <= r_length_q < forward_word[WORD_MIN_SIZE_LSB +: WORD_SIZE_BITS];
    f_above_maximum_q <= r_length_q > forward_word[WORD_MAX_SIZE_LSB +: WORD_SIZE_BITS];
    f_size_bin_full_q <= size_bin_full;
    f_gap_bin_full_q  <= gap_bin_full;
  end

  // --------------------------------------------------------------------------
  // Stage U: updated word and drain decision
  // --------------------------------------------------------------------------

  logic       u_clk;
  logic       u_writes_q;
  logic       u_claims_q;
  logic [1:0] u_reason_q;

  logic                      sweep_hit;
  logic [WORD_BASE_BITS-1:0] updated_word;

  assign sweep_hit = !f_record_q && f_word_q[WORD_VALID]
                   && (f_flush_q || f_gap_q > {1'b0, timeout});

  fse_bank_update u_update (
    .word               (f_word_q),
    .timestamp          (f_time_q),
    .length             (f_length_q),
    .gap                ({1'b0, f_gap_q}),
    .first_gap          (f_first_gap_q),
    .below_minimum_size (f_below_minimum_q),
    .above_maximum_size (f_above_maximum_q),
    .size_bin           ({f_length_q[13], f_size_bin_q}),
    .gap_bin            (f_gap_bin_q),
    .size_bin_full      (f_size_bin_full_q),
    .gap_bin_full       (f_gap_bin_full_q),
    .updated            (updated_word)
  );

  fse_clock_gate u_u_clock_gate (
    .clk         (clk),
    .enable      (f_valid_q),
    .test_enable (scan_en),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_word_q      <= f_record_q ? updated_word : f_word_q;
    u_word_addr_q <= f_word_addr_q;
    u_clear_q     <= (f_record_q && f_eof_q) || sweep_hit;
    u_writes_q    <= f_record_q || sweep_hit;
    u_claims_q    <= !f_record_q || f_eof_q;
    u_reason_q    <= f_record_q ? REASON_EOF : (f_flush_q ? REASON_FLUSH : REASON_TIMEOUT);
  end

  // --------------------------------------------------------------------------
  // Stage W: write data, write skip and drain register
  // --------------------------------------------------------------------------

  logic w_clk;
  logic write_skip;

  // The next slot's record of the same flow writes a newer word
  assign write_skip = r_valid_q && r_record_q && r_select_u_q;
  assign write_load = u_valid_q && u_writes_q && !write_skip;

  fse_clock_gate u_w_clock_gate (
    .clk         (clk),
    .enable      (u_valid_q || init_active),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_word_q <= (u_clear_q || init_active) ? '0 : u_word_q;
  end

  logic drain_clk;
  logic drain_load;
  logic saturated;

  logic [WORD_BASE_BITS-2:0] drain_fields_q;
  logic                      drain_saturated_q;
  logic [1:0]                drain_reason_q;
  logic [7:0]                drain_word_q;

  assign drain_load = u_valid_q && u_clear_q;
  assign saturated  = (&u_word_q[WORD_PKT_COUNT_LSB +: WORD_PKT_COUNT_BITS])
                   || (&u_word_q[WORD_BYTE_COUNT_LSB +: WORD_BYTE_COUNT_BITS]);

  fse_clock_gate u_drain_clock_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_fields_q    <= u_word_q[WORD_BASE_BITS-1:1];
    drain_saturated_q <= saturated;
    drain_reason_q    <= u_reason_q;
    drain_word_q      <= u_word_addr_q;
  end

  // The burst fields, the spare bit and the slice number are zero here
  assign drain_vector = {{(VEC_BITS - VEC_WORD_LSB - WORD_BASE_BITS + 1){1'b0}},
                         drain_fields_q, 1'b0, drain_saturated_q, drain_reason_q,
                         10'({drain_word_q, BANK_BITS'(BANK)}), 2'b00};

  // The claim covers an end of flow or sweep from issue until it has
  // either missed or been drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_claim_q <= 1'b0;
      drain_full_q  <= 1'b0;
    end else begin
      if (issue && (sweep_take || record_eof)) begin
        drain_claim_q <= 1'b1;
      end else if (drain_release || (u_valid_q && u_claims_q && !u_clear_q)) begin
        drain_claim_q <= 1'b0;
      end
      if (drain_load) begin
        drain_full_q <= 1'b1;
      end else if (drain_release) begin
        drain_full_q <= 1'b0;
      end
    end
  end

  assign drain_full = drain_full_q;

  // --------------------------------------------------------------------------
  // Stage valid flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      s_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
      f_valid_q <= 1'b0;
      u_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      a_valid_q <= issue;
      s_valid_q <= a_valid_q;
      r_valid_q <= s_valid_q;
      f_valid_q <= r_valid_q;
      u_valid_q <= f_valid_q;
      w_valid_q <= u_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  port_single_access : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) !(issue && (write_load || init_active))
  );

endmodule
