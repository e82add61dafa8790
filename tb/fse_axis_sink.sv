// ----------------------------------------------------------------------------
// fse_axis_sink.sv  AXI4-Stream sink with backpressure and protocol checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fse_axis_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  int           ready_percent,
  input  logic         hold_off,

  input  logic         axis_tvalid,
  output logic         axis_tready,
  input  logic [127:0] axis_tdata,
  input  logic         axis_tlast,

  output int           errors,
  output longint       beats,
  output longint       vectors
);

  // Vectors complete here; the bench's scoreboard takes them from the queue
  logic [383:0] completed[$];

  logic         stalled;
  logic [127:0] stalled_data;
  logic         stalled_last;
  int           beat;
  int           reset_edges;
  logic [383:0] assembly;

  initial begin
    axis_tready  = 1'b0;
    errors       = 0;
    beats        = 0;
    vectors      = 0;
    stalled      = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    beat         = 0;
    reset_edges  = 0;
    assembly     = '0;
  end

  task automatic fail(string text);
    errors++;
    $error("axis: %s", text);
  endtask

  // Outputs are sampled and inputs driven on the falling edge, so the ready
  // chosen here is the one the block sees at the next rising edge
  always @(negedge clk) begin
    if (hold_off)
      axis_tready = 1'b0;
    else if (ready_percent >= 100)
      axis_tready = 1'b1;
    else
      axis_tready = ($urandom_range(99) < ready_percent);

    // The host block drops a partial vector on a core reset
    if (!rst_n) begin
      reset_edges++;
      beat    = 0;
      stalled = 1'b0;
      if (judge && reset_edges > 2 && axis_tvalid === 1'b1)
        fail("axis_tvalid high during rst_n");
    end else begin
      reset_edges = 0;
      if (judge) begin
        if (axis_tvalid !== 1'b0 && axis_tvalid !== 1'b1)
          fail("axis_tvalid unknown");

        // A stalled beat stays in place until it is taken
        if (stalled) begin
          if (axis_tvalid !== 1'b1)
            fail("axis_tvalid dropped before axis_tready");
          else if (axis_tdata !== stalled_data || axis_tlast !== stalled_last)
            fail("beat changed while stalled");
        end

        if (axis_tvalid === 1'b1 && axis_tready) begin
          assembly[128*beat +: 128] = axis_tdata;
          if (axis_tlast !== (beat == 2))
            fail($sformatf("axis_tlast %b on beat %0d", axis_tlast, beat));
          beats++;
          if (beat == 2) begin
            completed.push_back(assembly);
            vectors++;
            beat = 0;
          end else begin
            beat++;
          end
        end
        stalled      = (axis_tvalid === 1'b1) && !axis_tready;
        stalled_data = axis_tdata;
        stalled_last = axis_tlast;
      end
    end
  end

endmodule
