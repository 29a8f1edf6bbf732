// Flop-based flit FIFO with a gated storage clock.
module ni_flit_fifo #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 144
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head_data,
  output logic                         empty,
  output logic                         full,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] fill;
  logic [WIDTH-1:0] storage [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // STORAGE
  // Each entry has its own clock gate, which takes the place of a load multiplexer on
  // every storage flop.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    ni_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push & (write_ptr == PTR_W'(i))) | rst),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[i] = entry;
  end

  assign head_data = storage[read_ptr];
  assign empty     = (fill == '0);
  assign full      = (fill == CNT_W'(DEPTH));
  assign count     = fill;

  // A pop from an empty FIFO or a push into a full one without a pop loses a flit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && empty));
      assert (!(push && full && !pop));
    end
  end

endmodule
