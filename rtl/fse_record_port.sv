// ----------------------------------------------------------------------------
// fse_record_port.sv  Record input, buffer and credits of one port
// ----------------------------------------------------------------------------

module fse_record_port
  import fse_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              port_enable,
  input  logic                              init_done,
  input  logic                              credit_release,

  // Stream pins
  input  logic                              rec_valid,
  input  logic [REC_BITS-1:0]               rec_data,
  output logic                              rec_credit,

  // Per-slice queues towards the arbiters
  output logic [3:0]                        queue_nonempty,
  output logic [3:0][2:0]                   queue_head,
  input  logic [3:0]                        queue_pop,
  output logic [7:0][RIN_BITS-1:0]          entry_data,

  // Accepted record for the time base and the counters
  output logic                              accept,
  output logic [REC_TS_BITS-1:0]            accept_timestamp,
  output logic                              accept_pulse,
  output logic                              drop_pulse
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                in_valid_q;
  logic [REC_BITS-1:0] in_data_q;

  // Nothing stands between the pins and these flops, so the valid flop has
  // no reset. It follows the pin, which the upstream block holds low in
  // reset, and no record is taken before credits have been released.
  always_ff @(posedge clk) begin
    in_valid_q <= rec_valid;
    in_data_q  <= rec_data;
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  logic [3:0]   upstream_credits_q;
  logic [7:0]   free_q;
  logic         credited;
  logic         any_free;
  logic         drop;
  logic [2:0]   free_entry;
  logic [1:0]   slice;

  // A record that arrives while the upstream block holds no credit of ours
  // breaks the protocol and is dropped without a credit or a count.
  assign credited = in_valid_q && (upstream_credits_q != 4'd0);
  assign any_free = (free_q != 8'd0);
  assign accept   = credited && port_enable && init_done && any_free;
  assign drop     = credited && !port_enable;
  assign slice    = in_data_q[REC_ADDR_LSB +: 2];

  assign accept_timestamp = in_data_q[REC_TS_LSB +: REC_TS_BITS];

  always_comb begin
    free_entry = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (free_q[e]) begin
        free_entry = 3'(e);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record buffer
  // --------------------------------------------------------------------------

  logic [RIN_BITS-1:0] link_record;

  assign link_record = {in_data_q[REC_ADDR_LSB + 2 +: RIN_ADDR_BITS],
                        in_data_q[REC_TS_LSB +: REC_TS_BITS],
                        in_data_q[REC_LEN_LSB +: REC_LEN_BITS],
                        in_data_q[REC_EOF]};

  for (genvar e = 0; e < 8; e++) begin : gen_entry
    logic                entry_clk;
    logic [RIN_BITS-1:0] data_q;

    fse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (accept && (free_entry == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= link_record;
    end

    assign entry_data[e] = data_q;
  end

  // --------------------------------------------------------------------------
  // Slice queues and free list
  // --------------------------------------------------------------------------

  logic [3:0][2:0] head_q;
  logic [3:0][2:0] tail_q;
  logic [3:0][3:0] count_q;
  logic [7:0][2:0] next_q;
  logic [7:0]      popped;
  logic [7:0]      filled;
  logic [3:0]      push;
  logic [3:0]      empty_after_pop;

  // An entry popped at one edge can be written again only at the next edge,
  // which is the edge at which the arbiter samples its old record.
  always_comb begin
    popped = 8'd0;
    for (int s = 0; s < 4; s++) begin
      if (queue_pop[s]) begin
        popped[head_q[s]] = 1'b1;
      end
    end
  end

  always_comb begin
    filled = 8'd0;
    if (accept) begin
      filled[free_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 8'hFF;
    end else begin
      free_q <= (free_q & ~filled) | popped;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_queue
    assign push[s]            = accept && (slice == 2'(s));
    assign empty_after_pop[s] = (count_q[s] == 4'd0) || ((count_q[s] == 4'd1) && queue_pop[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[s]  <= 3'd0;
        tail_q[s]  <= 3'd0;
        count_q[s] <= 4'd0;
      end else begin
        if (push[s] && empty_after_pop[s]) begin
          head_q[s] <= free_entry;
        end else if (queue_pop[s] && !empty_after_pop[s]) begin
          head_q[s] <= next_q[head_q[s]];
        end
        if (push[s]) begin
          tail_q[s] <= free_entry;
        end
        if (push[s] && !queue_pop[s]) begin
          count_q[s] <= count_q[s] + 4'd1;
        end else if (queue_pop[s] && !push[s]) begin
          count_q[s] <= count_q[s] - 4'd1;
        end
      end
    end

    assign queue_nonempty[s] = (count_q[s] != 4'd0);
    assign queue_head[s]     = head_q[s];
  end

  // A link is read only after the entry behind it has been pushed, so the
  // links need no reset.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (push[s] && !empty_after_pop[s]) begin
        next_q[tail_q[s]] <= free_entry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [3:0] pending_q;
  logic [3:0] pending_sum;
  logic       credit_q;
  logic       emit;

  // Up to four records leave in one cycle, one for each slice, so returned
  // credits wait in a count and leave one a cycle.
  always_comb begin
    pending_sum = pending_q + 4'(drop);
    for (int s = 0; s < 4; s++) begin
      pending_sum = pending_sum + 4'(queue_pop[s]);
    end
  end

  assign emit = (pending_sum != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q          <= 4'd0;
      credit_q           <= 1'b0;
      upstream_credits_q <= 4'd0;
    end else begin
      if (credit_release) begin
        pending_q <= 4'd8;
      end else begin
        pending_q <= pending_sum - 4'(emit);
      end
      credit_q           <= emit;
      upstream_credits_q <= upstream_credits_q + 4'(credit_q) - 4'(credited);
    end
  end

  assign rec_credit = credit_q;

  // --------------------------------------------------------------------------
  // Count pulses
  // --------------------------------------------------------------------------

  logic accept_pulse_q;
  logic drop_pulse_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_pulse_q <= 1'b0;
      drop_pulse_q   <= 1'b0;
    end else begin
      accept_pulse_q <= accept;
      drop_pulse_q   <= drop;
    end
  end

  assign accept_pulse = accept_pulse_q;
  assign drop_pulse   = drop_pulse_q;

endmodule
