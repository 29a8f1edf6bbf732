// Lowest set bit of a request vector, one-hot and as an index.
module ni_rx_priority #(
  parameter int WIDTH = 16,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index,
  output logic               found
);

  // Each bit looks at an OR tree of the bits below it, so the depth grows with log2(WIDTH)
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      onehot[i] = request[i] && !(|(request & ((WIDTH'(1) << i) - WIDTH'(1))));
    end
  end

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (onehot[i] ? INDEX_W'(i) : '0);
    end
  end

  assign found = |request;

endmodule
