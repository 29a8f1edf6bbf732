// Directed unit testbench of the send engine and its inject port.
module ni_send_engine_tb;
  import ni_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] NODE_ID = 6'd37;
  localparam logic [2:0] CORE_ID = 3'd5;

  localparam int POLICY_GRANT  = 0;
  localparam int POLICY_REFUSE = 1;
  localparam int POLICY_DROP   = 2;
  localparam int POLICY_REJECT = 3;
  localparam int POLICY_HOLD   = 4;  // answer only when released

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst;
  logic         seq_clear;
  logic [11:0]  req_timeout;
  logic [11:0]  retry_delay;
  logic         dsc_post_valid;
  logic         dsc_post_ready;
  logic [63:0]  dsc_post_data;
  logic         mrd_req_valid;
  logic         mrd_req_ready;
  logic [27:0]  mrd_req_addr;
  logic         mrd_rsp_valid;
  logic         mrd_rsp_ready;
  logic [127:0] mrd_rsp_data;
  logic         reply_valid;
  logic         reply_vc;
  logic [143:0] reply_flit;
  logic         reply_ready;
  logic         answer_valid;
  logic [3:0]   answer_kind;
  logic [15:0]  answer_seq;
  logic [2:0]   answer_status;
  logic [1:0]   inj_push;
  logic [1:0]   inj_push_tail;
  logic         inj_pop;
  logic         inj_pop_vc;
  logic [143:0] inj_flit;
  logic         send_cpl_valid;
  logic [63:0]  send_cpl_data;
  logic         send_cpl_ready;
  logic         packet_sent_pulse;

  always #0.5 clk = ~clk;

  ni_send_engine u_dut (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .seq_clear        (seq_clear),
    .node_id          (NODE_ID),
    .core_id          (CORE_ID),
    .req_timeout      (req_timeout),
    .retry_delay      (retry_delay),
    .dsc_post_valid   (dsc_post_valid),
    .dsc_post_ready   (dsc_post_ready),
    .dsc_post_data    (dsc_post_data),
    .mrd_req_valid    (mrd_req_valid),
    .mrd_req_ready    (mrd_req_ready),
    .mrd_req_addr     (mrd_req_addr),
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

  // BENCH STATE
  typedef struct {
    logic [63:0] desc;
    int          addr;
    int          len;
    int          tag;
    int          vc;
    int          channel;
    int          dst_node;
    int          dst_core;
    bit          bad;
    int          policy;
    int          policy_count;
    int          reject_status;
    int          seq;
    int          requests;
    int          next_packet;
    bit          granted;
    bit          answered_final;
    bit          tail_pushed;
    bit          completed;
    bit          dropped;
    int          last_request_push;
    int          last_answer_cycle;
    int          last_answer_kind;
    int          grant_cycle;
    bit          eager_sent;
    int          reads_started;     // passes of the reader over the message
    int          beats_read;        // beats requested in the current pass
  } message_t;

  message_t     messages[$];
  int           seq_to_message[int];
  int           tag_queue[64][$];
  int           post_queue[$];
  int           cycle = 0;
  int           errors = 0;
  int           checks = 0;
  int           next_seq = 0;

  // knobs
  int           post_gap_pct = 0;
  int           mem_ready_pct = 100;
  int           mem_latency_min = 3;
  int           mem_latency_max = 3;
  int           top_stall_pct = 0;
  int           cpl_ready_pct = 100;
  int           answer_delay = 12;
  int           resend_slack = 8;
  bit           start_on_head = 1'b0;  // top starts a packet when its head, not its tail, is mirrored
  bit           release_hold = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endtask

  function automatic logic [7:0] mem_byte(input int address);
    int value;
    value = (address * 37) ^ (address >> 7) ^ (address >> 13) ^ 8'h5A;
    return value[7:0];
  endfunction

  // DESCRIPTOR POSTER
  function automatic int add_message(input int addr, input int len, input int tag, input int vc, input int policy,
                                     input int policy_count, input int reject_status, input bit bad);
    message_t m;
    m.addr          = addr;
    m.len           = len;
    m.tag           = tag;
    m.vc            = vc;
    m.channel       = $urandom % 256;
    m.dst_node      = $urandom % 64;
    m.dst_core      = $urandom % 8;
    m.bad           = bad;
    m.policy        = policy;
    m.policy_count  = policy_count;
    m.reject_status = reject_status;
    m.seq           = -1;
    m.requests      = 0;
    m.next_packet   = 0;
    m.granted       = 1'b0;
    m.answered_final = 1'b0;
    m.tail_pushed   = 1'b0;
    m.completed     = 1'b0;
    m.dropped       = 1'b0;
    m.last_request_push = 0;
    m.last_answer_cycle = 0;
    m.last_answer_kind  = 0;
    m.grant_cycle       = 0;
    m.eager_sent        = 1'b0;
    m.reads_started     = 0;
    m.beats_read        = 0;
    m.desc = {bad ? 2'b10 : 2'b00,
              3'(m.dst_core),
              6'(m.dst_node),
              8'(m.channel),
              1'(vc),
              6'(tag),
              14'(len - 1),
              24'(addr)};
    if (!bad) begin
      m.seq = next_seq;
      seq_to_message[next_seq] = messages.size();
      next_seq = (next_seq + 1) % 65536;
    end
    messages.push_back(m);
    tag_queue[tag].push_back(messages.size() - 1);
    post_queue.push_back(messages.size() - 1);
    return messages.size() - 1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      dsc_post_valid <= 1'b0;
    end else begin
      if (dsc_post_valid && dsc_post_ready) begin
        void'(post_queue.pop_front());
      end
      if (!dsc_post_valid || dsc_post_ready) begin
        if ((post_queue.size() != 0) && ($urandom % 100 >= post_gap_pct)) begin
          dsc_post_valid <= 1'b1;
          dsc_post_data  <= messages[post_queue[0]].desc;
        end else begin
          dsc_post_valid <= 1'b0;
        end
      end
    end
  end

  // CORE MEMORY MODEL
  typedef struct {
    int address;
    int due;
  } read_t;

  read_t reads_pending[$];
  int    reads_outstanding_max = 0;

  always @(posedge clk) begin
    if (rst) begin
      reads_pending.delete();
      mrd_req_ready <= 1'b0;
      mrd_rsp_valid <= 1'b0;
    end else begin
      read_t r;
      if (mrd_rsp_valid) begin
        check(mrd_rsp_ready, "read response refused");
        if (mrd_rsp_ready) begin
          void'(reads_pending.pop_front());
        end
      end
      if (mrd_req_valid && mrd_req_ready) begin
        check(mrd_req_addr[3:0] == 4'h0, "unaligned read address");
        r.address = int'(mrd_req_addr);
        r.due     = cycle + mem_latency_min + ($urandom % (mem_latency_max - mem_latency_min + 1));
        reads_pending.push_back(r);
        if (reads_pending.size() > reads_outstanding_max) begin
          reads_outstanding_max = reads_pending.size();
        end
        check(reads_pending.size() <= 16, "more than 16 reads outstanding");
      end
      mrd_req_ready <= ($urandom % 100 < mem_ready_pct);
      if ((reads_pending.size() != 0) && (reads_pending[0].due <= cycle + 1)) begin
        mrd_rsp_valid <= 1'b1;
        for (int b = 0; b < 16; b++) begin
          mrd_rsp_data[8*b +: 8] <= mem_byte(reads_pending[0].address + b);
        end
      end else begin
        mrd_rsp_valid <= 1'b0;
        mrd_rsp_data  <= {4{$urandom}};
      end
    end
  end

  // request held until accepted
  logic        mrd_valid_prev;
  logic        mrd_ready_prev;
  logic [27:0] mrd_addr_prev;
  always @(posedge clk) begin
    mrd_valid_prev <= mrd_req_valid;
    mrd_ready_prev <= mrd_req_ready;
    mrd_addr_prev  <= mrd_req_addr;
    if (!rst && mrd_valid_prev && !mrd_ready_prev) begin
      check(mrd_req_valid && (mrd_req_addr == mrd_addr_prev), "read request changed before it was taken");
    end
  end

  // READ ORDER
  // Every message is first read in descriptor order, before its answer. A message is read a
  // second time only after its grant and before any packet of it has left, and of the
  // messages that the admission window holds for a second read, the oldest granted is read
  // first. The reader's start pulse gives the cycle of each choice.
  localparam int GRANT_TO_PICK = 4;  // answer at the port to a pick that can see it

  int read_current = -1;
  int read_decisions[$];
  int read_decision_seqs[$];
  int reads_cut = 0;
  int last_first_read = -1;
  int rereads = 0;
  int grant_to_reread_min = 1000000;

  function automatic bit held_for_reread(input int i);
    for (int k = 0; k < 4; k++) begin
      if (u_dut.u_admit.slot_valid[k] && u_dut.u_admit.slot_resend[k] && !u_dut.u_admit.slot_drop[k] &&
          (int'(u_dut.u_admit.slot_seq[k]) == messages[i].seq)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit waits_for_reread(input int i);
    return messages[i].granted && !messages[i].dropped && (messages[i].next_packet == 0) &&
           (messages[i].reads_started != 0) && held_for_reread(i);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      read_current = -1;
      read_decisions.delete();
      read_decision_seqs.delete();
    end else begin
      if (u_dut.u_reader.abort && seq_to_message.exists(int'(u_dut.u_admit.slot_seq[u_dut.u_reader.current_slot]))) begin
        int id;
        id = seq_to_message[int'(u_dut.u_admit.slot_seq[u_dut.u_reader.current_slot])];
        check(!messages[id].granted || (cycle - messages[id].grant_cycle <= GRANT_TO_PICK) ||
              (messages[id].policy == POLICY_REJECT),
              $sformatf("read of seq %0d cut short %0d cycles after its grant", messages[id].seq,
                        cycle - messages[id].grant_cycle));
      end
      if (u_dut.u_reader.start) begin
        read_decisions.push_back(cycle);
        read_decision_seqs.push_back(int'(u_dut.u_admit.slot_seq[u_dut.u_reader.read_slot]));
      end
      if (mrd_req_valid && mrd_req_ready) begin
        int address;
        address = int'(mrd_req_addr);

        // a read cut short by a reject or a discard
        if ((read_current >= 0) &&
            (address != messages[read_current].addr * 16 + 16 * messages[read_current].beats_read)) begin
          reads_cut++;
          read_current = -1;
        end
        if (read_current >= 0) begin
          check(address == messages[read_current].addr * 16 + 16 * messages[read_current].beats_read,
                $sformatf("read of seq %0d out of sequence at %07x", messages[read_current].seq, address));
          messages[read_current].beats_read++;
        end else begin
          int  id;
          bit  again;
          int  decision;
          id    = -1;
          again = 1'b0;
          foreach (messages[i]) begin
            if ((id < 0) && !messages[i].dropped && !messages[i].bad && (messages[i].addr * 16 == address)) begin
              if (messages[i].reads_started == 0) begin
                id = i;
              end else if (messages[i].granted && (messages[i].next_packet == 0)) begin
                id    = i;
                again = 1'b1;
              end
            end
          end
          decision = cycle;
          while ((id >= 0) && (read_decisions.size() != 0)) begin
            int seq;
            decision = read_decisions.pop_front();
            seq      = read_decision_seqs.pop_front();
            if (seq == messages[id].seq) begin
              break;
            end
          end
          if (id < 0) begin
            fail($sformatf("read at %07x of no message that may be read", address));
          end else begin
            if (again) begin
              rereads++;
              if (decision - messages[id].grant_cycle < grant_to_reread_min) begin
                grant_to_reread_min = decision - messages[id].grant_cycle;
              end
              for (int j = 0; j < id; j++) begin
                if (waits_for_reread(j) && (messages[j].grant_cycle + GRANT_TO_PICK <= decision)) begin
                  fail($sformatf("seq %0d read again ahead of older granted seq %0d", messages[id].seq,
                                 messages[j].seq));
                end
              end
            end else begin
              check(id > last_first_read, $sformatf("seq %0d first read after a later message", messages[id].seq));
              last_first_read = id;
            end
            checks++;
            messages[id].reads_started++;
            messages[id].beats_read = 1;
            read_current = id;
          end
        end
        if ((read_current >= 0) && (messages[read_current].beats_read == (messages[read_current].len + 15) / 16)) begin
          read_current = -1;
        end
      end
    end
  end

  // READ-AHEAD DISCARDS
  // Beats and staged packets of rejected messages, and of messages whose data was read ahead
  // and thrown away because a granted message waited behind it.
  int beats_discarded = 0;
  int packets_dropped = 0;
  int ahead_dropped   = 0;
  always @(posedge clk) begin
    if (!rst) begin
      if (u_dut.u_packet.beat_pop && u_dut.beat_rejected) begin
        beats_discarded++;
      end
      if (u_dut.u_packet.drop_packet) begin
        packets_dropped++;
      end
      if (u_dut.u_admit.drop_front) begin
        ahead_dropped++;
      end
    end
  end

  // TOP MODEL
  // The spine input registers inj_push, the mirror counts it, and the grant is registered,
  // so the pop to refill loop is five cycles as in the top.
  logic [1:0] push_q;
  logic [1:0] push_tail_q;
  bit         mirror_tail[2][$];
  bit         locked[2];
  int         last_vc = 0;
  int         pops_total = 0;

  function automatic bit vc_has_tail(input int v);
    foreach (mirror_tail[v][i]) begin
      if (mirror_tail[v][i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      push_q      <= 2'b00;
      push_tail_q <= 2'b00;
      inj_pop     <= 1'b0;
      inj_pop_vc  <= 1'b0;
      for (int v = 0; v < 2; v++) begin
        mirror_tail[v].delete();
        locked[v] = 1'b0;
      end
    end else begin
      bit eligible[2];
      int grant_vc;
      bit grant;
      bit popped_tail;
      for (int v = 0; v < 2; v++) begin
        if (locked[v] || start_on_head) begin
          eligible[v] = (mirror_tail[v].size() != 0);
        end else begin
          eligible[v] = vc_has_tail(v);
        end
      end
      grant    = 1'b0;
      grant_vc = 0;
      if ($urandom % 100 >= top_stall_pct) begin
        if (eligible[1 - last_vc]) begin
          grant    = 1'b1;
          grant_vc = 1 - last_vc;
        end else if (eligible[last_vc]) begin
          grant    = 1'b1;
          grant_vc = last_vc;
        end
      end
      if (grant) begin
        popped_tail = mirror_tail[grant_vc].pop_front();
        locked[grant_vc] = !popped_tail;
        last_vc = grant_vc;
        pops_total++;
      end
      for (int v = 0; v < 2; v++) begin
        if (push_q[v]) begin
          mirror_tail[v].push_back(push_tail_q[v]);
        end
        check(mirror_tail[v].size() <= FLIT_DEPTH, "top mirror exceeds FLIT_DEPTH");
      end
      push_q      <= inj_push;
      push_tail_q <= inj_push_tail;
      inj_pop     <= grant;
      inj_pop_vc  <= 1'(grant_vc);
    end
  end

  // RECEIVER MODEL
  typedef struct {
    int          due;
    logic [3:0]  kind;
    int          seq;
    logic [2:0]  status;
  } answer_t;

  answer_t answers[$];

  task automatic schedule_answer(input logic [3:0] kind, input int seq, input logic [2:0] status);
    answer_t a;
    a.due    = cycle + answer_delay;
    a.kind   = kind;
    a.seq    = seq;
    a.status = status;
    answers.push_back(a);
  endtask

  always @(posedge clk) begin
    if (rst) begin
      answers.delete();
      answer_valid <= 1'b0;
    end else if ((answers.size() != 0) && (answers[0].due <= cycle)) begin
      answer_t a;
      int      id;
      a = answers.pop_front();
      answer_valid  <= 1'b1;
      answer_kind   <= a.kind;
      answer_seq    <= 16'(a.seq);
      answer_status <= a.status;
      if (seq_to_message.exists(a.seq)) begin
        id = seq_to_message[a.seq];
        messages[id].last_answer_cycle = cycle;
        messages[id].last_answer_kind  = int'(a.kind);
        if ((a.kind == KIND_GRANT) && !messages[id].granted) begin
          messages[id].granted     = 1'b1;
          messages[id].grant_cycle = cycle;
        end
      end
    end else begin
      answer_valid  <= 1'b0;
      answer_kind   <= 4'($urandom);
      answer_seq    <= 16'($urandom);
      answer_status <= 3'($urandom);
    end
  end

  // held messages answer when released
  always @(posedge clk) begin
    if (!rst && release_hold) begin
      foreach (messages[i]) begin
        if ((messages[i].policy == POLICY_HOLD) && (messages[i].requests != 0) && !messages[i].answered_final) begin
          messages[i].answered_final = 1'b1;
          schedule_answer(KIND_GRANT, messages[i].seq, 3'd0);
          // a grant of the eager packet itself delivers it
          if (messages[i].eager_sent && (messages[i].requests == 1)) begin
            messages[i].next_packet++;
          end
        end
      end
    end
  end

  // REPLIES FROM THE RECEIVE SIDE
  logic [143:0] replies_expected[2][$];
  int           replies_to_send = 0;
  int           replies_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      reply_valid <= 1'b0;
      replies_expected[0].delete();
      replies_expected[1].delete();
    end else begin
      if (reply_valid && reply_ready) begin
        replies_expected[reply_vc].push_back(reply_flit);
      end
      if (!reply_valid || reply_ready) begin
        if ((replies_to_send != 0) && ($urandom % 8 == 0)) begin
          replies_to_send--;
          reply_valid <= 1'b1;
          reply_vc    <= 1'($urandom);
          reply_flit  <= {1'b1, 1'b1, 14'd0, KIND_GRANT, 92'($urandom), 32'hC0DE0000 | 32'($urandom % 65536)};
        end else begin
          reply_valid <= 1'b0;
        end
      end
    end
  end

  // PUSH SIDE BUSY
  // Cycles in which no request could enter the inject FIFO: a packet in progress, a reply,
  // which goes first, or a full FIFO. A repeated request is timed from its due cycle with
  // these cycles added.
  localparam int BUSY_HISTORY = 1 << 20;
  int busy_total[BUSY_HISTORY];
  int busy_count = 0;

  function automatic int busy_since(input int from);
    if ((from >= cycle) || (cycle - from >= BUSY_HISTORY)) begin
      return 0;
    end
    return busy_count - busy_total[from % BUSY_HISTORY];
  endfunction

  always @(posedge clk) begin
    if (u_dut.u_packet.mid_packet || u_dut.u_packet.push_reply || (u_dut.inject_full != 2'b00)) begin
      busy_count++;
    end
    busy_total[cycle % BUSY_HISTORY] = busy_count;
  end

  // PUSH MONITOR
  // Taps the inject FIFO write, to time requests and to know when a message's last tail
  // has entered the FIFO. The request timer of an eager message starts at its head.
  int push_seq[2];
  int push_index[2];
  always @(posedge clk) begin
    if (!rst && u_dut.push) begin
      logic [143:0] f;
      int           v;
      int           id;
      f = u_dut.push_flit;
      v = int'(u_dut.push_vc);
      if (f[FLIT_HEAD] && f[FLIT_TAIL] && (f[127:124] == KIND_REQ)) begin
        if (seq_to_message.exists(int'(f[97:82]))) begin
          id = seq_to_message[int'(f[97:82])];
          if (messages[id].requests != 0) begin
            if (messages[id].policy == POLICY_DROP) begin
              check(cycle - messages[id].last_request_push > int'(req_timeout), "request sent again before REQ_TIMEOUT");
              check(cycle - messages[id].last_request_push <=
                    int'(req_timeout) + resend_slack + busy_since(messages[id].last_request_push + int'(req_timeout)),
                    "request not sent again after REQ_TIMEOUT");
            end
            if (messages[id].policy == POLICY_REFUSE) begin
              check(cycle - messages[id].last_answer_cycle > int'(retry_delay), "request sent again before RETRY_DELAY");
              check(cycle - messages[id].last_answer_cycle <=
                    int'(retry_delay) + resend_slack + busy_since(messages[id].last_answer_cycle + int'(retry_delay)),
                    "request not sent again after RETRY_DELAY");
            end
          end
          messages[id].last_request_push = cycle;
          messages[id].tail_pushed       = 1'b0;
        end
      end else if (f[FLIT_HEAD] && !f[FLIT_TAIL]) begin
        push_seq[v]   = int'(f[97:82]);
        push_index[v] = int'(f[81:74]);
        if ((f[127:124] == KIND_EAGER) && seq_to_message.exists(push_seq[v])) begin
          messages[seq_to_message[push_seq[v]]].last_request_push = cycle;
        end
      end else if (!f[FLIT_HEAD] && f[FLIT_TAIL]) begin
        if (seq_to_message.exists(push_seq[v])) begin
          id = seq_to_message[push_seq[v]];
          if (push_index[v] == (messages[id].len - 1) / 64) begin
            messages[id].tail_pushed = 1'b1;
          end
        end
      end
    end
  end

  // EAGER ROUND TRIP
  // From the eager head entering the inject FIFO to the send engine taking its answer.
  int eager_head_push[int];
  int round_trip_max = 0;
  always @(posedge clk) begin
    if (rst) begin
      eager_head_push.delete();
    end else begin
      if (answer_valid && eager_head_push.exists(int'(answer_seq))) begin
        if (cycle - eager_head_push[int'(answer_seq)] > round_trip_max) begin
          round_trip_max = cycle - eager_head_push[int'(answer_seq)];
        end
        eager_head_push.delete(int'(answer_seq));
      end
      if (u_dut.push && u_dut.push_flit[FLIT_HEAD] && !u_dut.push_flit[FLIT_TAIL] &&
          (u_dut.push_flit[127:124] == KIND_EAGER)) begin
        eager_head_push[int'(u_dut.push_flit[97:82])] = cycle;
      end
    end
  end

  // SEQUENCE SPACING MONITOR
  // Every good descriptor takes the next number, no sooner than 5 cycles after the last one.
  // The directed case below also records the pushes of requests and eager heads.
  localparam int SEQ_SPACING = 5;

  int  last_good_take = -1000;
  int  last_take_seq  = -1;
  bit  spacing_watch  = 1'b0;
  int  spacing_push_cycle[$];
  int  spacing_push_seq[$];

  always @(posedge clk) begin
    if (rst) begin
      last_good_take = -1000;
      last_take_seq  = -1;
    end else begin
      if (u_dut.desc_take && !u_dut.u_admit.desc_bad) begin
        check(cycle - last_good_take >= SEQ_SPACING,
              $sformatf("good descriptors taken %0d cycles apart", cycle - last_good_take));
        if (last_take_seq >= 0) begin
          check(int'(u_dut.u_admit.seq_counter) == (last_take_seq + 1) % 65536, "sequence number skipped or repeated");
        end
        last_good_take = cycle;
        last_take_seq  = int'(u_dut.u_admit.seq_counter);
      end
      if (spacing_watch && u_dut.push && u_dut.push_flit[FLIT_HEAD] &&
          ((u_dut.push_flit[FLIT_TAIL] && (u_dut.push_flit[127:124] == KIND_REQ)) ||
           (!u_dut.push_flit[FLIT_TAIL] && (u_dut.push_flit[127:124] == KIND_EAGER)))) begin
        spacing_push_cycle.push_back(cycle);
        spacing_push_seq.push_back(int'(u_dut.push_flit[97:82]));
      end
    end
  end

  // INJECT OUTPUT CHECKER
  logic         pop_prev;
  logic         pop_vc_prev;
  logic [143:0] packet_flits[2][$];
  int           flits_seen = 0;
  int           data_packets_seen = 0;
  int           eager_packets_seen = 0;
  int           eager_sent_again = 0;
  int           last_eager_id = -1;

  // RECEIVER ANSWERS
  // A request and an eager packet are attempts alike, and the policy counts both.
  task automatic answer_attempt(input int id, output bit grant);
    messages[id].requests++;
    grant = 1'b0;
    case (messages[id].policy)
      POLICY_GRANT: begin
        grant = 1'b1;
      end
      POLICY_REFUSE: begin
        if (messages[id].requests <= messages[id].policy_count) begin
          schedule_answer(KIND_REFUSE, messages[id].seq, 3'd0);
        end else begin
          grant = 1'b1;
        end
      end
      POLICY_DROP: begin
        grant = (messages[id].requests > messages[id].policy_count);
      end
      POLICY_REJECT: begin
        check(messages[id].requests == 1, "request sent again after reject");
        messages[id].answered_final = 1'b1;
        schedule_answer(KIND_REJECT, messages[id].seq, 3'(messages[id].reject_status));
      end
      default: begin
        grant = release_hold && !messages[id].answered_final;
      end
    endcase
    if (grant) begin
      messages[id].answered_final = 1'b1;
      schedule_answer(KIND_GRANT, messages[id].seq, 3'd0);
    end
  endtask

  task automatic check_request(input logic [143:0] f, input int v);
    int id;
    bit grant;
    if (!seq_to_message.exists(int'(f[97:82]))) begin
      fail($sformatf("request with unknown seq %0d", f[97:82]));
      return;
    end
    id = seq_to_message[int'(f[97:82])];
    check(!messages[id].bad, "request for a bad descriptor");
    check(v == messages[id].vc, "request on the wrong VC");
    check(f[123:118] == 6'(messages[id].dst_node), "request dst_node");
    check(f[117:115] == 3'(messages[id].dst_core), "request dst_core");
    check(f[114:109] == NODE_ID, "request src_node");
    check(f[108:106] == CORE_ID, "request src_core");
    check(f[105:98] == 8'(messages[id].channel), "request channel");
    check(f[81:74] == 8'd0, "request pkt_index");
    check(f[73:60] == 14'(messages[id].len - 1), "request len_m1");
    check(f[59:0] == 60'd0, "request low fields not zero");
    check(f[141:128] == 14'd0, "request sideband not zero");
    check(!messages[id].granted, "request after grant");
    answer_attempt(id, grant);
  endtask

  task automatic check_data_packet(input int v);
    logic [143:0] h;
    int           id;
    int           index;
    int           bytes;
    int           base;
    bit           eager;
    bit           grant;
    h = packet_flits[v][0];
    data_packets_seen++;
    if (!seq_to_message.exists(int'(h[97:82]))) begin
      fail($sformatf("data packet with unknown seq %0d", h[97:82]));
      return;
    end
    id    = seq_to_message[int'(h[97:82])];
    index = messages[id].next_packet;
    bytes = messages[id].len - 64 * index;
    if (bytes > 64) begin
      bytes = 64;
    end

    // first attempt of a message of at most 64 bytes
    eager = (messages[id].len <= 64) && (messages[id].requests == 0) && !messages[id].eager_sent;
    if (eager) begin
      check(!messages[id].bad, "eager packet of a bad descriptor");
      check(id > last_eager_id, $sformatf("eager packet of seq %0d out of descriptor order", messages[id].seq));
      last_eager_id = id;
      eager_packets_seen++;
    end else begin
      check(messages[id].granted, "data packet before its grant");
      check(!messages[id].bad && (messages[id].policy != POLICY_REJECT), "data packet of a message that sends none");
      if (messages[id].len <= 64) begin
        eager_sent_again++;
      end
    end
    check(v == messages[id].vc, "data packet on the wrong VC");
    check(h[127:124] == (eager ? KIND_EAGER : KIND_DATA), $sformatf("header kind %0d", h[127:124]));
    check(h[123:118] == 6'(messages[id].dst_node), "header dst_node");
    check(h[117:115] == 3'(messages[id].dst_core), "header dst_core");
    check(h[114:109] == NODE_ID, "header src_node");
    check(h[108:106] == CORE_ID, "header src_core");
    check(h[105:98] == 8'(messages[id].channel), "header channel");
    check(h[81:74] == 8'(index), $sformatf("header pkt_index %0d, expected %0d", h[81:74], index));
    check(h[73:60] == 14'(messages[id].len - 1), "header len_m1");
    check(h[59:53] == 7'(bytes), $sformatf("header pkt_bytes %0d, expected %0d", h[59:53], bytes));
    check(h[52:0] == 53'd0, "header status, reserved or crc not zero");
    check(h[142:128] == 15'd0, "header sideband");
    base = messages[id].addr * 16 + 64 * index;
    for (int k = 0; k < 4; k++) begin
      logic [143:0] f;
      f = packet_flits[v][k + 1];
      check(f[143] == 1'b0, "payload with head");
      check(f[142] == (k == 3), "payload tail position");
      check(f[141:128] == 14'd0, "payload sideband");
      for (int b = 0; b < 16; b++) begin
        logic [7:0] expected;
        expected = (16 * k + b < bytes) ? mem_byte(base + 16 * k + b) : 8'h00;
        if (f[8*b +: 8] != expected) begin
          fail($sformatf("seq %0d packet %0d byte %0d is %02x, expected %02x", messages[id].seq, index, 16 * k + b,
                         f[8*b +: 8], expected));
        end
      end
    end
    checks++;
    if (eager) begin
      messages[id].eager_sent = 1'b1;
      answer_attempt(id, grant);
      if (grant) begin
        messages[id].next_packet++;
      end
    end else begin
      messages[id].next_packet++;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      pop_prev <= 1'b0;
      packet_flits[0].delete();
      packet_flits[1].delete();
    end else begin
      pop_prev    <= inj_pop;
      pop_vc_prev <= inj_pop_vc;
      if (!pop_prev) begin
        check(inj_flit == 144'd0, "inj_flit not zero without a pop");
      end else begin
        int v;
        v = int'(pop_vc_prev);
        flits_seen++;
        if (inj_flit[FLIT_HEAD]) begin
          check(packet_flits[v].size() == 0, "head inside a packet");
          packet_flits[v].delete();
        end else begin
          check(packet_flits[v].size() != 0, "payload flit without a head");
        end
        packet_flits[v].push_back(inj_flit);
        if (inj_flit[FLIT_HEAD] && inj_flit[FLIT_TAIL]) begin
          if (inj_flit[127:124] == KIND_REQ) begin
            check_request(inj_flit, v);
          end else begin
            check((replies_expected[v].size() != 0) && (replies_expected[v][0] == inj_flit),
                  "reply flit out of order or not expected");
            if (replies_expected[v].size() != 0) begin
              void'(replies_expected[v].pop_front());
            end
            replies_seen++;
          end
          packet_flits[v].delete();
        end else if (inj_flit[FLIT_TAIL]) begin
          check(packet_flits[v].size() == 5, "data packet is not five flits");
          if (packet_flits[v].size() == 5) begin
            check_data_packet(v);
          end
          packet_flits[v].delete();
        end
      end
    end
  end

  // COMPLETIONS
  logic        cpl_valid_prev;
  logic        cpl_ready_prev;
  logic [63:0] cpl_data_prev;
  int          completions_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      send_cpl_ready <= 1'b0;
    end else begin
      if (send_cpl_valid && send_cpl_ready) begin
        int tag;
        int id;
        completions_seen++;
        tag = int'(send_cpl_data[5:0]);
        check(send_cpl_data[63] == 1'b0, "send completion bit 63");
        check(send_cpl_data[59:6] == 54'd0, "send completion zero field");
        if (tag_queue[tag].size() == 0) begin
          fail($sformatf("completion for tag %0d with no send outstanding", tag));
        end else begin
          id = tag_queue[tag].pop_front();
          check(!messages[id].completed, "second completion");
          messages[id].completed = 1'b1;
          if (messages[id].bad) begin
            check(send_cpl_data[62:60] == STATUS_BAD_DESC, "bad descriptor status");
          end else if (messages[id].policy == POLICY_REJECT) begin
            check(send_cpl_data[62:60] == 3'(messages[id].reject_status), "reject status");
          end else begin
            check(send_cpl_data[62:60] == STATUS_OK, "good send status");
            check(messages[id].granted, "completion before the grant");
            check(messages[id].tail_pushed, "completion before the last tail entered the inject FIFO");
          end
        end
      end
      send_cpl_ready <= ($urandom % 100 < cpl_ready_pct);
    end
    cpl_valid_prev <= send_cpl_valid;
    cpl_ready_prev <= send_cpl_ready;
    cpl_data_prev  <= send_cpl_data;
    if (!rst && cpl_valid_prev && !cpl_ready_prev) begin
      check(send_cpl_valid && (send_cpl_data == cpl_data_prev), "send completion changed before it was taken");
    end
  end

  // RESET OUTPUTS
  logic rst_prev = 1'b0;
  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    rst_prev <= rst;
    if (rst && rst_prev) begin
      check(!dsc_post_ready && !mrd_req_valid && !mrd_rsp_ready && !send_cpl_valid && (inj_push == 2'b00) &&
            (inj_flit == 144'd0), "valid or ready output high in reset");
    end
  end

  // PHASE HELPERS
  function automatic bit all_done();
    foreach (messages[i]) begin
      if (!messages[i].dropped && !messages[i].completed) begin
        return 1'b0;
      end
      if (!messages[i].dropped && !messages[i].bad && (messages[i].policy != POLICY_REJECT) &&
          (messages[i].next_packet != (messages[i].len + 63) / 64)) begin
        return 1'b0;
      end
    end
    return (post_queue.size() == 0) && (replies_to_send == 0) && !reply_valid &&
           (replies_expected[0].size() == 0) && (replies_expected[1].size() == 0);
  endfunction

  task automatic wait_done(input string phase, input int limit);
    int start;
    start = cycle;
    while (!all_done() && (cycle - start < limit)) begin
      @(posedge clk);
    end
    if (!all_done()) begin
      fail($sformatf("%s did not finish in %0d cycles", phase, limit));
      foreach (messages[i]) begin
        if (!messages[i].dropped && !messages[i].completed) begin
          $display("  open: message %0d seq %0d tag %0d len %0d policy %0d packets %0d requests %0d", i,
                   messages[i].seq, messages[i].tag, messages[i].len, messages[i].policy, messages[i].next_packet,
                   messages[i].requests);
        end
      end
    end else begin
      $display("PHASE %s done at cycle %0d (%0d cycles)", phase, cycle, cycle - start);
    end
    repeat (20) @(posedge clk);
  endtask

  int seq_in_reset;

  task automatic apply_reset(input bit clear_seq);
    rst       <= 1'b1;
    seq_clear <= clear_seq;
    // a completed message may still have packets in the inject FIFO, which the reset clears
    foreach (messages[i]) begin
      if (!messages[i].completed || (messages[i].next_packet != (messages[i].len + 63) / 64)) begin
        messages[i].dropped = 1'b1;
      end
    end
    foreach (tag_queue[t]) begin
      tag_queue[t].delete();
    end
    post_queue.delete();
    replies_to_send = 0;
    repeat (2) @(posedge clk);
    seq_in_reset = int'(u_dut.u_admit.seq_counter);
    repeat (6) @(posedge clk);
    rst       <= 1'b0;
    seq_clear <= 1'b0;
    @(posedge clk);
    next_seq = int'(u_dut.u_admit.seq_counter);
  endtask

  int free_tag = 0;
  function automatic int take_tag();
    int t;
    t = free_tag;
    free_tag = (free_tag + 1) % 64;
    return t;
  endfunction

  // THROUGHPUT MEASUREMENT
  int  measure_flits = 0;
  int  measure_cycles = 0;
  bit  measuring = 1'b0;
  always @(posedge clk) begin
    if (measuring) begin
      measure_cycles++;
      if (inj_flit != 144'd0) begin
        measure_flits++;
      end
    end
  end

  task automatic measure(input string name, input int warmup, input int window, output real rate);
    repeat (warmup) @(posedge clk);
    measure_flits  = 0;
    measure_cycles = 0;
    measuring      = 1'b1;
    repeat (window) @(posedge clk);
    measuring = 1'b0;
    rate = real'(measure_flits) / real'(measure_cycles);
    $display("FIGURE %s %0.4f (%0d flits in %0d cycles, FLIT_DEPTH %0d)", name, rate, measure_flits, measure_cycles,
             FLIT_DEPTH);
  endtask

  // TESTS
  initial begin
    int  id;
    int  lengths[$];
    real rate;
    real minimum;
    rst            = 1'b1;
    seq_clear      = 1'b1;
    req_timeout    = 12'd60;
    retry_delay    = 12'd20;
    dsc_post_valid = 1'b0;
    reply_valid    = 1'b0;
    repeat (10) @(posedge clk);
    rst       <= 1'b0;
    seq_clear <= 1'b0;
    @(posedge clk);
    check(u_dut.u_admit.seq_counter == 16'd0, "seq_clear did not clear the counter");

    // basic lengths, each packet boundary case, both VCs
    lengths = '{1, 2, 15, 16, 17, 31, 32, 48, 63, 64, 65, 127, 128, 129, 200, 255, 256, 1000, 1024, 16384};
    foreach (lengths[i]) begin
      id = add_message($urandom % 1000000, lengths[i], take_tag(), i % 2, POLICY_GRANT, 0, 0, 1'b0);
    end
    wait_done("lengths", 40000);

    // bad descriptors, rejects, refuses, lost requests, replies
    replies_to_send = 12;
    for (int i = 0; i < 24; i++) begin
      case (i % 6)
        0: id = add_message($urandom % 1000000, 1 + $urandom % 300, take_tag(), $urandom % 2, POLICY_GRANT, 0, 0, 1'b1);
        1: id = add_message($urandom % 1000000, 1 + $urandom % 300, take_tag(), $urandom % 2, POLICY_REJECT, 0, 1, 1'b0);
        2: id = add_message($urandom % 1000000, 1 + $urandom % 300, take_tag(), $urandom % 2, POLICY_REJECT, 0, 2, 1'b0);
        3: id = add_message($urandom % 1000000, 1 + $urandom % 300, take_tag(), $urandom % 2, POLICY_REFUSE, 2, 0, 1'b0);
        4: id = add_message($urandom % 1000000, 1 + $urandom % 300, take_tag(), $urandom % 2, POLICY_DROP, 1, 0, 1'b0);
        default: id = add_message($urandom % 1000000, 1 + $urandom % 300, take_tag(), $urandom % 2, POLICY_GRANT, 0, 0, 1'b0);
      endcase
    end
    wait_done("policies", 40000);

    // a late reject of a long message read ahead, whose reads stop and whose data is dropped
    answer_delay = 80;
    req_timeout  = 12'd200;
    for (int i = 0; i < 3; i++) begin
      id = add_message($urandom % 1000000, 2048, take_tag(), i % 2, POLICY_REJECT, 0, 2, 1'b0);
      id = add_message($urandom % 1000000, (i == 0) ? 256 : (i == 1) ? 16 : 1, take_tag(), i % 2, POLICY_GRANT, 0, 0, 1'b0);
    end
    wait_done("late reject", 40000);
    answer_delay = 12;
    req_timeout  = 12'd60;

    // a granted message behind one that its receiver keeps refusing: the refused message's
    // data, read ahead, is thrown away, so the granted one leaves long before the retry
    retry_delay = 12'd600;
    begin
      int refused;
      int granted;
      int waited;
      refused = add_message($urandom % 1000000, 256, take_tag(), 0, POLICY_REFUSE, 2, 0, 1'b0);
      granted = add_message($urandom % 1000000, 256, take_tag(), 0, POLICY_GRANT, 0, 0, 1'b0);
      waited  = 0;
      while (((messages[granted].next_packet == 0) || !messages[granted].granted) && (waited < 3000)) begin
        @(posedge clk);
        waited++;
      end
      check(messages[granted].granted && (messages[granted].next_packet != 0) &&
            (cycle - messages[granted].grant_cycle <= 100),
            $sformatf("granted seq %0d still waits %0d cycles after its grant behind refused seq %0d",
                      messages[granted].seq, cycle - messages[granted].grant_cycle, messages[refused].seq));
      wait_done("granted behind refused", 40000);
    end
    retry_delay = 12'd20;

    // sequence spacing: descriptors posted back to back, three of them bad, every message
    // rejected. The eager packets of consecutive good descriptors enter the inject FIFO at
    // least 5 cycles apart, with numbers that count up by one.
    begin
      int good;
      int first_seq;
      first_seq = next_seq;
      good      = 0;
      spacing_watch = 1'b1;
      for (int i = 0; i < 10; i++) begin
        bit bad;
        bad = (i == 2) || (i == 4) || (i == 5);
        good += bad ? 0 : 1;
        id = add_message($urandom % 1000000, 16 + 16 * (i % 4), take_tag(), i % 2, POLICY_REJECT, 0, 2, bad);
      end
      wait_done("sequence spacing", 40000);
      spacing_watch = 1'b0;
      check(spacing_push_cycle.size() == good,
            $sformatf("sequence spacing: %0d first attempts for %0d good descriptors", spacing_push_cycle.size(), good));
      for (int k = 0; k < spacing_push_cycle.size(); k++) begin
        check(spacing_push_seq[k] == (first_seq + k) % 65536,
              $sformatf("sequence spacing: request %0d has seq %0d, expected %0d", k, spacing_push_seq[k], first_seq + k));
        if (k > 0) begin
          check(spacing_push_cycle[k] - spacing_push_cycle[k - 1] >= SEQ_SPACING,
                $sformatf("sequence spacing: seq %0d and %0d entered %0d cycles apart",
                          spacing_push_seq[k - 1], spacing_push_seq[k], spacing_push_cycle[k] - spacing_push_cycle[k - 1]));
        end
      end
    end

    // everything random: stalls at every port, read latency up to 14
    post_gap_pct    = 30;
    mem_ready_pct   = 70;
    mem_latency_min = 1;
    mem_latency_max = 14;
    top_stall_pct   = 30;
    cpl_ready_pct   = 60;
    replies_to_send = 40;
    resend_slack    = 300;
    for (int i = 0; i < 150; i++) begin
      int p;
      p = $urandom % 10;
      id = add_message($urandom % 1000000, 1 + $urandom % 700, take_tag(), $urandom % 2,
                       (p < 6) ? POLICY_GRANT : (p < 7) ? POLICY_REFUSE : (p < 8) ? POLICY_DROP : POLICY_REJECT,
                       1 + $urandom % 2, 1 + $urandom % 2, ($urandom % 25) == 0);
    end
    wait_done("random", 200000);

    // queue full: the window holds four unanswered messages while descriptors pile up
    post_gap_pct    = 0;
    mem_ready_pct   = 100;
    mem_latency_min = 3;
    mem_latency_max = 3;
    top_stall_pct   = 0;
    cpl_ready_pct   = 100;
    req_timeout     = 12'd4000;
    resend_slack    = 8;
    for (int i = 0; i < 80; i++) begin
      id = add_message($urandom % 1000000, 1 + $urandom % 100, take_tag(), 0, POLICY_HOLD, 0, 0, 1'b0);
    end
    repeat (400) @(posedge clk);
    check(!dsc_post_ready, "post ready still high with the queue full");
    check(post_queue.size() == 80 - 71, $sformatf("queue took %0d descriptors, expected 71", 80 - post_queue.size()));
    release_hold = 1'b1;
    wait_done("queue full", 40000);
    release_hold = 1'b0;
    req_timeout  = 12'd60;

    // completion back-pressure: nothing is lost while the completion port is held
    cpl_ready_pct = 0;
    for (int i = 0; i < 12; i++) begin
      id = add_message($urandom % 1000000, 1 + $urandom % 100, take_tag(), $urandom % 2, POLICY_GRANT, 0, 0, 1'b0);
    end
    repeat (2000) @(posedge clk);
    check(send_cpl_valid, "completion not offered");
    cpl_ready_pct = 100;
    wait_done("completion hold", 20000);

    // full rate, one VC, long messages at the longest read latency. The top starts a packet
    // on its head. A slower top that waits for the tail runs first, and its rate is only printed.
    mem_latency_min = 14;
    mem_latency_max = 14;
    answer_delay    = 20;
    for (int pass = 0; pass < 2; pass++) begin
      start_on_head = (pass == 1);
      for (int i = 0; i < 24; i++) begin
        id = add_message($urandom % 1000000, 2048, take_tag(), 1, POLICY_GRANT, 0, 0, 1'b0);
      end
      if (start_on_head) begin
        measure("inject_flits_per_cycle_long_head_start", 300, 2000, rate);
        check(rate >= 0.99, $sformatf("inject_flits_per_cycle_long_head_start %0.4f below 0.99", rate));
      end else begin
        measure("inject_flits_per_cycle_long_tail_start", 300, 2000, rate);
      end
      wait_done("full rate long", 40000);
    end

    // 64-byte eager messages at a read latency of 1 with a near receiver. The window of 4
    // holds a lone slice to four messages a slot turn of R + 14 cycles. One packet at the
    // window's edge is allowed for.
    mem_latency_min = 1;
    mem_latency_max = 1;
    answer_delay    = 2;
    round_trip_max  = 0;
    for (int i = 0; i < 120; i++) begin
      id = add_message($urandom % 1000000, 64, take_tag(), 0, POLICY_GRANT, 0, 0, 1'b0);
    end
    measure("inject_flits_per_cycle_short", 100, 500, rate);
    minimum = 4.0 * 5.0 / real'(round_trip_max + 14) - 5.0 / 500.0;
    $display("eager round trip R %0d cycles, slot turn %0d, limit %0.4f", round_trip_max, round_trip_max + 14, minimum);
    check(round_trip_max > 0, "no eager answer timed");
    check(rate >= minimum, $sformatf("inject_flits_per_cycle_short %0.4f below %0.4f", rate, minimum));
    wait_done("full rate short", 40000);
    answer_delay  = 12;
    start_on_head = 1'b0;

    // mesh reset alone in mid-traffic with reads outstanding: the sequence counter is kept
    mem_latency_min = 10;
    mem_latency_max = 14;
    for (int i = 0; i < 10; i++) begin
      id = add_message($urandom % 1000000, 1 + $urandom % 2000, take_tag(), $urandom % 2, POLICY_GRANT, 0, 0, 1'b0);
    end
    repeat (150) @(posedge clk);
    check(reads_pending.size() != 0, "no reads outstanding at the reset");
    apply_reset(1'b0);
    check(next_seq == seq_in_reset, "mesh reset alone changed the sequence counter");
    check(seq_in_reset >= 10, "reset came before the messages were admitted");
    for (int i = 0; i < 10; i++) begin
      id = add_message($urandom % 1000000, 1 + $urandom % 500, take_tag(), $urandom % 2, POLICY_GRANT, 0, 0, 1'b0);
    end
    wait_done("after mesh reset", 40000);

    // both resets: the counter restarts at zero
    apply_reset(1'b1);
    check(next_seq == 0, "sequence counter not cleared with both resets");
    for (int i = 0; i < 6; i++) begin
      id = add_message($urandom % 1000000, 1 + $urandom % 500, take_tag(), $urandom % 2, POLICY_GRANT, 0, 0, 1'b0);
    end
    wait_done("after both resets", 40000);

    $display("max reads outstanding %0d, flits %0d, data packets %0d, replies %0d, completions %0d", reads_outstanding_max,
             flits_seen, data_packets_seen, replies_seen, completions_seen);
    $display("eager packets %0d, eager messages sent again %0d, second reads %0d (first %0d cycles after its grant)",
             eager_packets_seen, eager_sent_again, rereads, grant_to_reread_min);
    $display("beats discarded %0d, staged packets dropped %0d, messages read ahead and thrown away %0d, reads cut short %0d",
             beats_discarded, packets_dropped, ahead_dropped, reads_cut);
    check(eager_packets_seen > 0, "no eager packet was sent");
    check(eager_sent_again > 0, "no eager message was read and sent again after a request");
    check(rereads > 0, "no message was read a second time after its grant");
    check(beats_discarded > 0, "no beat was discarded");
    check(packets_dropped > 0, "no staged packet was dropped");
    check(ahead_dropped > 0, "no message read ahead was thrown away for a granted one");
    if (errors == 0) begin
      $display("ni_send_engine_tb: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("ni_send_engine_tb: %0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
