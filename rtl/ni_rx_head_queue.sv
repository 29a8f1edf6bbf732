// Copy of an eject FIFO's flit flags whose head sits in a register, for the pop decision.
module ni_rx_head_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer);
    return (pointer == PTR_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] second_ptr;   // entry behind the head
  logic [CNT_W-1:0] fill;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_ptr] <= push_data;
    end
  end

  // The head register loads the entry behind it on a pop, or a pushed flit that lands at the head
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      second_ptr <= PTR_W'(1);
      fill       <= '0;
      head_valid <= 1'b0;
      head_data  <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        second_ptr <= advance(second_ptr);
      end
      fill <= fill + CNT_W'(push) - CNT_W'(pop);
      if (pop) begin
        if (fill >= CNT_W'(2)) begin
          head_data <= storage[second_ptr];
        end else begin
          head_data <= push_data;
        end
        head_valid <= (fill >= CNT_W'(2)) || push;
      end else if (!head_valid && push) begin
        head_data  <= push_data;
        head_valid <= 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (head_valid == (fill != '0));
      assert (!(pop && !head_valid));
    end
  end

endmodule
