// Message reader: core memory read requests and the response buffer.
module ni_send_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // admission window
  output logic [1:0]   read_slot,
  input  logic         read_start,
  input  logic         read_skip,
  input  logic         read_abort,
  input  logic [23:0]  read_addr,
  input  logic [13:0]  read_len_m1,
  input  logic         read_vc,
  output logic         read_done,
  output logic         read_issue,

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
  logic [1:0]   message_slot;
  logic         message_vc;
  logic [4:0]   credits_used;
  logic         is_last;
  logic         issue;
  logic         start;
  logic         skip;
  logic         abort;
  logic [11:0]  issue_info;

  logic         accept;
  logic         response;
  logic [4:0]   reads_open;
  logic         response_valid_q;
  logic [127:0] response_data_q;

  logic         data_empty;
  logic         data_full;
  logic [4:0]   data_count;
  logic         info_empty;
  logic         info_full;
  logic [4:0]   info_count;

  // MESSAGE START
  assign start = ~active & read_start;
  assign skip  = ~active & read_skip;
  assign abort = active & read_abort;

  // READ ISSUE
  // The response buffer is reserved when a request is issued and freed when the beat
  // leaves it, so every response that arrives has room.
  assign is_last = (beat_index == last_beat);
  assign issue   = active & ~read_abort & (credits_used != 5'(RSP_DEPTH)) & (~mrd_req_valid | mrd_req_ready);

  // slot, vc, first in message, beat in packet, last in packet, last in message,
  // bytes in beat minus one
  assign issue_info = {message_slot,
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
      mrd_req_valid <= 1'b0;
      credits_used  <= 5'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if ((issue && is_last) || abort) begin
        active <= 1'b0;
      end
      if (skip || (issue && is_last) || abort) begin
        message_slot <= message_slot + 2'd1;
      end
      if (issue) begin
        mrd_req_valid <= 1'b1;
      end else if (mrd_req_ready) begin
        mrd_req_valid <= 1'b0;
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

  always_ff @(posedge clk) begin
    if (issue) begin
      mrd_req_addr <= {next_addr, 4'h0};
    end
  end

  assign read_slot = message_slot;
  assign read_done  = skip | (issue & is_last) | abort;
  assign read_issue = issue;

  // RESPONSES
  // Ready is held high while any read is open, and may stay high one cycle longer.
  assign accept   = mrd_req_valid & mrd_req_ready;
  assign response = mrd_rsp_valid & mrd_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_open       <= 5'd0;
      mrd_rsp_ready    <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      if (accept && !response) begin
        reads_open <= reads_open + 5'd1;
      end else if (response && !accept) begin
        reads_open <= reads_open - 5'd1;
      end
      mrd_rsp_ready    <= accept | ((reads_open != 5'd0) & ~((reads_open == 5'd1) & response));
      response_valid_q <= response;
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
    end
  end

endmodule
