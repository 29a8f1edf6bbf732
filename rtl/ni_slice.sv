// One core's slice of the network interface.
module ni_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         seq_clear,
  input  logic [5:0]   node_id,
  input  logic [2:0]   core_id,

  // spine inject
  output logic [1:0]   inj_push,
  output logic [1:0]   inj_push_tail,
  input  logic         inj_pop,
  input  logic         inj_pop_vc,
  output logic [143:0] inj_flit,

  // spine eject
  input  logic         ej_valid,
  input  logic         ej_vc,
  input  logic [143:0] ej_flit,
  output logic [1:0]   ej_credit,

  // spine registers
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,

  // core memory read
  output logic         mrd_req_valid,
  input  logic         mrd_req_ready,
  output logic [27:4]  mrd_req_addr,
  input  logic         mrd_rsp_valid,
  output logic         mrd_rsp_ready,
  input  logic [127:0] mrd_rsp_data,

  // core memory write
  output logic         mwr_valid,
  input  logic         mwr_ready,
  output logic [27:4]  mwr_addr,
  output logic [127:0] mwr_data,
  output logic [15:0]  mwr_strb,

  // descriptors
  input  logic         dsc_post_valid,
  output logic         dsc_post_ready,
  input  logic [63:0]  dsc_post_data,
  output logic         dsc_cpl_valid,
  input  logic         dsc_cpl_ready,
  output logic [63:0]  dsc_cpl_data,

  output logic         irq
);

  logic         rst;
  logic         test_enable;
  logic [5:0]   node_id_q;
  logic [2:0]   core_id_q;
  logic         seq_clear_q;
  logic         ej_valid_q;
  logic         ej_vc_q;
  logic [143:0] ej_flit_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]  read_addr;       // byte addresses of the engines, bits 3:0 always zero
  logic [27:0]  write_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [6:0]   irq_count;
  logic [15:0]  irq_timer;
  logic [11:0]  msg_timeout;
  logic [11:0]  req_timeout;
  logic [11:0]  retry_delay;

  logic         reply_valid;
  logic         reply_vc;
  logic [143:0] reply_flit;
  logic         reply_ready;
  logic         answer_valid;
  logic [3:0]   answer_kind;
  logic [15:0]  answer_seq;
  logic [2:0]   answer_status;
  logic         notify_valid;
  logic [63:0]  notify_data;

  logic         send_cpl_valid;
  logic [63:0]  send_cpl_data;
  logic         send_cpl_ready;

  logic         chan_cmd_valid;
  logic [1:0]   chan_cmd_op;
  logic [7:0]   chan_cmd_index;
  logic [27:0]  chan_cmd_base;
  logic [17:0]  chan_cmd_size;
  logic [17:0]  chan_cmd_wp;
  logic         chan_cmd_done;
  logic [27:0]  chan_rd_base;
  logic [17:0]  chan_rd_size;
  logic [17:0]  chan_rd_wp;
  logic         chan_rd_enable;

  logic         overflow_pulse;
  logic         discard_pulse;
  logic         packet_received_pulse;
  logic         eager_drop_pulse;
  logic         eager_refuse_pulse;
  logic         packet_sent_pulse;

  // RESET AND TEST
  // The sequence clear is registered at the pin like the reset, so both reach the engines together
  always_ff @(posedge clk) begin
    rst         <= ~rst_n;
    seq_clear_q <= seq_clear;
  end

  assign test_enable = test_mode | scan_en;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  // CORE ADDRESSES
  // Beats are 16-byte aligned, so only bits 27:4 leave the slice and the top ties bits 3:0 low
  assign mrd_req_addr = read_addr[27:4];
  assign mwr_addr     = write_addr[27:4];

  // STATIC STRAPS
  always_ff @(posedge clk) begin
    node_id_q <= node_id;
    core_id_q <= core_id;
  end

  // EJECT PORT REGISTER
  // The eject bus comes down the spine from the top's steering register, so it is registered at
  // the pin before the receive engine decodes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ej_valid_q <= 1'b0;
    end else begin
      ej_valid_q <= ej_valid;
    end
  end

  always_ff @(posedge clk) begin
    ej_vc_q   <= ej_vc;
    ej_flit_q <= ej_flit;
  end

  // SEND ENGINE
  ni_send_engine u_send (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .seq_clear        (seq_clear_q),
    .node_id          (node_id_q),
    .core_id          (core_id_q),
    .req_timeout      (req_timeout),
    .retry_delay      (retry_delay),
    .dsc_post_valid   (dsc_post_valid),
    .dsc_post_ready   (dsc_post_ready),
    .dsc_post_data    (dsc_post_data),
    .mrd_req_valid    (mrd_req_valid),
    .mrd_req_ready    (mrd_req_ready),
    .mrd_req_addr     (read_addr),
    .mrd_rsp_valid    (mrd_rsp_valid),
    .mrd_rsp_ready    (mrd_rsp_ready),
    .mrd_rsp_data     (mrd_rsp_data),
    .reply_valid      (reply_valid),
    .reply_vc         (reply_vc),
    .reply_flit       (reply_flit),
    .reply_ready      (reply_ready),
    .answer_valid     (answer_valid),
    .answer_kind      (answer_kind),
    .answer_seq       (answer_seq),
    .answer_status    (answer_status),
    .inj_push         (inj_push),
    .inj_push_tail    (inj_push_tail),
    .inj_pop          (inj_pop),
    .inj_pop_vc       (inj_pop_vc),
    .inj_flit         (inj_flit),
    .send_cpl_valid   (send_cpl_valid),
    .send_cpl_data    (send_cpl_data),
    .send_cpl_ready   (send_cpl_ready),
    .packet_sent_pulse(packet_sent_pulse)
  );

  // RECEIVE ENGINE
  ni_rx_engine u_rx (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .node_id              (node_id_q),
    .core_id              (core_id_q),
    .ej_valid             (ej_valid_q),
    .ej_vc                (ej_vc_q),
    .ej_flit              (ej_flit_q),
    .ej_credit            (ej_credit),
    .mwr_valid            (mwr_valid),
    .mwr_addr             (write_addr),
    .mwr_data             (mwr_data),
    .mwr_strb             (mwr_strb),
    .mwr_ready            (mwr_ready),
    .reply_valid          (reply_valid),
    .reply_vc             (reply_vc),
    .reply_flit           (reply_flit),
    .reply_ready          (reply_ready),
    .answer_valid         (answer_valid),
    .answer_kind          (answer_kind),
    .answer_seq           (answer_seq),
    .answer_status        (answer_status),
    .notify_valid         (notify_valid),
    .notify_data          (notify_data),
    .chan_cmd_valid       (chan_cmd_valid),
    .chan_cmd_op          (chan_cmd_op),
    .chan_cmd_index       (chan_cmd_index),
    .chan_cmd_base        (chan_cmd_base),
    .chan_cmd_size        (chan_cmd_size),
    .chan_cmd_wp          (chan_cmd_wp),
    .chan_cmd_done        (chan_cmd_done),
    .chan_rd_base         (chan_rd_base),
    .chan_rd_size         (chan_rd_size),
    .chan_rd_wp           (chan_rd_wp),
    .chan_rd_enable       (chan_rd_enable),
    .msg_timeout          (msg_timeout),
    .discard_pulse        (discard_pulse),
    .packet_received_pulse(packet_received_pulse),
    .eager_drop_pulse     (eager_drop_pulse),
    .eager_refuse_pulse   (eager_refuse_pulse)
  );

  // COMPLETION LOGIC
  ni_completion u_completion (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .irq_count     (irq_count),
    .irq_timer     (irq_timer),
    .notify_valid  (notify_valid),
    .notify_data   (notify_data),
    .send_cpl_valid(send_cpl_valid),
    .send_cpl_data (send_cpl_data),
    .send_cpl_ready(send_cpl_ready),
    .dsc_cpl_valid (dsc_cpl_valid),
    .dsc_cpl_ready (dsc_cpl_ready),
    .dsc_cpl_data  (dsc_cpl_data),
    .irq           (irq),
    .overflow_pulse(overflow_pulse)
  );

  // REGISTERS
  ni_slice_regs u_regs (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .reg_req_valid        (reg_req_valid),
    .reg_req_write        (reg_req_write),
    .reg_req_addr         (reg_req_addr),
    .reg_req_wdata        (reg_req_wdata),
    .reg_rsp_valid        (reg_rsp_valid),
    .reg_rsp_rdata        (reg_rsp_rdata),
    .irq_count            (irq_count),
    .irq_timer            (irq_timer),
    .msg_timeout          (msg_timeout),
    .req_timeout          (req_timeout),
    .retry_delay          (retry_delay),
    .overflow_pulse       (overflow_pulse),
    .discard_pulse        (discard_pulse),
    .packet_received_pulse(packet_received_pulse),
    .packet_sent_pulse    (packet_sent_pulse),
    .eager_drop_pulse     (eager_drop_pulse),
    .eager_refuse_pulse   (eager_refuse_pulse),
    .chan_cmd_valid       (chan_cmd_valid),
    .chan_cmd_op          (chan_cmd_op),
    .chan_cmd_index       (chan_cmd_index),
    .chan_cmd_base        (chan_cmd_base),
    .chan_cmd_size        (chan_cmd_size),
    .chan_cmd_wp          (chan_cmd_wp),
    .chan_cmd_done        (chan_cmd_done),
    .chan_rd_base         (chan_rd_base),
    .chan_rd_size         (chan_rd_size),
    .chan_rd_wp           (chan_rd_wp),
    .chan_rd_enable       (chan_rd_enable)
  );

endmodule
