`timescale 1ns/1ps
module ni_slice_tb;
  import ni_tb_pkg::*;

  localparam int DEPTH         = ni_pkg::FLIT_DEPTH;
  localparam int NODE          = 37;
  localparam int CORE          = 5;
  localparam int RETRY_DELAY   = 16;   // reset value
  localparam int NOTIFY_MARGIN = 16;   // close to completion port, which has no stated latency
  localparam int TRIAL_CYCLES  = 5 * 64 + 1;   // each trial meets the 64-cycle timeout tick one cycle later
  localparam int TRIALS        = 66;
  localparam int DATA_DELAY    = 97;   // request to data packet in the timeout sweep
  localparam int REQ_TIMEOUT   = 150;  // above the bench's longest answer round trip
  localparam int RESEND_MARGIN = 64;   // a retry after REQ_TIMEOUT waits at most this for the FIFO
  localparam int SEQ_SPACING   = 5;

  // CLOCK
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         rst_n;
  logic         seq_clear;
  logic [1:0]   scan_out;
  logic [1:0]   inj_push;
  logic [1:0]   inj_push_tail;
  logic         inj_pop;
  logic         inj_pop_vc;
  logic [143:0] inj_flit;
  logic         ej_valid;
  logic         ej_vc;
  logic [143:0] ej_flit;
  logic [1:0]   ej_credit;
  logic         reg_req_valid;
  logic         reg_req_write;
  logic [7:0]   reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         reg_rsp_valid;
  logic [31:0]  reg_rsp_rdata;
  logic         mrd_req_valid;
  logic         mrd_req_ready;
  logic [27:0]  mrd_req_addr;   // see port_address
  logic         mrd_rsp_valid;
  logic         mrd_rsp_ready;
  logic [127:0] mrd_rsp_data;
  logic         mwr_valid;
  logic         mwr_ready;
  logic [27:0]  mwr_addr;       // see port_address
  logic [127:0] mwr_data;
  logic [15:0]  mwr_strb;
  logic         dsc_post_valid;
  logic         dsc_post_ready;
  logic [63:0]  dsc_post_data;
  logic         dsc_cpl_valid;
  logic         dsc_cpl_ready;
  logic [63:0]  dsc_cpl_data;
  logic         irq;

  ni_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .seq_clear     (seq_clear),
    .node_id       (6'(NODE)),
    .core_id       (3'(CORE)),
    .inj_push      (inj_push),
    .inj_push_tail (inj_push_tail),
    .inj_pop       (inj_pop),
    .inj_pop_vc    (inj_pop_vc),
    .inj_flit      (inj_flit),
    .ej_valid      (ej_valid),
    .ej_vc         (ej_vc),
    .ej_flit       (ej_flit),
    .ej_credit     (ej_credit),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata),
    .mrd_req_valid (mrd_req_valid),
    .mrd_req_ready (mrd_req_ready),
    .mrd_req_addr  (mrd_req_addr),
    .mrd_rsp_valid (mrd_rsp_valid),
    .mrd_rsp_ready (mrd_rsp_ready),
    .mrd_rsp_data  (mrd_rsp_data),
    .mwr_valid     (mwr_valid),
    .mwr_ready     (mwr_ready),
    .mwr_addr      (mwr_addr),
    .mwr_data      (mwr_data),
    .mwr_strb      (mwr_strb),
    .dsc_post_valid(dsc_post_valid),
    .dsc_post_ready(dsc_post_ready),
    .dsc_post_data (dsc_post_data),
    .dsc_cpl_valid (dsc_cpl_valid),
    .dsc_cpl_ready (dsc_cpl_ready),
    .dsc_cpl_data  (dsc_cpl_data),
    .irq           (irq)
  );

  // The address ports carry byte address bits 27:0, or bits 27:4 alone once the always-zero bits
  // are dropped, and the bench nets take either. Every address in this bench has a bit of 27:24
  // set, which tells the two forms apart.
  function automatic longint port_address(logic [27:0] value);
    if (value[27:24] != 4'd0) begin
      if (value[3:0] != 4'd0) tb_error($sformatf("address %07h is not 16-byte aligned", value));
      return longint'(value);
    end
    return longint'(value) << 4;
  endfunction

  // BENCH STATE
  string  test_name;
  ni_rng  rng;
  longint now = 0;
  bit     stall_ports = 1'b0;   // random ready and pop gaps on the core and spine ports
  int     answer_delay_max = 24;
  int     read_latency_max = 12;
  longint read_cycle [longint];  // last read handshake of each beat address

  typedef struct {
    bit     tail;
    longint push_cycle;
  } mirror_entry_t;

  typedef struct {
    mirror_entry_t entry;
    bit            vc;
    longint        due;
  } popped_t;

  typedef struct {
    bit [143:0] flit;
    bit         vc;
    longint     not_before;
    int         message;        // receive message of a data head, else -1
  } eject_t;

  typedef struct {
    longint addr;
    longint due;
  } read_t;

  mirror_entry_t mirror [2][$];
  popped_t       popped [$];
  eject_t        eject_queue [$];
  read_t         read_queue [$];
  bit [63:0]     post_queue [$];
  int            credits [2] = '{0, 0};
  int            popped_tails [2] = '{0, 0};
  bit            last_pop_vc = 1'b0;
  int            reads_open = 0;
  bit            held_read = 1'b0;
  logic [27:0]   held_read_addr = '0;

  // RECEIVE MESSAGES
  // A message sent to the slice by an emulated remote sender.
  class rx_message;
    int     id;
    int     src_node;
    int     src_core;
    int     seq;
    int     channel;
    int     vc;
    int     len;
    int     timeout;
    longint base;
    longint offset;
    int     expect_kind = KIND_GRANT;   // -1 when no answer may come
    int     expect_status = -1;         // notification status, -1 for ok or timeout
    longint request_cycle = -1;
    longint grant_cycle = -1;
    longint notify_cycle = -1;
    int     status = -1;
    int     written = 0;
    bit     sweep = 1'b0;

    function byte unsigned data_byte(int index);
      return remote_byte(src_node, src_core, seq, index);
    endfunction
  endclass

  rx_message rx_messages [$];
  int        rx_by_key [longint];
  int        rx_by_place [longint];
  int        owner [longint];        // byte address to receive message
  longint    channel_base [int];
  longint    channel_wp [int];

  // A rejected message and the next one granted on its channel share an offset
  function automatic longint place_key(int channel, longint offset, int len);
    return (longint'(channel) << 32) | (longint'(len - 1) << 18) | offset;
  endfunction

  // SEND MESSAGES
  // A message posted by the bench's core, answered by an emulated remote receiver.
  class tx_message;
    int     id;
    longint addr;
    int     len;
    int     tag;
    int     vc;
    int     channel;
    int     dst_node;
    int     dst_core;
    bit     bad = 1'b0;
    int     answer;                  // KIND_GRANT or KIND_REJECT; a refuse comes first when refuse_first
    int     reject_status = STATUS_OVER_LIMIT;
    bit     refuse_first = 1'b0;
    bit     drop_first = 1'b0;       // first eager packet or request gets no answer
    int     attempts = 0;            // eager packets and requests seen
    bit     waiting = 1'b0;          // last attempt not answered yet
    longint attempt_push = -1;
    int     eager_heads = 0;
    bit     eager_granted = 1'b0;
    longint first_push = -1;
    bit     asked_after_refuse = 1'b0;
    int     seq = -1;
    int     requests = 0;
    longint refuse_cycle = -1;
    longint grant_cycle = -1;
    bit     rejected = 1'b0;
    int     next_packet = 0;
    longint last_tail_push = -1;
    longint completion_cycle = -1;
  endclass

  tx_message tx_messages [$];
  int        tx_by_seq [int];
  int        completion_order [$];   // descriptor order of the posted messages
  int        next_seq = 0;
  int        requests_open = 0;

  // Assembly of the popped flits of each VC
  bit         assembling [2] = '{1'b0, 1'b0};
  int         assembly_message [2];
  int         assembly_beat [2];
  ni_header_t assembly_header [2];

  int sweep_ok = 0;
  int sweep_timeout = 0;

  // CHECKS ON ONE POPPED FLIT
  task automatic take_inject_flit(popped_t p, bit [143:0] flit);
    ni_header_t h;
    bit         vc;

    vc = p.vc;
    if (flit[142]) popped_tails[vc]++;
    if (flit[142] != p.entry.tail)
      tb_error($sformatf("VC %0d flit tail %0b, but inj_push_tail said %0b", vc, flit[142], p.entry.tail));
    if (flit[141] || flit[140:128] != '0)
      tb_error($sformatf("VC %0d flit with err or reserved bits set: %036h", vc, flit));

    if (assembling[vc]) begin
      tx_message m;
      int        beat;
      m    = tx_messages[assembly_message[vc]];
      beat = assembly_beat[vc];
      if (flit[143]) tb_error($sformatf("VC %0d head flit inside a data packet", vc));
      for (int i = 0; i < 16; i++) begin
        int         index;
        byte unsigned expected;
        index    = 64 * assembly_header[vc].pkt_index + 16 * beat + i;
        expected = (16 * beat + i < assembly_header[vc].pkt_bytes) ? core_memory_byte(CORE, m.addr + index) : 8'd0;
        if (flit[8*i +: 8] != expected) begin
          tb_error($sformatf("tag %0d packet %0d beat %0d byte %0d is %02h, memory holds %02h", m.tag,
                             assembly_header[vc].pkt_index, beat, i, flit[8*i +: 8], expected));
          break;
        end
      end
      if (flit[142] != (beat == 3)) tb_error($sformatf("tag %0d payload flit %0d tail %0b", m.tag, beat, flit[142]));
      assembly_beat[vc]++;
      if (beat == 3) begin
        assembling[vc] = 0;
        if (assembly_header[vc].kind == KIND_EAGER) begin
          m.last_tail_push = p.entry.push_cycle;
        end else begin
          m.next_packet++;
          if (m.next_packet == (m.len + 63) / 64) m.last_tail_push = p.entry.push_cycle;
        end
      end
      return;
    end

    if (!flit[143]) begin
      tb_error($sformatf("VC %0d flit without head outside a packet: %036h", vc, flit));
      return;
    end
    h = unpack_header(flit[127:0]);
    if (h.src_node != NODE || h.src_core != CORE || h.reserved != 0 || h.crc != 0)
      tb_error($sformatf("header from the slice: %s", header_text(h)));

    case (h.kind)
      KIND_REQUEST: begin
        tx_message m;
        if (!flit[142]) tb_error("request without tail");
        if (!tx_by_seq.exists(h.seq)) begin
          tb_error($sformatf("request for an unknown sequence number: %s", header_text(h)));
          return;
        end
        m = tx_messages[tx_by_seq[h.seq]];
        if (h.dst_node != m.dst_node || h.dst_core != m.dst_core || h.channel != m.channel ||
            h.len_m1 != m.len - 1 || h.pkt_index != 0 || h.pkt_bytes != 0 || h.status != 0 || vc != m.vc)
          tb_error($sformatf("request for tag %0d: %s on VC %0d", m.tag, header_text(h), vc));
        if (m.refuse_cycle >= 0 && p.entry.push_cycle - m.refuse_cycle < RETRY_DELAY)
          tb_error($sformatf("tag %0d asked again %0d cycles after its refuse", m.tag, p.entry.push_cycle - m.refuse_cycle));
        if (m.refuse_cycle >= 0 && !m.asked_after_refuse) begin
          if (p.entry.push_cycle - m.refuse_cycle > RETRY_DELAY + RESEND_MARGIN)
            tb_error($sformatf("tag %0d asked again only %0d cycles after its refuse", m.tag,
                               p.entry.push_cycle - m.refuse_cycle));
          m.asked_after_refuse = 1;
        end
        if (m.len <= EAGER_MAX_BYTES && m.eager_heads == 0)
          tb_error($sformatf("tag %0d of %0d bytes asked before its eager packet", m.tag, m.len));
        if (m.len <= EAGER_MAX_BYTES && m.refuse_cycle < 0 && !m.waiting)
          tb_error($sformatf("tag %0d asked after its eager packet was answered without a refuse", m.tag));
        m.requests++;
        take_attempt(m, h, vc, p.entry.push_cycle);
      end
      KIND_EAGER: begin
        tx_message m;
        if (flit[142]) tb_error("eager head with tail");
        if (!tx_by_seq.exists(h.seq)) begin
          tb_error($sformatf("eager packet for an unknown sequence number: %s", header_text(h)));
          return;
        end
        m = tx_messages[tx_by_seq[h.seq]];
        if (m.len > EAGER_MAX_BYTES) tb_error($sformatf("tag %0d of %0d bytes sent eagerly", m.tag, m.len));
        if (m.eager_heads != 0 || m.requests != 0)
          tb_error($sformatf("tag %0d sent eagerly again after %0d eager packets and %0d requests", m.tag,
                             m.eager_heads, m.requests));
        if (h.dst_node != m.dst_node || h.dst_core != m.dst_core || h.channel != m.channel ||
            h.len_m1 != m.len - 1 || h.pkt_index != 0 || h.pkt_bytes != m.len || h.status != 0 || vc != m.vc)
          tb_error($sformatf("eager header of tag %0d: %s on VC %0d", m.tag, header_text(h), vc));
        m.eager_heads++;
        assembling[vc]       = 1;
        assembly_message[vc] = tx_by_seq[h.seq];
        assembly_beat[vc]    = 0;
        assembly_header[vc]  = h;
        take_attempt(m, h, vc, p.entry.push_cycle);
      end
      KIND_DATA: begin
        tx_message m;
        if (flit[142]) tb_error("data head with tail");
        if (!tx_by_seq.exists(h.seq)) begin
          tb_error($sformatf("data for an unknown sequence number: %s", header_text(h)));
          return;
        end
        m = tx_messages[tx_by_seq[h.seq]];
        if (m.grant_cycle < 0 || m.rejected)
          tb_error($sformatf("data of tag %0d without a grant", m.tag));
        if (m.eager_granted)
          tb_error($sformatf("data of tag %0d after the grant of its eager packet", m.tag));
        if (h.pkt_index != m.next_packet || h.dst_node != m.dst_node || h.dst_core != m.dst_core ||
            h.channel != m.channel || h.len_m1 != m.len - 1 || vc != m.vc || h.status != 0 ||
            h.pkt_bytes != ((m.len - 64 * h.pkt_index > 64) ? 64 : m.len - 64 * h.pkt_index))
          tb_error($sformatf("data header of tag %0d, packet %0d expected: %s on VC %0d", m.tag, m.next_packet,
                             header_text(h), vc));

        // A message that lost its eager mark is read again after the grant of its request
        if (m.eager_heads != 0 && h.pkt_index == 0 &&
            (!read_cycle.exists(m.addr) || read_cycle[m.addr] < m.grant_cycle))
          tb_error($sformatf("tag %0d sent again without a read after its grant at %0d", m.tag, m.grant_cycle));
        assembling[vc]       = 1;
        assembly_message[vc] = tx_by_seq[h.seq];
        assembly_beat[vc]    = 0;
        assembly_header[vc]  = h;
      end
      default: tb_error($sformatf("unexpected packet from the slice: %s", header_text(h)));
    endcase
  endtask

  // EMULATED REMOTE ENDS
  // An eager packet or request that had no answer is over once the next request shows
  task automatic take_attempt(tx_message m, ni_header_t h, bit vc, longint push);
    if (m.waiting) begin
      requests_open--;
      if (push - m.attempt_push < REQ_TIMEOUT)
        tb_error($sformatf("tag %0d asked again %0d cycles after an attempt without answer", m.tag,
                           push - m.attempt_push));
      if (push - m.attempt_push > REQ_TIMEOUT + RESEND_MARGIN)
        tb_error($sformatf("tag %0d asked again only %0d cycles after an attempt without answer", m.tag,
                           push - m.attempt_push));
    end
    if (m.first_push < 0) m.first_push = push;
    m.attempt_push = push;
    m.waiting      = 1;
    requests_open++;
    if (requests_open > 4) tb_error($sformatf("%0d requests open", requests_open));
    if (!m.drop_first || m.attempts != 0) answer_request(m, h, vc);
    m.attempts++;
  endtask

  task automatic answer_request(tx_message m, ni_header_t request, bit vc);
    ni_header_t h;
    int         kind;

    h          = request;
    h.dst_node = NODE;
    h.dst_core = CORE;
    h.src_node = request.dst_node;
    h.src_core = request.dst_core;
    kind       = (m.refuse_first && m.attempts == 0) ? KIND_REFUSE : m.answer;
    h.kind      = kind;
    h.status    = (kind == KIND_REJECT) ? m.reject_status : 0;
    h.pkt_bytes = 0;
    eject_queue.push_back('{make_flit(1, 1, 0, pack_header(h)), vc, now + rng.range(1, answer_delay_max), -1});
  endtask

  // An answer reaches the send engine when it is on the eject pins
  function automatic void answer_sent(bit [143:0] flit);
    ni_header_t h;
    tx_message  m;
    h = unpack_header(flit[127:0]);
    if (!flit[143] || h.kind == KIND_DATA || h.kind == KIND_REQUEST || !tx_by_seq.exists(h.seq)) return;
    m = tx_messages[tx_by_seq[h.seq]];
    requests_open--;
    m.waiting = 0;
    case (h.kind)
      KIND_REFUSE: m.refuse_cycle = now + 1;
      KIND_GRANT: begin
        m.grant_cycle   = now + 1;
        m.eager_granted = (m.requests == 0);
      end
      KIND_REJECT: begin
        m.rejected    = 1;
        m.grant_cycle = now + 1;
      end
      default: ;
    endcase
  endfunction

  // Grants and refuses from the slice to the remote senders
  task automatic take_answer(popped_t p, bit [143:0] flit);
    ni_header_t h;
    rx_message  m;
    longint     key;

    h   = unpack_header(flit[127:0]);
    key = message_key(h.dst_node, h.dst_core, h.seq);
    if (!flit[143] || !flit[142] || !rx_by_key.exists(key)) begin
      tb_error($sformatf("unexpected flit from the slice: %036h", flit));
      return;
    end
    m = rx_messages[rx_by_key[key]];
    if (h.src_node != NODE || h.src_core != CORE || h.channel != m.channel || h.len_m1 != m.len - 1 ||
        h.pkt_index != 0 || h.pkt_bytes != 0 || p.vc != m.vc ||
        h.status != ((m.expect_kind == KIND_REJECT) ? m.expect_status : 0))
      tb_error($sformatf("answer to message %0d: %s on VC %0d", m.id, header_text(h), p.vc));
    if (m.expect_kind < 0) tb_error($sformatf("malformed message %0d answered with kind %0d", m.id, h.kind));
    else if (h.kind != m.expect_kind)
      tb_error($sformatf("message %0d answered with kind %0d, kind %0d expected", m.id, h.kind, m.expect_kind));
    if (m.grant_cycle >= 0) tb_error($sformatf("message %0d answered twice", m.id));
    m.grant_cycle = p.entry.push_cycle;
  endtask

  // COMPLETIONS
  task automatic take_completion(bit [63:0] data);
    if (data[63]) begin
      rx_message m;
      longint    offset;
      int        channel;
      offset  = longint'(data[34:17]);
      channel = int'(data[7:0]);
      if (!rx_by_place.exists(place_key(channel, offset, int'(data[48:35]) + 1))) begin
        tb_error($sformatf("notification %016h names no message", data));
        return;
      end
      m = rx_messages[rx_by_place[place_key(channel, offset, int'(data[48:35]) + 1)]];
      if (m.notify_cycle >= 0) tb_error($sformatf("message %0d notified twice", m.id));
      m.notify_cycle = now;
      m.status       = int'(data[62:60]);
      if (m.expect_kind != KIND_GRANT && m.expect_kind != KIND_REJECT)
        tb_error($sformatf("message %0d notified with status %0d, though it was not admitted", m.id, m.status));
      if (m.expect_status >= 0 && m.status != m.expect_status)
        tb_error($sformatf("message %0d notified with status %0d, status %0d expected", m.id, m.status,
                           m.expect_status));
      if (data[59:49] != '0 || int'(data[48:35]) != m.len - 1 || int'(data[16:11]) != m.src_node ||
          int'(data[10:8]) != m.src_core)
        tb_error($sformatf("notification %016h for message %0d", data, m.id));
      case (m.status)
        STATUS_OK: begin
          if (m.written != m.len)
            tb_error($sformatf("message %0d notified with %0d of %0d bytes written", m.id, m.written, m.len));
        end
        STATUS_TIMEOUT: begin
          if (m.written != 0)
            tb_error($sformatf("message %0d timed out with its only packet written", m.id));
          if (now - m.request_cycle < m.timeout * 64 + 1)
            tb_error($sformatf("message %0d timed out %0d cycles after its request, MSG_TIMEOUT %0d", m.id,
                               now - m.request_cycle, m.timeout));
          if (now - m.grant_cycle > (m.timeout + 1) * 64 + 4 + NOTIFY_MARGIN)
            tb_error($sformatf("message %0d timed out %0d cycles after its grant, MSG_TIMEOUT %0d", m.id,
                               now - m.grant_cycle, m.timeout));
        end
        STATUS_PKT_ERROR: begin
          if (m.written != 0) tb_error($sformatf("message %0d closed with a packet error after %0d bytes written", m.id,
                                                 m.written));
        end
        STATUS_DISABLED, STATUS_OVER_LIMIT: begin
          if (m.expect_kind != KIND_REJECT)
            tb_error($sformatf("message %0d notified with reject status %0d", m.id, m.status));
          if (m.written != 0) tb_error($sformatf("rejected message %0d wrote %0d bytes", m.id, m.written));
        end
        default: tb_error($sformatf("message %0d notified with status %0d", m.id, m.status));
      endcase
      if (m.sweep && m.status == STATUS_OK) sweep_ok++;
      if (m.sweep && m.status == STATUS_TIMEOUT) sweep_timeout++;
    end else begin
      tx_message m;
      if (completion_order.size() == 0) begin
        tb_error($sformatf("send completion %016h with none due", data));
        return;
      end
      m = tx_messages[completion_order.pop_front()];
      m.completion_cycle = now;
      if (data[62:60] != (m.bad ? STATUS_BAD_DESC : m.rejected ? m.reject_status : STATUS_OK) ||
          data[59:6] != '0 || int'(data[5:0]) != m.tag)
        tb_error($sformatf("send completion %016h, expected tag %0d", data, m.tag));
      if (!m.bad && m.grant_cycle < 0)
        tb_error($sformatf("send completion of tag %0d with no grant or reject", m.tag));
    end
  endtask

  // WRITE PORT
  task automatic take_write(longint addr, bit [127:0] data, bit [15:0] strb);
    if (strb == '0) tb_error($sformatf("write to %07h with no strobe", addr));
    for (int i = 0; i < 16; i++) begin
      rx_message m;
      if (!strb[i]) continue;
      if (!owner.exists(addr + i)) begin
        tb_error($sformatf("write to %07h outside every granted message", addr + i));
        return;
      end
      m = rx_messages[owner[addr + i]];
      if (m.notify_cycle >= 0)
        tb_error($sformatf("write to %07h of message %0d after its notification (status %0d)", addr + i, m.id,
                           m.status));
      if (data[8*i +: 8] != m.data_byte(int'(addr + i - m.base - m.offset)))
        tb_error($sformatf("byte %07h of message %0d is %02h", addr + i, m.id, data[8*i +: 8]));
      m.written++;
    end
  endtask

  // PORT DRIVERS AND MONITORS
  // Ports are sampled and driven on the falling edge, so the order in which a simulator runs the
  // processes of a rising edge never matters. A handshake seen here completes at the next rising
  // edge (now + 1), and an output seen here was registered at rising edge now.
  always @(posedge clk) begin
    now   = now + 1;
    cycle = now;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      inj_pop        = 1'b0;
      ej_valid       = 1'b0;
      mrd_req_ready  = 1'b0;
      mrd_rsp_valid  = 1'b0;
      mwr_ready      = 1'b0;
      dsc_post_valid = 1'b0;
      dsc_cpl_ready  = 1'b0;
      credits        = '{DEPTH, DEPTH};
    end else begin
      // inject pulses
      for (int v = 0; v < 2; v++) begin
        if (inj_push_tail[v] && !inj_push[v]) tb_error($sformatf("inj_push_tail[%0d] without inj_push[%0d]", v, v));
        if (inj_push[v]) mirror[v].push_back('{inj_push_tail[v], now});
        if (mirror[v].size() > DEPTH) tb_error($sformatf("VC %0d inject FIFO holds %0d flits", v, mirror[v].size()));
      end

      // popped flit, the cycle after the pop
      if (popped.size() != 0 && popped[0].due == now) begin
        popped_t p;
        p = popped.pop_front();
        if (test_name == "send") take_inject_flit(p, inj_flit);
        else take_answer(p, inj_flit);
      end else if (inj_flit != '0) begin
        tb_error($sformatf("inj_flit is %036h with no pop", inj_flit));
      end

      // spine pop, as the top does from its mirror
      inj_pop = 1'b0;
      if (!stall_ports || rng.chance(80)) begin
        bit vc;
        vc = !last_pop_vc;
        if (mirror[vc].size() == 0) vc = last_pop_vc;
        if (mirror[vc].size() != 0) begin
          inj_pop     = 1'b1;
          inj_pop_vc  = vc;
          last_pop_vc = vc;
          popped.push_back('{mirror[vc].pop_front(), vc, now + 1});
        end
      end

      // eject credits and flits
      for (int v = 0; v < 2; v++) begin
        credits[v] += int'(ej_credit[v]);
        if (credits[v] > DEPTH) tb_error($sformatf("VC %0d eject credits at %0d", v, credits[v]));
      end
      ej_valid = 1'b0;
      if (eject_queue.size() != 0 && eject_queue[0].not_before <= now && credits[eject_queue[0].vc] > 0) begin
        eject_t e;
        e = eject_queue.pop_front();
        ej_valid = 1'b1;
        ej_vc    = e.vc;
        ej_flit  = e.flit;
        credits[e.vc]--;
        if (e.message >= 0 && rx_messages[e.message].grant_cycle < 0)
          tb_error($sformatf("data of message %0d due before its grant", e.message));
        if (e.flit[143] && e.message < 0) begin
          ni_header_t h;
          h = unpack_header(e.flit[127:0]);
          if (h.kind == KIND_REQUEST || h.kind == KIND_EAGER) rx_messages[rx_by_key[message_key(h.src_node, h.src_core, h.seq)]].request_cycle = now + 1;
          else answer_sent(e.flit);
        end
      end

      // core memory read requests
      if (held_read && (!mrd_req_valid || mrd_req_addr != held_read_addr))
        tb_error("mrd_req_valid or mrd_req_addr changed before the transfer");
      if (reads_open > 0 && !mrd_rsp_ready) tb_error("mrd_rsp_ready low with a read outstanding");
      mrd_req_ready  = !stall_ports || rng.chance(75);
      held_read      = mrd_req_valid && !mrd_req_ready;
      held_read_addr = mrd_req_addr;
      if (mrd_req_valid && mrd_req_ready) begin
        read_queue.push_back('{port_address(mrd_req_addr), now + rng.range(2, read_latency_max)});
        read_cycle[port_address(mrd_req_addr)] = now + 1;
        reads_open++;
        if (reads_open > MAX_READS) tb_error($sformatf("%0d reads outstanding", reads_open));
      end

      // core memory read responses, in request order
      mrd_rsp_valid = 1'b0;
      if (read_queue.size() != 0 && read_queue[0].due <= now) begin
        mrd_rsp_valid = 1'b1;
        mrd_rsp_data  = core_memory_beat(CORE, read_queue[0].addr);
        if (mrd_rsp_ready) begin
          void'(read_queue.pop_front());
          reads_open--;
        end
      end

      // core memory writes
      mwr_ready = !stall_ports || rng.chance(85);
      if (mwr_valid && mwr_ready) take_write(port_address(mwr_addr), mwr_data, mwr_strb);

      // descriptors
      dsc_post_valid = post_queue.size() != 0;
      if (post_queue.size() != 0) begin
        dsc_post_data = post_queue[0];
        if (dsc_post_ready) void'(post_queue.pop_front());
      end

      // completions
      dsc_cpl_ready = !stall_ports || rng.chance(70);
      if (dsc_cpl_valid && dsc_cpl_ready) take_completion(dsc_cpl_data);
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(bit write, int address, int unsigned data, output int unsigned result);
    longint start;
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = 8'(address);
    reg_req_wdata = data;
    @(negedge clk);
    reg_req_valid = 1'b0;
    start = now;
    while (!reg_rsp_valid) begin
      if (now - start > 64) begin
        tb_error($sformatf("register %02h gave no response", address));
        break;
      end
      @(negedge clk);
    end
    result = reg_rsp_rdata;
  endtask

  task automatic reg_write(int address, int unsigned data);
    int unsigned ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read(int address, output int unsigned data);
    reg_access(0, address, 0, data);
  endtask

  task automatic program_channel(int channel, longint base, int size, int wp);
    reg_write(REG_CHAN_INDEX, channel);
    reg_write(REG_CHAN_BASE, 32'(base));
    reg_write(REG_CHAN_SIZE, size);
    reg_write(REG_CHAN_WP, wp);
    reg_write(REG_CHAN_CMD, CMD_WRITE);
    channel_base[channel] = base;
    channel_wp[channel]   = wp;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // RESET
  // Both resets together, so the sequence counter starts at zero
  task automatic reset_slice();
    rst_n         = 1'b0;
    seq_clear     = 1'b1;
    reg_req_valid = 1'b0;
    wait_cycles(40);
    @(negedge clk);
    rst_n     = 1'b1;
    seq_clear = 1'b0;
    wait_cycles(8);
  endtask

  // SEND TEST
  function automatic tx_message post_message(int len, int vc, int answer);
    tx_message m;
    m          = new();
    m.id       = tx_messages.size();
    m.addr     = 64'h500_0000 + 16 * longint'(rng.range(0, 65535));
    m.len      = len;
    m.tag      = m.id % 64;
    m.vc       = vc;
    m.channel  = rng.range(0, 255);
    m.dst_node = rng.range(0, 63);
    m.dst_core = rng.range(0, 7);
    m.answer   = answer;
    return m;
  endfunction

  function automatic void post(tx_message m);
    if (!m.bad) begin
      m.seq = next_seq++;
      tx_by_seq[m.seq] = m.id;
    end
    tx_messages.push_back(m);
    completion_order.push_back(m.id);
    post_queue.push_back(make_descriptor(m.addr, m.len, m.tag, m.vc, m.channel, m.dst_node, m.dst_core,
                                         m.bad ? 2 : 0));
  endfunction

  task automatic wait_completions(int limit);
    for (int count = 0; completion_order.size() != 0 && count < limit; count++) @(posedge clk);
    wait_cycles(100);
  endtask

  // Messages on both VCs, with refuses, rejects, lost answers and a bad descriptor among them.
  // Messages of at most 64 bytes go eagerly, longer ones by request.
  task automatic run_send();
    int count;
    int gaps [$];
    int first_id;

    reg_write(REG_REQ_TIMEOUT, REQ_TIMEOUT);
    count = 28;
    for (int i = 0; i < count; i++) begin
      tx_message m;
      int        len;
      len = rng.chance(40) ? rng.range(1, 64) : rng.range(65, 320);
      if (i == 5 || i == 13 || i == 24) len = rng.range(65, 320);
      if (i == 11 || i == 16 || i == 20) len = rng.range(1, 64);
      m = post_message(len, (i % 3 == 0) ? 0 : 1, (i == 11 || i == 13) ? KIND_REJECT : KIND_GRANT);
      m.bad           = (i == 9);
      m.reject_status = (i == 11) ? STATUS_DISABLED : STATUS_OVER_LIMIT;
      m.refuse_first  = (i == 5 || i == 20);
      m.drop_first    = (i == 16 || i == 24);
      post(m);
    end
    wait_completions(40000);

    // Eager rate. With quick grants a lone slice sends a 64-byte message every SEQ_SPACING cycles.
    stall_ports      = 0;
    answer_delay_max = 1;
    read_latency_max = 3;
    first_id = tx_messages.size();
    for (int i = 0; i < 24; i++) post(post_message(64, 1, KIND_GRANT));
    wait_completions(4000);
    for (int i = first_id + 8; i < tx_messages.size(); i++)
      gaps.push_back(int'(tx_messages[i].first_push - tx_messages[i - 1].first_push));
    check_spacing("eager packets", gaps, SEQ_SPACING);

    // Number spacing. Rejected requests send one flit a message, so the numbers set the pace.
    gaps.delete();
    first_id = tx_messages.size();
    for (int i = 0; i < 24; i++) post(post_message(rng.range(65, 128), 0, KIND_REJECT));
    wait_completions(4000);
    for (int i = first_id + 8; i < tx_messages.size(); i++)
      gaps.push_back(int'(tx_messages[i].first_push - tx_messages[i - 1].first_push));
    check_spacing("requests of rejected messages", gaps, SEQ_SPACING);

    foreach (tx_messages[i]) begin
      tx_message m;
      int        packets;
      m = tx_messages[i];
      packets = (m.len <= EAGER_MAX_BYTES && !m.refuse_first && !m.drop_first) ? 0 : (m.len + 63) / 64;
      if (m.completion_cycle < 0) tb_error($sformatf("message %0d (tag %0d) has no send completion", i, m.tag));
      if (m.refuse_first && m.requests < ((m.len <= EAGER_MAX_BYTES) ? 1 : 2))
        tb_error($sformatf("tag %0d was not asked again after its refuse", m.tag));
      if (m.drop_first && m.requests < ((m.len <= EAGER_MAX_BYTES) ? 1 : 2))
        tb_error($sformatf("tag %0d was not asked again after its lost answer", m.tag));
      if (!m.bad && m.len <= EAGER_MAX_BYTES && m.eager_heads != 1)
        tb_error($sformatf("tag %0d of %0d bytes sent %0d eager packets", m.tag, m.len, m.eager_heads));
      if (!m.bad && !m.rejected && m.next_packet != packets)
        tb_error($sformatf("tag %0d sent %0d of %0d data packets", m.tag, m.next_packet, packets));
      if (m.rejected && m.next_packet != 0) tb_error($sformatf("rejected tag %0d sent data", m.tag));
      if (m.last_tail_push > m.completion_cycle)
        tb_error($sformatf("tag %0d completed before its last tail entered the FIFO", m.tag));
    end
    begin
      int packets;
      int eager;
      int tails [2];
      packets = 0;
      eager   = 0;
      foreach (tx_messages[i]) packets += tx_messages[i].next_packet;
      foreach (tx_messages[i]) eager += tx_messages[i].eager_heads;
      tails = '{popped_tails[0], popped_tails[1]};
      $display("send: %0d messages, %0d data and %0d eager packets, tails popped on VC 0 and 1: %0d, %0d",
               tx_messages.size(), packets, eager, tails[0], tails[1]);
      if (tails[0] == 0 || tails[1] == 0) tb_error("a VC carried no tail");
    end
  endtask

  // Numbers are taken at most once every SEQ_SPACING cycles, and a lone slice with quick
  // answers takes them exactly that often.
  function automatic void check_spacing(string what, int gaps [$], int spacing);
    int total;
    int shortest;
    total    = 0;
    shortest = gaps[0];
    foreach (gaps[i]) begin
      total += gaps[i];
      if (gaps[i] < shortest) shortest = gaps[i];
    end
    $display("send: %s %0d cycles apart on average, %0d at least", what, total / gaps.size(), shortest);
    if (total < spacing * gaps.size() || total > spacing * gaps.size() + gaps.size() / 2)
      tb_error($sformatf("%s %0d cycles apart over %0d gaps, %0d expected", what, total, gaps.size(),
                         spacing * gaps.size()));
  endfunction

  // MESSAGE TABLE TEST
  function automatic rx_message new_rx_message(int sender, int seq, int len, int timeout);
    rx_message m;
    m          = new();
    m.id       = rx_messages.size();
    m.src_node = 8 + sender / 8;
    m.src_core = sender % 8;
    m.seq      = seq;
    m.channel  = (sender % 4) * 60 + 17;
    m.vc       = sender % 2;
    m.len      = len;
    m.timeout  = timeout;
    rx_messages.push_back(m);
    rx_by_key[message_key(m.src_node, m.src_core, m.seq)] = m.id;
    return m;
  endfunction

  // Reserve the message's bytes in its channel, in request order as the slice does
  function automatic void reserve(rx_message m);
    m.base   = channel_base[m.channel];
    m.offset = channel_wp[m.channel];
    channel_wp[m.channel] += m.len;
    rx_by_place[place_key(m.channel, m.offset, m.len)] = m.id;
    for (int i = 0; i < m.len; i++) owner[m.base + m.offset + i] = m.id;
  endfunction

  function automatic void send_request(rx_message m, longint when);
    ni_header_t h;
    h          = '{default: 0};
    h.kind     = KIND_REQUEST;
    h.dst_node = NODE;
    h.dst_core = CORE;
    h.src_node = m.src_node;
    h.src_core = m.src_core;
    h.channel  = m.channel;
    h.seq      = m.seq;
    h.len_m1   = m.len - 1;
    eject_queue.push_back('{make_flit(1, 1, 0, pack_header(h)), 1'(m.vc), when, -1});
  endfunction

  // A stray packet has an index past every message and no entry
  function automatic void send_packet(rx_message m, longint when, bit stray = 1'b0);
    ni_header_t h;
    h           = '{default: 0};
    h.kind      = KIND_DATA;
    h.dst_node  = NODE;
    h.dst_core  = CORE;
    h.src_node  = m.src_node;
    h.src_core  = m.src_core;
    h.channel   = m.channel;
    h.seq       = m.seq;
    h.len_m1    = m.len - 1;
    h.pkt_bytes = m.len;
    h.pkt_index = stray ? 200 : 0;
    eject_queue.push_back('{make_flit(1, 0, 0, pack_header(h)), 1'(m.vc), when, stray ? -1 : m.id});
    for (int beat = 0; beat < 4; beat++) begin
      bit [127:0] body;
      body = '0;
      for (int i = 0; i < 16; i++)
        if (16 * beat + i < m.len) body[8*i +: 8] = m.data_byte(16 * beat + i);
      eject_queue.push_back('{make_flit(0, beat == 3, 0, body), 1'(m.vc), when, -1});
    end
  endfunction

  function automatic bit notify_due(rx_message m);
    return m.expect_kind == KIND_GRANT || m.expect_kind == KIND_REJECT;
  endfunction

  function automatic void send_eager(rx_message m, longint when, bit malformed, bit bad_tail = 1'b0);
    ni_header_t h;
    h           = '{default: 0};
    h.kind      = KIND_EAGER;
    h.dst_node  = NODE;
    h.dst_core  = CORE;
    h.src_node  = m.src_node;
    h.src_core  = m.src_core;
    h.channel   = m.channel;
    h.seq       = m.seq;
    h.len_m1    = m.len - 1;
    h.pkt_bytes = m.len;
    h.pkt_index = malformed ? 1 : 0;
    eject_queue.push_back('{make_flit(1, 0, 0, pack_header(h)), 1'(m.vc), when, -1});
    for (int beat = 0; beat < 4; beat++) begin
      bit [127:0] body;
      body = '0;
      for (int i = 0; i < 16; i++)
        if (16 * beat + i < m.len) body[8*i +: 8] = m.data_byte(16 * beat + i);
      eject_queue.push_back('{make_flit(0, beat == 3, bad_tail && beat == 3, body), 1'(m.vc),
                              bad_tail ? when + 40 : when, -1});
    end
  endfunction

  // A rejected message is notified at the channel's write offset, with nothing reserved
  function automatic void place_rejected(rx_message m, int channel, int status);
    m.channel       = channel;
    m.expect_kind   = KIND_REJECT;
    m.expect_status = status;
    m.base          = channel_base[channel];
    m.offset        = channel_wp[channel];
    rx_by_place[place_key(channel, m.offset, m.len)] = m.id;
  endfunction

  task automatic wait_notified(int first, int last, int limit);
    for (int count = 0; count < limit; count++) begin
      bit all;
      all = 1;
      for (int i = first; i <= last; i++) if (rx_messages[i].notify_cycle < 0 && notify_due(rx_messages[i])) all = 0;
      if (all) return;
      @(posedge clk);
    end
    for (int i = first; i <= last; i++)
      if (rx_messages[i].notify_cycle < 0 && notify_due(rx_messages[i]))
        tb_error($sformatf("message %0d (granted at %0d) was never notified", i, rx_messages[i].grant_cycle));
  endtask

  task automatic run_msg_table();
    int unsigned value;
    int          seq [20];
    longint      start;

    seq = '{default: 0};

    for (int c = 0; c < 4; c++) program_channel(c * 60 + 17, 64'hA00_0000 + c * 64'h4_0000 + 7 * c + 3, 18'h3_ffff, 16 * c);

    // Fill the table with messages that never send data, so every entry times out, and one more is refused
    reg_write(REG_MSG_TIMEOUT, 2);
    start = now + 4;
    for (int i = 0; i < 16; i++) begin
      rx_message m;
      m = new_rx_message(i, seq[i]++, rng.range(1, 200), 2);
      reserve(m);
      send_request(m, start + 6 * i);
    end
    for (int count = 0; count < 400; count++) begin
      bit all;
      all = 1;
      foreach (rx_messages[i]) if (rx_messages[i].grant_cycle < 0) all = 0;
      if (all) break;
      @(posedge clk);
    end
    begin
      rx_message m;
      m = new_rx_message(16, seq[16]++, 64, 2);
      m.expect_kind = KIND_REFUSE;
      send_request(m, now);
      m = new_rx_message(17, seq[17]++, rng.range(1, 64), 2);
      m.expect_kind = KIND_REFUSE;
      send_eager(m, now + 8, 0);
    end
    wait_notified(0, 17, 4 * 64 + 200);
    if (rx_messages[16].grant_cycle < 0) tb_error("the request to a full table had no answer");
    if (rx_messages[17].grant_cycle < 0) tb_error("the eager packet to a full table had no answer");
    reg_read(REG_EAGER_COUNT, value);
    if (value != 32'h0001_0000) tb_error($sformatf("EAGER_COUNT %08h after one eager packet refused", value));

    // Timeout sweep. Each trial opens every entry with a one-packet message whose packet comes
    // DATA_DELAY cycles after its request, so it meets the close at a different point of the 64-cycle
    // tick in each trial.
    reg_write(REG_MSG_TIMEOUT, 1);
    reg_write(REG_ERR_COUNT, 0);
    start = now + 8;
    for (int trial = 0; trial < TRIALS; trial++) begin
      int first;
      longint trial_start;
      first       = rx_messages.size();
      trial_start = start + longint'(trial) * TRIAL_CYCLES;
      while (now + 2 < trial_start) @(posedge clk);
      for (int i = 0; i < 16; i++) begin
        rx_message m;
        m = new_rx_message(i, seq[i]++, rng.range(1, 64), 1);
        m.sweep = 1;
        reserve(m);
        send_request(m, trial_start + 6 * i);
      end
      for (int i = 0; i < 16; i++) send_packet(rx_messages[first + i], trial_start + 6 * i + DATA_DELAY);
    end
    wait_notified(0, rx_messages.size() - 1, TRIAL_CYCLES + 200);

    // Every late packet is discarded and counted, and nothing else is
    reg_read(REG_ERR_COUNT, value);
    if (int'(value[15:0]) != sweep_timeout)
      tb_error($sformatf("ERR_COUNT %0d after %0d packets came too late", value[15:0], sweep_timeout));

    // The sweep must straddle the close to reach the race between a lookup and a timeout
    if (sweep_ok == 0 || sweep_timeout == 0)
      tb_error($sformatf("timeout sweep gave %0d complete and %0d timed out messages", sweep_ok, sweep_timeout));
    $display("msg_table: %0d messages, sweep %0d complete and %0d timed out", rx_messages.size(), sweep_ok,
             sweep_timeout);
    run_eager_receive(seq);
  endtask

  // Eager packets granted in place, rejected on a disabled channel and over the limit, one that
  // just fits, a malformed one that gets no answer, and a granted one whose tail has err set.
  // That tail comes well after the grant, and a stray data packet goes ahead of it on its VC,
  // so that the entry is closed from the check stage with a failed lookup result left there.
  task automatic run_eager_receive(ref int seq [20]);
    int unsigned value;
    int          first;
    longint      start;
    rx_message   m;

    reg_write(REG_MSG_TIMEOUT, 16);
    reg_write(REG_ERR_COUNT, 0);
    reg_write(REG_EAGER_COUNT, 0);
    program_channel(250, 64'hB00_0000 + 5, 18'h3_ffff, 40);
    reg_write(REG_CHAN_INDEX, 250);
    reg_write(REG_CHAN_CMD, CMD_DISABLE);
    program_channel(251, 64'hB10_0000 + 9, 100, 90);

    first = rx_messages.size();
    start = now + 4;
    for (int i = 0; i < 16; i++) begin
      m = new_rx_message(i, seq[i]++, (i == 0) ? 64 : (i == 1) ? 1 : rng.range(1, 64), 16);
      m.expect_status = STATUS_OK;
      reserve(m);
      send_eager(m, start + 6 * i, 0);
    end

    m = new_rx_message(16, seq[16]++, rng.range(1, 64), 16);
    place_rejected(m, 250, STATUS_DISABLED);
    send_eager(m, start + 100, 0);

    m = new_rx_message(17, seq[17]++, 11, 16);
    place_rejected(m, 251, STATUS_OVER_LIMIT);
    send_eager(m, start + 106, 0);

    m = new_rx_message(18, seq[18]++, 10, 16);
    m.channel       = 251;
    m.expect_status = STATUS_OK;
    reserve(m);
    send_eager(m, start + 112, 0);

    m = new_rx_message(19, seq[19]++, rng.range(1, 64), 16);
    m.expect_kind = -1;
    send_eager(m, start + 118, 1);

    m = new_rx_message(14, seq[14]++, 64, 16);
    m.expect_kind = -1;
    send_packet(m, start + 124, 1);

    m = new_rx_message(12, seq[12]++, rng.range(1, 64), 16);
    m.expect_status = STATUS_PKT_ERROR;
    reserve(m);
    send_eager(m, start + 130, 0, 1);

    wait_notified(first, rx_messages.size() - 1, 600);
    wait_cycles(100);
    for (int i = first; i < rx_messages.size(); i++)
      if (rx_messages[i].expect_kind >= 0 && rx_messages[i].grant_cycle < 0)
        tb_error($sformatf("eager message %0d had no answer", i));

    reg_read(REG_ERR_COUNT, value);
    if (value[15:0] != 16'd3)
      tb_error($sformatf("ERR_COUNT %0d after a malformed, a stray and a cut packet", value[15:0]));
    reg_read(REG_EAGER_COUNT, value);
    if (value != 0) tb_error($sformatf("EAGER_COUNT %08h with no eager packet refused or dropped", value));
    $display("msg_table: %0d eager messages received", rx_messages.size() - first);
  endtask

  // WATCHDOG
  initial begin
    wait_cycles(150000);
    $display("BENCH FAIL watchdog at cycle %0d", now);
    $finish;
  end

  // MAIN
  initial begin
    int seed;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "send";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(longint'(seed));
    stall_ports = (test_name == "send");

    reset_slice();
    case (test_name)
      "send":      run_send();
      "msg_table": run_msg_table();
      default:     tb_error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
