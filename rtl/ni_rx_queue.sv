// Flop queue with a clock gate per entry and its head in a register, for wide and deep queues.
module ni_rx_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            second_ptr;   // entry behind the head
  logic [CNT_W-1:0]            fill;
  logic                        head_clk;
  logic [WIDTH-1:0]            storage [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      second_ptr <= PTR_W'(1);
      fill       <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        second_ptr <= (second_ptr == PTR_W'(DEPTH - 1)) ? '0 : second_ptr + 1'b1;
      end
      fill <= fill + CNT_W'(push) - CNT_W'(pop);
    end
  end

  // STORAGE
  // One gate per entry replaces a hold multiplexer in front of every storage flop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry;

    ni_clock_gate u_gate (
      .clk        (clk),
      .enable     ((push && (write_ptr == PTR_W'(i))) || rst),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign storage[i] = entry;
  end

  // HEAD REGISTER
  // A pop loads the entry behind the head, or the pushed word when it lands at the head
  ni_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (pop || (push && (fill == '0)) || rst),
    .test_enable(test_enable),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop && (fill >= CNT_W'(2))) begin
      head_data <= storage[second_ptr];
    end else begin
      head_data <= push_data;
    end
  end

  assign empty     = (fill == '0);
  assign full      = (fill == CNT_W'(DEPTH));

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && empty));
      assert (!(push && full && !pop));
    end
  end

endmodule
