// ----------------------------------------------------------------------------
// fse_fifo.sv  Register FIFO with clock-gated entries
// ----------------------------------------------------------------------------

module fse_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [WIDTH-1:0]      entry [DEPTH];

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign nonempty = (count_q != '0);
  assign full     = (count_q == COUNT_BITS'(DEPTH));

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    fse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && (write_ptr_q == PTR_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry[i] = data_q;
  end

  // Head select, defined for every pointer value
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr_q == PTR_BITS'(i)) begin
        head = entry[i];
      end
    end
  end

endmodule
