// Two-stage synchronizer for one asynchronous bit.
module ni_sync2 #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= RESET_VALUE;
      q      <= RESET_VALUE;
    end else begin
      stage1 <= d;
      q      <= stage1;
    end
  end

endmodule
