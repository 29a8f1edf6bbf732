// Packet assembly in a two-packet staging buffer and the push into the inject FIFOs.
module ni_send_packet
  import ni_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic [5:0]   node_id,
  input  logic [2:0]   core_id,

  // beats from the reader
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [11:0]  beat_info,
  output logic         beat_pop,
  input  logic         beat_rejected,

  // header fields of the packet at the push side
  output logic [1:0]   header_slot,
  input  logic [5:0]   header_dst_node,
  input  logic [2:0]   header_dst_core,
  input  logic [7:0]   header_channel,
  input  logic [15:0]  header_seq,
  input  logic [13:0]  header_len_m1,
  input  logic         header_granted,
  input  logic         header_eager,
  input  logic         header_rejected,
  output logic         header_staged,
  output logic         eager_sent,
  output logic [3:0]   staged_slots,
  output logic         message_sent,
  output logic [1:0]   message_sent_slot,

  // request from the admission window
  input  logic         req_valid,
  input  logic         req_vc,
  input  logic [5:0]   req_dst_node,
  input  logic [2:0]   req_dst_core,
  input  logic [7:0]   req_channel,
  input  logic [15:0]  req_seq,
  input  logic [13:0]  req_len_m1,
  output logic         req_sent,

  // replies from the receive engine
  input  logic         reply_valid,
  input  logic         reply_vc,
  input  logic [143:0] reply_flit,
  output logic         reply_ready,

  // inject FIFOs
  input  logic [1:0]   inject_full,
  output logic         push,
  output logic         push_vc,
  output logic         push_tail,
  output logic [143:0] push_flit,
  output logic         packet_sent_pulse
);

  // STAGING BUFFER
  logic [127:0] stage_beat [2][4];
  logic [1:0]   stage_complete;
  logic [1:0]   stage_slot      [2];
  logic         stage_vc        [2];
  logic [7:0]   stage_pkt_index [2];
  logic [6:0]   stage_pkt_bytes [2];
  logic         stage_last      [2];
  logic [1:0]   stage_last_beat [2];
  logic         fill_ptr;
  logic [7:0]   packet_counter;

  // beat information fields
  logic [1:0]   info_slot;
  logic         info_vc;
  logic         info_first;
  logic [1:0]   info_beat;
  logic         info_last_in_packet;
  logic         info_last_in_message;
  logic [3:0]   info_bytes_m1;
  logic [15:0]  byte_keep;
  logic [127:0] beat_masked;
  logic [6:0]   last_pkt_bytes;
  logic         beat_write;
  logic [7:0]   packet_index;

  // push side
  logic [2:0]   phase;
  logic         push_ptr;
  logic         mid_packet;
  logic         data_vc;
  logic         data_ready;
  logic         drop_packet;
  logic         req_ready;
  logic         push_reply;
  logic         push_request;
  logic         push_header;
  logic         push_payload;
  logic [1:0]   payload_index;
  logic [127:0] payload_body;
  logic [127:0] header_body;
  logic [127:0] request_body;

  // BEAT INTO STAGING
  assign {info_slot,
          info_vc,
          info_first,
          info_beat,
          info_last_in_packet,
          info_last_in_message,
          info_bytes_m1} = beat_info;

  // Beats of a rejected message are dropped here
  assign beat_pop   = beat_valid & (beat_rejected | ~stage_complete[fill_ptr]);
  assign beat_write = beat_pop & ~beat_rejected;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      byte_keep[b] = (4'(b) <= info_bytes_m1);
    end
    for (int b = 0; b < 16; b++) begin
      beat_masked[8*b +: 8] = beat_data[8*b +: 8] & {8{byte_keep[b]}};
    end
  end

  assign last_pkt_bytes = {1'b0, info_beat, info_bytes_m1} + 7'd1;
  assign packet_index   = info_first ? 8'd0 : packet_counter;

  // Every beat and each packet's header fields have their own clock gate
  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic         meta_clk;
    logic [1:0]   slot;
    logic         vc;
    logic [7:0]   pkt_index;
    logic [6:0]   pkt_bytes;
    logic         last;
    logic [1:0]   last_beat;

    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic         beat_clk;
      logic [127:0] beat;

      ni_clock_gate u_beat_gate (
        .clk        (clk),
        .enable     ((beat_write & (fill_ptr == 1'(s)) & (info_beat == 2'(k))) | rst),
        .test_enable(test_enable),
        .gclk       (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= beat_masked;
      end

      assign stage_beat[s][k] = beat;
    end

    ni_clock_gate u_meta_gate (
      .clk        (clk),
      .enable     ((beat_write & (fill_ptr == 1'(s)) & info_last_in_packet) | rst),
      .test_enable(test_enable),
      .gclk       (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      slot      <= info_slot;
      vc        <= info_vc;
      pkt_index <= packet_index;
      pkt_bytes <= info_last_in_message ? last_pkt_bytes : 7'd64;
      last      <= info_last_in_message;
      last_beat <= info_beat;
    end

    assign stage_slot[s]      = slot;
    assign stage_vc[s]        = vc;
    assign stage_pkt_index[s] = pkt_index;
    assign stage_pkt_bytes[s] = pkt_bytes;
    assign stage_last[s]      = last;
    assign stage_last_beat[s] = last_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ptr       <= 1'b0;
      packet_counter <= 8'd0;
    end else if (beat_write && info_last_in_packet) begin
      fill_ptr       <= ~fill_ptr;
      packet_counter <= info_last_in_message ? 8'd0 : packet_index + 8'd1;
    end else if (beat_write && info_first) begin
      packet_counter <= 8'd0;
    end
  end

  // PUSH SELECTION
  // Replies go first, then requests, then data, always between packets. A source whose
  // VC FIFO is full does not hold up one for the other VC. An eager packet goes without
  // a grant.
  assign mid_packet = (phase != 3'd0);
  assign data_vc    = stage_vc[push_ptr];
  assign data_ready  = stage_complete[push_ptr] & (header_granted | header_eager) & ~inject_full[data_vc];
  assign header_staged = ~mid_packet & stage_complete[push_ptr];
  assign drop_packet   = header_staged & header_rejected;
  assign req_ready  = req_valid & ~inject_full[req_vc];

  assign reply_ready  = ~mid_packet & ~inject_full[reply_vc];
  assign push_reply   = reply_valid & reply_ready;
  assign push_request = ~mid_packet & ~push_reply & req_ready;
  assign push_header  = ~mid_packet & ~push_reply & ~req_ready & data_ready;
  assign push_payload = mid_packet & ~inject_full[data_vc];
  assign req_sent     = push_request;
  assign eager_sent   = push_header & header_eager;

  // PACKET FLITS
  assign header_slot   = stage_slot[push_ptr];
  assign payload_index = 2'(phase - 3'd1);

  assign header_body = {header_eager ? KIND_EAGER : KIND_DATA,
                        header_dst_node,
                        header_dst_core,
                        node_id,
                        core_id,
                        header_channel,
                        header_seq,
                        stage_pkt_index[push_ptr],
                        header_len_m1,
                        stage_pkt_bytes[push_ptr],
                        3'd0,
                        18'd0,
                        32'd0};

  assign request_body = {KIND_REQ,
                         req_dst_node,
                         req_dst_core,
                         node_id,
                         core_id,
                         req_channel,
                         req_seq,
                         8'd0,
                         req_len_m1,
                         7'd0,
                         3'd0,
                         18'd0,
                         32'd0};

  // Beats past the last one read of a short packet are sent as zero
  assign payload_body = (payload_index <= stage_last_beat[push_ptr]) ? stage_beat[push_ptr][payload_index] : 128'd0;

  always_comb begin
    push_flit = '0;
    push_vc   = data_vc;
    push_tail = 1'b0;
    if (push_reply) begin
      push_flit = reply_flit;
      push_vc   = reply_vc;
      push_tail = reply_flit[FLIT_TAIL];
    end else if (push_request) begin
      push_flit = {1'b1, 1'b1, 14'd0, request_body};
      push_vc   = req_vc;
      push_tail = 1'b1;
    end else if (push_header) begin
      push_flit = {1'b1, 1'b0, 14'd0, header_body};
    end else if (push_payload) begin
      push_flit = {1'b0, phase == 3'd4, 14'd0, payload_body};
      push_tail = (phase == 3'd4);
    end
  end

  assign push = push_reply | push_request | push_header | push_payload;

  // PUSH STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= 3'd0;
      push_ptr       <= 1'b0;
      stage_complete <= 2'b00;
    end else begin
      if (push_header) begin
        phase <= 3'd1;
      end else if (push_payload) begin
        phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      end
      if ((push_payload && (phase == 3'd4)) || drop_packet) begin
        push_ptr <= ~push_ptr;
      end
      for (int s = 0; s < 2; s++) begin
        if (beat_write && info_last_in_packet && (fill_ptr == 1'(s))) begin
          stage_complete[s] <= 1'b1;
        end else if (((push_payload && (phase == 3'd4)) || drop_packet) && (push_ptr == 1'(s))) begin
          stage_complete[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      staged_slots[w] = (stage_complete[0] & (stage_slot[0] == 2'(w))) | (stage_complete[1] & (stage_slot[1] == 2'(w)));
    end
  end

  assign message_sent      = push_payload & (phase == 3'd4) & stage_last[push_ptr];
  assign message_sent_slot = stage_slot[push_ptr];
  assign packet_sent_pulse = push_payload & (phase == 3'd4);

endmodule
