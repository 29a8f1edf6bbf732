// Message reader: core memory read requests and the response buffer.
module ni_send_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // admission window
  output logic [1:0]   read_slot,
  output logic [1:0]   order_slot,
  input  logic         read_start,
  input  logic         order_skip,
  input  logic         read_abort,
  input  logic [23:0]  read_addr,
  input  logic [13:0]  read_len_m1,
  input  logic         read_vc,
  output logic         read_done,
  output logic         order_pass,
  output logic         read_issue,
  input  logic         reread_valid,
  input  logic [1:0]   reread_slot,
  output logic         reread_start,

  // core memory read port
  output logic         mrd_req_valid,
  input  logic         mrd_req_ready,
  output logic [27:0]  mrd_req_addr,
  input  logic         mrd_rsp_valid,
  output logic         mrd_rsp_ready,
  input  logic [127:0] mrd_rsp_data,

  // beats to the packet stage
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [11:0]  beat_info,
  input  logic         beat_pop
);

  localparam int RSP_DEPTH = 16;

  logic         active;
  logic [23:0]  next_addr;
  logic [9:0]   beat_index;
  logic [9:0]   last_beat;
  logic [3:0]   last_bytes_m1;
  logic [1:0]   message_slot;               // next slot in descriptor order
  logic [1:0]   current_slot;
  logic         again;                      // the message being read is read a second time
  logic         message_vc;
  logic [4:0]   credits_used;
  logic         is_last;
  logic         issue;
  logic         start;
  logic         skip;
  logic         abort;
  logic [11:0]  issue_info;

  logic         port_free;
  logic         port_load;
  logic [23:0]  request_entry [2];
  logic         request_write_ptr;
  logic         request_read_ptr;
  logic [1:0]   request_count;              // issued and not yet in the port register

  logic [4:0]   reads_open;
  logic         reads_open_next;
  logic         response_valid_q;
  logic [127:0] response_data_q;

  logic         data_empty;
  logic         data_full;
  logic [4:0]   data_count;
  logic         info_empty;
  logic         info_full;
  logic [4:0]   info_count;

  // MESSAGE START
  // A granted slot that lost its eager mark is read again ahead of the next slot in order,
  // which may not hold a descriptor yet. The order pointer stays where it is.
  assign reread_start = ~active & reread_valid;
  assign start        = ~active & (reread_valid | read_start);
  assign abort        = active & read_abort;

  // ORDER POINTER
  // A closed slot is passed while the reader is busy with a read after a grant, because the
  // slot cannot retire before the pass. Only an in-order read holds the pointer.
  assign skip = order_skip & (~active | again);

  // READ ISSUE
  // The response buffer is reserved when a request is issued into the request queue and
  // freed when the beat leaves it, so every response that arrives has room. Issue looks
  // only at registered counts, so the port's ready stays out of this bookkeeping.
  assign is_last = (beat_index == last_beat);
  assign issue   = active & ~read_abort & (credits_used != 5'(RSP_DEPTH)) & (request_count != 2'd2);

  // slot, vc, first in message, beat in packet, last in packet, last in message,
  // bytes in beat minus one
  assign issue_info = {current_slot,
                       message_vc,
                       beat_index == 10'd0,
                       beat_index[1:0],
                       (beat_index[1:0] == 2'd3) | is_last,
                       is_last,
                       is_last ? last_bytes_m1 : 4'hF};

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      message_slot  <= 2'd0;
      credits_used  <= 5'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if ((issue && is_last) || abort) begin
        active <= 1'b0;
      end
      if (skip || (((issue && is_last) || abort) && !again)) begin
        message_slot <= message_slot + 2'd1;
      end
      if (issue && !beat_pop) begin
        credits_used <= credits_used + 5'd1;
      end else if (beat_pop && !issue) begin
        credits_used <= credits_used - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_slot  <= read_slot;
      again         <= reread_valid;
      next_addr     <= read_addr;
      beat_index    <= 10'd0;
      last_beat     <= read_len_m1[13:4];
      last_bytes_m1 <= read_len_m1[3:0];
      message_vc    <= read_vc;
    end else if (issue) begin
      next_addr  <= next_addr + 24'd1;
      beat_index <= beat_index + 10'd1;
    end
  end

  assign read_slot  = active ? current_slot : (reread_valid ? reread_slot : message_slot);
  assign order_slot = message_slot;
  assign read_done  = (issue & is_last) | abort;
  assign order_pass = skip;
  assign read_issue = issue;

  // REQUEST QUEUE AND PORT REGISTER
  // Every issued address is written into the queue. The port register loads the queue
  // head, or the address issued in this cycle when the queue is empty, so an idle queue
  // adds no latency. mrd_req_ready reaches only the port register and the read side.
  assign port_free = ~mrd_req_valid | mrd_req_ready;
  assign port_load = port_free & ((request_count != 2'd0) | issue);

  for (genvar i = 0; i < 2; i++) begin : g_request
    logic        request_clk;
    logic [23:0] entry;

    ni_clock_gate u_request_gate (
      .clk        (clk),
      .enable     ((issue & (request_write_ptr == 1'(i))) | rst),
      .test_enable(test_enable),
      .gclk       (request_clk)
    );

    always_ff @(posedge request_clk) begin
      entry <= next_addr;
    end

    assign request_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write_ptr <= 1'b0;
      request_read_ptr  <= 1'b0;
      request_count     <= 2'd0;
      mrd_req_valid     <= 1'b0;
    end else begin
      if (issue) begin
        request_write_ptr <= ~request_write_ptr;
      end
      if (port_load) begin
        request_read_ptr <= ~request_read_ptr;
      end
      if (issue && !port_load) begin
        request_count <= request_count + 2'd1;
      end else if (port_load && !issue) begin
        request_count <= request_count - 2'd1;
      end
      if (port_free) begin
        mrd_req_valid <= (request_count != 2'd0) | issue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      mrd_req_addr <= {(request_count == 2'd0) ? next_addr : request_entry[request_read_ptr], 4'h0};
    end
  end

  // RESPONSES
  // Reads are counted open from their issue into the queue to their registered response,
  // so the count covers every read at the core and ready is high whenever one is
  // outstanding. The response handshake goes straight into a register.
  assign reads_open_next = issue
                         | (reads_open > 5'd1)
                         | ((reads_open == 5'd1) & ~response_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_open       <= 5'd0;
      mrd_rsp_ready    <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      if (issue && !response_valid_q) begin
        reads_open <= reads_open + 5'd1;
      end else if (response_valid_q && !issue) begin
        reads_open <= reads_open - 5'd1;
      end
      mrd_rsp_ready    <= reads_open_next;
      response_valid_q <= mrd_rsp_valid & mrd_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_data_q <= mrd_rsp_data;
  end

  // RESPONSE BUFFER
  ni_flit_fifo #(
    .DEPTH(RSP_DEPTH),
    .WIDTH(128)
  ) u_data_fifo (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .push       (response_valid_q),
    .push_data  (response_data_q),
    .pop        (beat_pop),
    .head_data  (beat_data),
    .empty      (data_empty),
    .full       (data_full),
    .count      (data_count)
  );

  ni_flit_fifo #(
    .DEPTH(RSP_DEPTH),
    .WIDTH(12)
  ) u_info_fifo (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .push       (issue),
    .push_data  (issue_info),
    .pop        (beat_pop),
    .head_data  (beat_info),
    .empty      (info_empty),
    .full       (info_full),
    .count      (info_count)
  );

  assign beat_valid = ~data_empty;

  // A response without an open read, or a beat without its request record, is a protocol fault
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(response_valid_q && data_full));
      assert (!(beat_valid && info_empty));
      assert (credits_used <= 5'(RSP_DEPTH));
      assert (!(issue && info_full));
      assert (data_count <= info_count);
      assert (reads_open <= credits_used);
      assert (request_count != 2'd3);
      assert (!(mrd_rsp_valid && !mrd_rsp_ready));
    end
  end

endmodule
