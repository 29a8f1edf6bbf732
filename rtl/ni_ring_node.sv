// Register ring node on ring_clk and its request crossing into the mesh domain.
module ni_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        mesh_rst_ring,    // mesh reset state, synchronized to ring_clk
  input  logic        test_enable,

  input  logic        ring_in_valid,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [55:0] ring_out_data,

  input  logic        clk,
  input  logic        rst,

  output logic        bus_req_valid,
  output logic        bus_req_write,
  output logic [3:0]  bus_req_target,
  output logic [7:0]  bus_req_addr,
  output logic [31:0] bus_req_wdata,
  input  logic        bus_rsp_valid,
  input  logic        bus_rsp_error,
  input  logic [31:0] bus_rsp_rdata
);

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_ABORT = 2'd2;
  localparam logic [1:0] STATUS_BUSY  = 2'd3;
  localparam logic [3:0] TARGET_NONE  = 4'hF;

  // RING SIDE
  logic        word_valid;
  logic [55:0] word;
  logic [5:0]  word_hop;
  logic        word_response;
  logic        take;
  logic        forward;
  logic        handshake_open;
  logic        transfer_open;
  logic        answer_busy;
  logic        start;
  logic        send_response;
  logic        expect_response;
  logic        clear_crossing;
  logic        request_toggle;
  logic        acknowledge_seen;
  logic [55:0] forward_word;
  logic [55:0] busy_word;
  logic [55:0] response_word;
  logic [31:0] response_data;
  logic        held_clk;

  logic        held_write;       // request fields held for the mesh side, no reset
  logic [3:0]  held_target;
  logic [1:0]  held_reserved;
  logic [7:0]  held_reg;
  logic [31:0] held_data;

  // MESH SIDE
  logic        request_seen;
  logic        acknowledge;
  logic        pending;
  logic        busy;
  logic        start_access;
  logic        finish;
  logic        capture_clk;
  logic        result_clk;
  logic [1:0]  result_status;    // response fields held for the ring side, no reset
  logic [31:0] result_rdata;

  // RING INPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    word <= ring_in_data;
  end

  // WORD DECODE
  assign word_hop       = word[55:50];
  assign word_response  = word[49];
  assign take           = word_valid & ~ring_rst & ~word_response & (word_hop == 6'd0);
  assign forward        = word_valid & ~ring_rst & ~take;
  assign handshake_open = request_toggle ^ acknowledge_seen;
  assign transfer_open  = handshake_open | expect_response;
  assign answer_busy    = take & transfer_open;
  assign start          = take & ~transfer_open;
  assign send_response  = expect_response & ~handshake_open & ~word_valid & ~ring_rst;

  assign forward_word  = word_response ? word : {word_hop - 6'd1, word[49:0]};
  assign busy_word     = {6'd0, 1'b1, word[48], STATUS_BUSY, word[45:0]};
  assign response_data = (held_write || result_status != STATUS_OK) ? held_data : result_rdata;
  assign response_word = {6'd0, 1'b1, held_write, result_status, held_target, held_reserved, held_reg, response_data};

  // RING OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | answer_busy | send_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= forward_word;
    end else if (answer_busy) begin
      ring_out_data <= busy_word;
    end else if (send_response) begin
      ring_out_data <= response_word;
    end else begin
      ring_out_data <= '0;
    end
  end

  // TRANSFER STATE
  // A ring reset drops the response that the node owes, but the handshake stays open until the
  // mesh side acknowledges, so the next request is answered busy until then.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      expect_response <= 1'b0;
    end else if (start) begin
      expect_response <= 1'b1;
    end else if (send_response) begin
      expect_response <= 1'b0;
    end
  end

  // The request toggle is cleared only while both domains are in reset. The held request then
  // names no target, so that a toggle which the mesh side sees after its own reset has ended
  // reads a decode error and changes nothing.
  assign clear_crossing = ring_rst & mesh_rst_ring;

  always_ff @(posedge ring_clk) begin
    if (clear_crossing) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  ni_clock_gate u_held_gate (
    .clk        (ring_clk),
    .enable     (start | clear_crossing),
    .test_enable(test_enable),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (clear_crossing) begin
      held_write  <= 1'b0;
      held_target <= TARGET_NONE;
    end else begin
      held_write  <= word[48];
      held_target <= word[45:42];
    end
    held_reserved <= word[41:40];
    held_reg      <= word[39:32];
    held_data     <= word[31:0];
  end

  ni_sync2 u_acknowledge_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  // MESH SIDE OF THE CROSSING
  ni_sync2 u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (request_toggle),
    .q  (request_seen)
  );

  assign pending      = request_seen ^ acknowledge;
  assign start_access = pending & ~busy & ~rst;
  assign finish       = busy & bus_rsp_valid & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      bus_req_valid <= 1'b0;
    end else begin
      bus_req_valid <= start_access;
      if (start_access) begin
        busy <= 1'b1;
      end else if (bus_rsp_valid) begin
        busy <= 1'b0;
      end
    end
  end

  ni_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (start_access),
    .test_enable(test_enable),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bus_req_write  <= held_write;
    bus_req_target <= held_target;
    bus_req_addr   <= held_reg;
    bus_req_wdata  <= held_data;
  end

  // The acknowledge follows the request while the mesh is in reset, which ends an open
  // transfer with a reset abort. It is never forced to a value of its own.
  always_ff @(posedge clk) begin
    if (rst || finish) begin
      acknowledge <= request_seen;
    end
  end

  ni_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (finish | (rst & pending)),
    .test_enable(test_enable),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_status <= STATUS_ABORT;
      result_rdata  <= '0;
    end else begin
      result_status <= {1'b0, bus_rsp_error};
      result_rdata  <= bus_rsp_rdata;
    end
  end

  // One access at a time on the mesh side
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bus_rsp_valid && !busy));
    end
  end

endmodule
