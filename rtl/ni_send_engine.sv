// Send engine: descriptor queue, admission, memory reads, packet assembly and injection.
module ni_send_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         seq_clear,
  input  logic [5:0]   node_id,
  input  logic [2:0]   core_id,
  input  logic [11:0]  req_timeout,
  input  logic [11:0]  retry_delay,

  // descriptor post port
  input  logic         dsc_post_valid,
  output logic         dsc_post_ready,
  input  logic [63:0]  dsc_post_data,

  // core memory read port
  output logic         mrd_req_valid,
  input  logic         mrd_req_ready,
  output logic [27:0]  mrd_req_addr,
  input  logic         mrd_rsp_valid,
  output logic         mrd_rsp_ready,
  input  logic [127:0] mrd_rsp_data,

  // receive engine
  input  logic         reply_valid,
  input  logic         reply_vc,
  input  logic [143:0] reply_flit,
  output logic         reply_ready,
  input  logic         answer_valid,
  input  logic [3:0]   answer_kind,
  input  logic [15:0]  answer_seq,
  input  logic [2:0]   answer_status,

  // spine inject port
  output logic [1:0]   inj_push,
  output logic [1:0]   inj_push_tail,
  input  logic         inj_pop,
  input  logic         inj_pop_vc,
  output logic [143:0] inj_flit,

  // completion logic
  output logic         send_cpl_valid,
  output logic [63:0]  send_cpl_data,
  input  logic         send_cpl_ready,
  output logic         packet_sent_pulse
);

  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         desc_take;

  logic         req_valid;
  logic         req_vc;
  logic [5:0]   req_dst_node;
  logic [2:0]   req_dst_core;
  logic [7:0]   req_channel;
  logic [15:0]  req_seq;
  logic [13:0]  req_len_m1;
  logic         req_sent;

  logic [1:0]   read_slot;
  logic [1:0]   order_slot;
  logic         read_start;
  logic         order_skip;
  logic         read_abort;
  logic         read_issue;
  logic [23:0]  read_addr;
  logic [13:0]  read_len_m1;
  logic         read_vc;
  logic         read_done;
  logic         order_pass;
  logic         reread_valid;
  logic [1:0]   reread_slot;
  logic         reread_start;

  logic [1:0]   header_slot;
  logic [5:0]   header_dst_node;
  logic [2:0]   header_dst_core;
  logic [7:0]   header_channel;
  logic [15:0]  header_seq;
  logic [13:0]  header_len_m1;
  logic         header_granted;
  logic         header_eager;
  logic         header_rejected;
  logic         header_staged;
  logic         eager_sent;
  logic [3:0]   staged_slots;
  logic         message_sent;
  logic [1:0]   message_sent_slot;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [11:0]  beat_info;
  logic         beat_pop;
  logic         beat_rejected;

  logic [1:0]   inject_full;
  logic         push;
  logic         push_vc;
  logic         push_tail;
  logic [143:0] push_flit;

  ni_send_queue u_queue (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .dsc_post_valid(dsc_post_valid),
    .dsc_post_ready(dsc_post_ready),
    .dsc_post_data (dsc_post_data),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_take     (desc_take)
  );

  ni_send_admit u_admit (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .seq_clear        (seq_clear),
    .req_timeout      (req_timeout),
    .retry_delay      (retry_delay),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_take        (desc_take),
    .answer_valid     (answer_valid),
    .answer_kind      (answer_kind),
    .answer_seq       (answer_seq),
    .answer_status    (answer_status),
    .req_valid        (req_valid),
    .req_vc           (req_vc),
    .req_dst_node     (req_dst_node),
    .req_dst_core     (req_dst_core),
    .req_channel      (req_channel),
    .req_seq          (req_seq),
    .req_len_m1       (req_len_m1),
    .req_sent         (req_sent),
    .read_slot        (read_slot),
    .order_slot       (order_slot),
    .read_start       (read_start),
    .order_skip       (order_skip),
    .read_abort       (read_abort),
    .read_addr        (read_addr),
    .read_len_m1      (read_len_m1),
    .read_vc          (read_vc),
    .read_done        (read_done),
    .order_pass       (order_pass),
    .read_issue       (read_issue),
    .reread_valid     (reread_valid),
    .reread_slot      (reread_slot),
    .reread_start     (reread_start),
    .beat_slot        (beat_info[11:10]),
    .beat_consumed    (beat_pop),
    .beat_rejected    (beat_rejected),
    .header_slot      (header_slot),
    .header_dst_node  (header_dst_node),
    .header_dst_core  (header_dst_core),
    .header_channel   (header_channel),
    .header_seq       (header_seq),
    .header_len_m1    (header_len_m1),
    .header_granted   (header_granted),
    .header_eager     (header_eager),
    .header_rejected  (header_rejected),
    .header_staged    (header_staged),
    .eager_sent       (eager_sent),
    .staged_slots     (staged_slots),
    .message_sent     (message_sent),
    .message_sent_slot(message_sent_slot),
    .send_cpl_valid   (send_cpl_valid),
    .send_cpl_data    (send_cpl_data),
    .send_cpl_ready   (send_cpl_ready)
  );

  ni_send_reader u_reader (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .read_slot    (read_slot),
    .order_slot   (order_slot),
    .read_start   (read_start),
    .order_skip   (order_skip),
    .read_abort   (read_abort),
    .read_addr    (read_addr),
    .read_len_m1  (read_len_m1),
    .read_vc      (read_vc),
    .read_done    (read_done),
    .order_pass   (order_pass),
    .read_issue   (read_issue),
    .reread_valid (reread_valid),
    .reread_slot  (reread_slot),
    .reread_start (reread_start),
    .mrd_req_valid(mrd_req_valid),
    .mrd_req_ready(mrd_req_ready),
    .mrd_req_addr (mrd_req_addr),
    .mrd_rsp_valid(mrd_rsp_valid),
    .mrd_rsp_ready(mrd_rsp_ready),
    .mrd_rsp_data (mrd_rsp_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_info    (beat_info),
    .beat_pop     (beat_pop)
  );

  ni_send_packet u_packet (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .node_id          (node_id),
    .core_id          (core_id),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_info        (beat_info),
    .beat_pop         (beat_pop),
    .beat_rejected    (beat_rejected),
    .header_slot      (header_slot),
    .header_dst_node  (header_dst_node),
    .header_dst_core  (header_dst_core),
    .header_channel   (header_channel),
    .header_seq       (header_seq),
    .header_len_m1    (header_len_m1),
    .header_granted   (header_granted),
    .header_eager     (header_eager),
    .header_rejected  (header_rejected),
    .header_staged    (header_staged),
    .eager_sent       (eager_sent),
    .staged_slots     (staged_slots),
    .message_sent     (message_sent),
    .message_sent_slot(message_sent_slot),
    .req_valid        (req_valid),
    .req_vc           (req_vc),
    .req_dst_node     (req_dst_node),
    .req_dst_core     (req_dst_core),
    .req_channel      (req_channel),
    .req_seq          (req_seq),
    .req_len_m1       (req_len_m1),
    .req_sent         (req_sent),
    .reply_valid      (reply_valid),
    .reply_vc         (reply_vc),
    .reply_flit       (reply_flit),
    .reply_ready      (reply_ready),
    .inject_full      (inject_full),
    .push             (push),
    .push_vc          (push_vc),
    .push_tail        (push_tail),
    .push_flit        (push_flit),
    .packet_sent_pulse(packet_sent_pulse)
  );

  ni_inject_port u_inject (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .push         (push),
    .push_vc      (push_vc),
    .push_tail    (push_tail),
    .push_flit    (push_flit),
    .inject_full  (inject_full),
    .inj_push     (inj_push),
    .inj_push_tail(inj_push_tail),
    .inj_pop      (inj_pop),
    .inj_pop_vc   (inj_pop_vc),
    .inj_flit     (inj_flit)
  );

endmodule
