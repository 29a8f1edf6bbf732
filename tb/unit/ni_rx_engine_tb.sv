// Directed unit testbench of the receive engine.

module ni_rx_engine_tb;

  import ni_pkg::*;
  import ni_rx_pkg::*;

  localparam logic [5:0] NODE = 6'd10;
  localparam logic [2:0] CORE = 3'd2;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ej_valid = 1'b0;
  logic         ej_vc = 1'b0;
  logic [143:0] ej_flit = '0;
  logic [1:0]   ej_credit;
  logic         mwr_valid;
  logic [27:0]  mwr_addr;
  logic [127:0] mwr_data;
  logic [15:0]  mwr_strb;
  logic         mwr_ready = 1'b1;
  logic         reply_valid;
  logic         reply_vc;
  logic [143:0] reply_flit;
  logic         reply_ready = 1'b1;
  logic         answer_valid;
  logic [3:0]   answer_kind;
  logic [15:0]  answer_seq;
  logic [2:0]   answer_status;
  logic         notify_valid;
  logic [63:0]  notify_data;
  logic         chan_cmd_valid = 1'b0;
  logic [1:0]   chan_cmd_op = '0;
  logic [7:0]   chan_cmd_index = '0;
  logic [27:0]  chan_cmd_base = '0;
  logic [17:0]  chan_cmd_size = '0;
  logic [17:0]  chan_cmd_wp = '0;
  logic         chan_cmd_done;
  logic [27:0]  chan_rd_base;
  logic [17:0]  chan_rd_size;
  logic [17:0]  chan_rd_wp;
  logic         chan_rd_enable;
  logic [11:0]  msg_timeout = 12'd1024;
  logic         discard_pulse;
  logic         packet_received_pulse;

  always #0.4444 clk = !clk;

  ni_rx_engine dut (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (1'b0),
    .node_id              (NODE),
    .core_id              (CORE),
    .ej_valid             (ej_valid),
    .ej_vc                (ej_vc),
    .ej_flit              (ej_flit),
    .ej_credit            (ej_credit),
    .mwr_valid            (mwr_valid),
    .mwr_addr             (mwr_addr),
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
    .packet_received_pulse(packet_received_pulse)
  );

  // BOOKKEEPING
  int unsigned cycle;
  int          errors;
  int          discards;
  int          received;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // EJECT DRIVER
  // Models the top: one flit a cycle, a credit counter per VC, flit interleave between the VCs.
  logic [143:0] vc_queue [2][$];
  int           credit [2];
  int           idle_percent;
  int           starved_cycles;  // a flit waited for lack of credit
  int unsigned  head_cycle [$];   // cycle of each head flit on ej_flit, for the latency run
  bit           last_sent_vc;

  bit release_reset;

  always @(negedge clk) begin
    bit can [2];
    int pick;
    ej_valid = 1'b0;
    pick     = -1;
    if (release_reset) begin
      rst           = 1'b0;
      release_reset = 1'b0;
      credit[0]     = FLIT_DEPTH;
      credit[1]     = FLIT_DEPTH;
    end
    if (!rst) begin
      for (int v = 0; v < 2; v++) begin
        can[v] = (vc_queue[v].size() != 0) && (credit[v] > 0);
        if ((vc_queue[v].size() != 0) && (credit[v] == 0)) begin
          starved_cycles++;
        end
      end
      if (can[0] && can[1]) begin
        pick = last_sent_vc ? 0 : 1;
      end else if (can[0]) begin
        pick = 0;
      end else if (can[1]) begin
        pick = 1;
      end
      if ((pick >= 0) && ($urandom_range(99) < 100 - idle_percent)) begin
        ej_valid = 1'b1;
        ej_vc    = pick[0];
        ej_flit  = vc_queue[pick].pop_front();
        credit[pick]--;
        last_sent_vc = pick[0];
        if (ej_flit[FLIT_HEAD]) begin
          head_cycle.push_back(cycle);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int v = 0; v < 2; v++) begin
        if (ej_credit[v]) begin
          credit[v]++;
          if (credit[v] > FLIT_DEPTH) begin
            fail($sformatf("credit overflow on VC %0d", v));
          end
        end
      end
    end
  end

  // FLIT BUILDERS
  function automatic logic [143:0] header_flit(input logic [3:0] kind, input logic [5:0] src_node,
                                               input logic [2:0] src_core, input logic [7:0] channel,
                                               input logic [15:0] seq, input logic [7:0] index,
                                               input logic [13:0] len_m1, input logic [6:0] bytes,
                                               input logic [2:0] status, input bit tail);
    header_t header;
    header = '{kind: kind, dst_node: NODE, dst_core: CORE, src_node: src_node, src_core: src_core,
               channel: channel, seq: seq, pkt_index: index, len_m1: len_m1, pkt_bytes: bytes,
               status: status, reserved: '0, crc: '0};
    return {1'b1, tail, 1'b0, 13'd0, header};
  endfunction

  function automatic logic [143:0] payload_flit(input logic [127:0] body, input bit tail, input bit err);
    return {1'b0, tail, err, 13'd0, body};
  endfunction

  // MESSAGES
  // Bytes of each message the bench sends, by message number
  logic [7:0] message_bytes [int][$];

  function automatic void make_message(input int id, input int length);
    message_bytes[id].delete();
    for (int i = 0; i < length; i++) begin
      message_bytes[id].push_back(8'($urandom));
    end
  endfunction

  // EXPECTED CORE MEMORY
  logic [7:0] expected_memory [int];
  bit         written [int];

  function automatic void expect_bytes(input int id, input int index, input int unsigned base);
    int length;
    length = message_bytes[id].size();
    for (int i = 64 * index; (i < 64 * index + 64) && (i < length); i++) begin
      expected_memory[int'(base) + i] = message_bytes[id][i];
    end
  endfunction

  task automatic send_request(input int vc, input logic [5:0] src_node, input logic [2:0] src_core,
                              input logic [7:0] channel, input logic [15:0] seq, input int length);
    vc_queue[vc].push_back(header_flit(KIND_REQ, src_node, src_core, channel, seq, 8'd0,
                                       14'(length - 1), 7'd0, 3'd0, 1'b1));
  endtask

  // Sends packet 'index' of message 'id'; 'payloads' below 4 cuts it, 'err' marks its tail
  task automatic send_packet(input int vc, input int id, input logic [5:0] src_node,
                             input logic [2:0] src_core, input logic [7:0] channel, input logic [15:0] seq,
                             input int index, input int payloads = 4, input bit err = 1'b0,
                             input bit tail = 1'b1);
    int length;
    int bytes;
    length = message_bytes[id].size();
    bytes  = length - 64 * index;
    if (bytes > 64) begin
      bytes = 64;
    end
    vc_queue[vc].push_back(header_flit(KIND_DATA, src_node, src_core, channel, seq, 8'(index),
                                       14'(length - 1), 7'(bytes), 3'd0, 1'b0));
    for (int k = 0; k < payloads; k++) begin
      logic [127:0] body;
      for (int b = 0; b < 16; b++) begin
        int at;
        at = 64 * index + 16 * k + b;
        body[8*b +: 8] = (at < length) ? message_bytes[id][at] : 8'd0;
      end
      vc_queue[vc].push_back(payload_flit(body, tail && (k == 3), err && (k == 3)));
    end
  endtask

  // CORE WRITE PORT MONITOR
  int          ready_percent = 100;
  int unsigned last_beat_cycle;
  int          beats_seen;

  always @(negedge clk) begin
    mwr_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (!rst && mwr_valid && mwr_ready) begin
      beats_seen++;
      last_beat_cycle = cycle;
      if (mwr_addr[3:0] != 4'd0) begin
        fail("unaligned write beat");
      end
      if (mwr_strb == 16'd0) begin
        fail("write beat without strobes");
      end
      for (int b = 0; b < 16; b++) begin
        if (mwr_strb[b]) begin
          int at;
          at = int'(mwr_addr) + b;
          if (!expected_memory.exists(at)) begin
            fail($sformatf("unexpected write of byte 0x%07h", at));
          end else if (expected_memory[at] != mwr_data[8*b +: 8]) begin
            fail($sformatf("byte 0x%07h written as %02h, expected %02h", at, mwr_data[8*b +: 8], expected_memory[at]));
          end
          if (written.exists(at)) begin
            fail($sformatf("byte 0x%07h written twice", at));
          end
          written[at] = 1'b1;
        end
      end
    end
  end

  task automatic check_memory(input string label);
    int missing;
    missing = 0;
    foreach (expected_memory[at]) begin
      if (!written.exists(at)) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d expected bytes not written", label, missing));
    end
    expected_memory.delete();
    written.delete();
  endtask

  // OTHER MONITORS
  logic [63:0]  notes [$];
  int unsigned  note_cycle [$];
  logic [144:0] replies [$];
  int unsigned  reply_cycle [$];
  logic [22:0]  answers [$];
  bit           hold_replies;

  always @(negedge clk) begin
    reply_ready = !hold_replies;
  end

  logic [27:0] channel_base [256];

  // A good notification comes only after every byte of its message was accepted
  task automatic check_written(input logic [63:0] note);
    int unsigned first;
    int unsigned length;
    first  = int'(channel_base[note[7:0]]) + int'(note[34:17]);
    length = int'(note[48:35]) + 1;
    for (int unsigned at = first; at < first + length; at++) begin
      if (!written.exists(int'(at))) begin
        fail($sformatf("notification %h before byte 0x%07h was written", note, at));
        return;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (notify_valid) begin
        notes.push_back(notify_data);
        note_cycle.push_back(cycle);
        if (notify_data[62:60] == STATUS_OK) begin
          check_written(notify_data);
        end
      end
      if (reply_valid && reply_ready) begin
        replies.push_back({reply_vc, reply_flit});
        reply_cycle.push_back(cycle);
      end
      if (answer_valid) begin
        answers.push_back({answer_kind, answer_seq, answer_status});
      end
      if (discard_pulse) begin
        discards++;
      end
      if (packet_received_pulse) begin
        received++;
      end
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Waits until the bench has sent everything and the engine has gone quiet
  task automatic drain_all(input int quiet = 40);
    int still;
    int guard;
    still = 0;
    guard = 0;
    while (still < quiet) begin
      @(posedge clk);
      guard++;
      if ((vc_queue[0].size() != 0) || (vc_queue[1].size() != 0) || mwr_valid || reply_valid) begin
        still = 0;
      end else begin
        still++;
      end
      if (guard > 20000) begin
        fail("engine did not go quiet");
        return;
      end
    end
  endtask

  task automatic expect_reply(input int vc, input logic [3:0] kind, input logic [5:0] src_node,
                              input logic [2:0] src_core, input logic [7:0] channel,
                              input logic [15:0] seq, input int length, input logic [2:0] status);
    logic [144:0] got;
    header_t      header;
    int           found;
    found = -1;
    for (int i = 0; i < replies.size(); i++) begin
      header = header_t'(replies[i][127:0]);
      if ((found < 0) && (header.seq == seq) && (header.dst_node == src_node) && (header.dst_core == src_core)) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("no reply for seq %0d", seq));
      return;
    end
    got    = replies[found];
    replies.delete(found);
    reply_cycle.delete(found);
    header = header_t'(got[127:0]);
    if (got[144] != vc[0] || got[143:142] != 2'b11 || got[141:128] != '0) begin
      fail($sformatf("reply for seq %0d has vc %0d and sideband %h", seq, got[144], got[143:128]));
    end
    if (header.kind != kind || header.status != status) begin
      fail($sformatf("reply for seq %0d is kind %0d status %0d, expected kind %0d status %0d",
                     seq, header.kind, header.status, kind, status));
    end
    if (header.dst_node != src_node || header.dst_core != src_core || header.src_node != NODE
     || header.src_core != CORE || header.channel != channel || header.seq != seq
     || header.len_m1 != 14'(length - 1) || header.pkt_index != '0 || header.pkt_bytes != '0
     || header.reserved != '0 || header.crc != '0) begin
      fail($sformatf("reply for seq %0d has wrong fields: %h", seq, got[127:0]));
    end
  endtask

  task automatic expect_note(input logic [2:0] status, input int length, input int offset,
                             input logic [5:0] src_node, input logic [2:0] src_core, input logic [7:0] channel);
    logic [63:0] want;
    int          found;
    want  = {1'b1, status, 11'd0, 14'(length - 1), 18'(offset), src_node, src_core, channel};
    found = -1;
    for (int i = 0; i < notes.size(); i++) begin
      if ((found < 0) && (notes[i] == want)) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("missing notification %h%s", want,
                     (notes.size() != 0) ? $sformatf(", first held is %h", notes[0]) : ""));
      return;
    end
    notes.delete(found);
    note_cycle.delete(found);
  endtask

  task automatic expect_no_more(input string label);
    if (notes.size() != 0) begin
      fail($sformatf("%s: %0d unexpected notifications, first %h", label, notes.size(), notes[0]));
      notes.delete();
      note_cycle.delete();
    end
    if (replies.size() != 0) begin
      fail($sformatf("%s: %0d unexpected replies", label, replies.size()));
      replies.delete();
      reply_cycle.delete();
    end
  endtask

  task automatic expect_discards(input int count, input string label);
    if (discards != count) begin
      fail($sformatf("%s: %0d discards, expected %0d", label, discards, count));
    end
    discards = 0;
  endtask

  // CHANNEL COMMANDS
  task automatic command(input logic [1:0] op, input logic [7:0] index, input logic [27:0] base = '0,
                         input logic [17:0] size = '0, input logic [17:0] wp = '0);
    int guard;
    @(negedge clk);
    chan_cmd_valid = 1'b1;
    chan_cmd_op    = op;
    chan_cmd_index = index;
    chan_cmd_base  = base;
    chan_cmd_size  = size;
    chan_cmd_wp    = wp;
    guard          = 0;
    if (op == 2'd1) begin
      channel_base[index] = base;
    end
    do begin
      @(posedge clk);
      guard++;
    end while (!chan_cmd_done && guard < 1000);
    if (!chan_cmd_done) begin
      fail("channel command never finished");
    end
    @(negedge clk);
    chan_cmd_valid = 1'b0;
  endtask

  // Cycles from the command's first cycle to its done pulse
  task automatic command_cycles(input logic [1:0] op, input logic [7:0] index, output int cycles,
                                input logic [27:0] base = '0, input logic [17:0] size = '0, input logic [17:0] wp = '0);
    int unsigned start;
    start = cycle + 1;
    command(op, index, base, size, wp);
    cycles = int'(cycle - start);
  endtask

  task automatic expect_channel(input logic [7:0] index, input logic [27:0] base, input logic [17:0] size,
                                input logic [17:0] wp, input bit enable);
    command(2'd0, index);
    if (chan_rd_base != base || chan_rd_size != size || chan_rd_wp != wp || chan_rd_enable != enable) begin
      fail($sformatf("channel %0d reads %h/%h/%h/%0d, expected %h/%h/%h/%0d", index,
                     chan_rd_base, chan_rd_size, chan_rd_wp, chan_rd_enable, base, size, wp, enable));
    end
  endtask

  // Flits queued before the release meet the first cycle after reset
  task automatic reset_engine(input int length);
    @(negedge clk);
    rst = 1'b1;
    vc_queue[0].delete();
    vc_queue[1].delete();
    wait_cycles(length);
    release_reset = 1'b1;
    @(negedge clk);
  endtask

  task automatic release_after(input int length);
    wait_cycles(length);
    release_reset = 1'b1;
    @(negedge clk);
  endtask

  // TESTS
  localparam logic [27:0] BASE5  = 28'h0012_343;   // unaligned channel buffer
  localparam logic [27:0] BASE9  = 28'h0040_000;
  localparam logic [27:0] BASE20 = 28'h0100_000;
  localparam logic [27:0] BASE30 = 28'h0200_008;
  localparam logic [27:0] BASE40 = 28'h0300_00F;
  localparam int SUSTAINED_READY = 25;
  localparam int STREAM_REQUESTS = 60;

  initial begin
    int unsigned open_cycle;
    int          latency;
    int          expected_received;
    int          quiet_cycles;
    int          busy_cycles;
    int          busy_other_cycles;
    int          busy_size_cycles;
    int          timeouts;

    errors       = 0;
    idle_percent = 0;
    hold_replies = 1'b0;
    credit[0]    = FLIT_DEPTH;
    credit[1]    = FLIT_DEPTH;
    wait_cycles(5);
    reset_engine(32);

    // Flits before the first head are dropped and their credits come back
    vc_queue[0].push_back(payload_flit('1, 1'b0, 1'b0));
    vc_queue[0].push_back(payload_flit('1, 1'b1, 1'b0));
    vc_queue[1].push_back(payload_flit('1, 1'b1, 1'b1));
    drain_all();
    if (credit[0] != FLIT_DEPTH || credit[1] != FLIT_DEPTH) begin
      fail("credits not returned for dropped flits");
    end
    expect_discards(0, "stray flits");
    if (beats_seen != 0 || received != 0) begin
      fail("stray flits were taken");
    end

    // Channel commands: write, read back, set size, disable
    command(2'd1, 8'd5, BASE5, 18'd4096, 18'd0);
    command(2'd1, 8'd9, BASE9, 18'd512, 18'd16);
    command(2'd1, 8'd7, 28'h0500_000, 18'd1000, 18'd44);
    expect_channel(8'd5, BASE5, 18'd4096, 18'd0, 1'b1);
    command(2'd2, 8'd9, 28'hFFFFFFF, 18'd2048, 18'h3FFFF);
    expect_channel(8'd9, BASE9, 18'd2048, 18'd16, 1'b1);
    command(2'd3, 8'd7);
    expect_channel(8'd7, 28'h0500_000, 18'd1000, 18'd44, 1'b0);

    // Request, grant, duplicate request granted again without a new reservation
    make_message(1, 200);
    send_request(0, 6'd3, 3'd1, 8'd5, 16'd100, 200);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd3, 3'd1, 8'd5, 16'd100, 200, 3'd0);
    send_request(1, 6'd3, 3'd1, 8'd5, 16'd100, 200);
    drain_all();
    expect_reply(1, KIND_GRANT, 6'd3, 3'd1, 8'd5, 16'd100, 200, 3'd0);
    expect_channel(8'd5, BASE5, 18'd4096, 18'd200, 1'b1);

    // Data out of order on both VCs, into an unaligned buffer with a short last packet
    send_packet(1, 1, 6'd3, 3'd1, 8'd5, 16'd100, 2);
    send_packet(0, 1, 6'd3, 3'd1, 8'd5, 16'd100, 3);
    send_packet(1, 1, 6'd3, 3'd1, 8'd5, 16'd100, 0);
    for (int i = 0; i < 4; i++) begin
      expect_bytes(1, i, BASE5);
    end
    drain_all();
    if (notes.size() != 0) begin
      fail("notification before the last packet");
    end
    send_packet(0, 1, 6'd3, 3'd1, 8'd5, 16'd100, 1);
    drain_all();
    check_memory("out of order");
    expect_note(STATUS_OK, 200, 0, 6'd3, 3'd1, 8'd5);
    expect_no_more("out of order");
    expect_discards(0, "out of order");

    // Latency of one unaligned packet through an idle engine
    make_message(2, 64);
    send_request(0, 6'd4, 3'd0, 8'd5, 16'd7, 64);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd4, 3'd0, 8'd5, 16'd7, 64, 3'd0);
    head_cycle.delete();
    beats_seen = 0;
    send_packet(0, 2, 6'd4, 3'd0, 8'd5, 16'd7, 0);
    expect_bytes(2, 0, BASE5 + 28'd200);
    drain_all();
    check_memory("latency");
    expect_note(STATUS_OK, 64, 200, 6'd4, 3'd0, 8'd5);
    latency = int'(last_beat_cycle - head_cycle[0]);
    $display("FIGURE rx_head_to_last_beat_cycles %0d", latency);
    if (beats_seen != 5) begin
      fail($sformatf("unaligned packet took %0d beats", beats_seen));
    end
    if (latency > 16) begin
      fail($sformatf("head to last beat took %0d cycles", latency));
    end

    // The same request twice in consecutive cycles reserves once
    make_message(11, 64);
    send_request(0, 6'd4, 3'd1, 8'd5, 16'd102, 64);
    send_request(0, 6'd4, 3'd1, 8'd5, 16'd102, 64);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd4, 3'd1, 8'd5, 16'd102, 64, 3'd0);
    expect_reply(0, KIND_GRANT, 6'd4, 3'd1, 8'd5, 16'd102, 64, 3'd0);
    expect_channel(8'd5, BASE5, 18'd4096, 18'd328, 1'b1);
    send_packet(1, 11, 6'd4, 3'd1, 8'd5, 16'd102, 0);
    expect_bytes(11, 0, BASE5 + 28'd264);
    drain_all();
    check_memory("twin request");
    expect_note(STATUS_OK, 64, 264, 6'd4, 3'd1, 8'd5);
    expect_no_more("twin request");

    // A packet of four payloads without a tail, cut by the next head
    make_message(12, 128);
    send_request(0, 6'd4, 3'd2, 8'd5, 16'd103, 128);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd4, 3'd2, 8'd5, 16'd103, 128, 3'd0);
    send_packet(0, 12, 6'd4, 3'd2, 8'd5, 16'd103, 0, 4, 1'b0, 1'b0);
    send_packet(0, 12, 6'd4, 3'd2, 8'd5, 16'd103, 1);
    expect_bytes(12, 1, BASE5 + 28'd328);
    drain_all();
    check_memory("cut after four payloads");
    expect_note(STATUS_PKT_ERROR, 128, 328, 6'd4, 3'd2, 8'd5);
    expect_no_more("cut after four payloads");
    expect_discards(1, "cut after four payloads");

    // Disabled channel and a request over the limit: rejects and local notifications
    send_request(0, 6'd5, 3'd2, 8'd7, 16'd1, 100);
    send_request(1, 6'd5, 3'd2, 8'd9, 16'd2, 2033);
    drain_all();
    expect_reply(0, KIND_REJECT, 6'd5, 3'd2, 8'd7, 16'd1, 100, STATUS_DISABLED);
    expect_reply(1, KIND_REJECT, 6'd5, 3'd2, 8'd9, 16'd2, 2033, STATUS_OVER_LIMIT);
    expect_note(STATUS_DISABLED, 100, 44, 6'd5, 3'd2, 8'd7);
    expect_note(STATUS_OVER_LIMIT, 2033, 16, 6'd5, 3'd2, 8'd9);
    expect_no_more("rejects");
    expect_channel(8'd9, BASE9, 18'd2048, 18'd16, 1'b1);

    // Two requests on one channel in consecutive cycles, then their data interleaved
    make_message(3, 100);
    make_message(4, 300);
    send_request(0, 6'd6, 3'd3, 8'd9, 16'd10, 100);
    send_request(0, 6'd6, 3'd4, 8'd9, 16'd11, 300);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd6, 3'd3, 8'd9, 16'd10, 100, 3'd0);
    expect_reply(0, KIND_GRANT, 6'd6, 3'd4, 8'd9, 16'd11, 300, 3'd0);
    expect_channel(8'd9, BASE9, 18'd2048, 18'd416, 1'b1);
    for (int i = 0; i < 5; i++) begin
      send_packet(i % 2, 4, 6'd6, 3'd4, 8'd9, 16'd11, i);
      expect_bytes(4, i, BASE9 + 28'd116);
    end
    send_packet(1, 3, 6'd6, 3'd3, 8'd9, 16'd10, 1);
    send_packet(0, 3, 6'd6, 3'd3, 8'd9, 16'd10, 0);
    expect_bytes(3, 0, BASE9 + 28'd16);
    expect_bytes(3, 1, BASE9 + 28'd16);
    drain_all();
    check_memory("two messages");
    expect_note(STATUS_OK, 100, 16, 6'd6, 3'd3, 8'd9);
    expect_note(STATUS_OK, 300, 116, 6'd6, 3'd4, 8'd9);
    expect_no_more("two messages");

    // A request that would pass the limit by one byte, then one that fills it exactly
    send_request(0, 6'd6, 3'd5, 8'd9, 16'd12, 2048 - 416 + 1);
    drain_all();
    expect_reply(0, KIND_REJECT, 6'd6, 3'd5, 8'd9, 16'd12, 2048 - 416 + 1, STATUS_OVER_LIMIT);
    expect_note(STATUS_OVER_LIMIT, 2048 - 416 + 1, 416, 6'd6, 3'd5, 8'd9);
    send_request(0, 6'd6, 3'd5, 8'd9, 16'd13, 2048 - 416);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd6, 3'd5, 8'd9, 16'd13, 2048 - 416, 3'd0);
    expect_channel(8'd9, BASE9, 18'd2048, 18'd2048, 1'b1);

    // Requests on one channel from both VCs with a set-size command among them: every update kept
    command(2'd1, 8'd20, BASE20, 18'd100000, 18'd0);
    for (int i = 0; i < 6; i++) begin
      send_request(i % 2, 6'd7, 3'(i), 8'd20, 16'(200 + i), 1000);
    end
    fork
      command(2'd2, 8'd20, 28'd0, 18'd200000, 18'd0);
    join_none
    drain_all();
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      expect_reply(i % 2, KIND_GRANT, 6'd7, 3'(i), 8'd20, 16'(200 + i), 1000, 3'd0);
    end
    expect_channel(8'd20, BASE20, 18'd200000, 18'd6000, 1'b1);

    // Disable keeps the open message, later requests are rejected
    make_message(5, 64);
    send_request(0, 6'd8, 3'd0, 8'd20, 16'd300, 64);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd8, 3'd0, 8'd20, 16'd300, 64, 3'd0);
    command(2'd3, 8'd20);
    send_request(1, 6'd8, 3'd1, 8'd20, 16'd301, 64);
    send_packet(0, 5, 6'd8, 3'd0, 8'd20, 16'd300, 0);
    expect_bytes(5, 0, BASE20 + 28'd6000);
    drain_all();
    check_memory("disable");
    expect_reply(1, KIND_REJECT, 6'd8, 3'd1, 8'd20, 16'd301, 64, STATUS_DISABLED);
    expect_note(STATUS_DISABLED, 64, 6064, 6'd8, 3'd1, 8'd20);
    expect_note(STATUS_OK, 64, 6000, 6'd8, 3'd0, 8'd20);
    expect_channel(8'd20, BASE20, 18'd200000, 18'd6064, 1'b0);
    expect_no_more("disable");
    expect_discards(0, "before errors");

    // An err tail and a cut packet count as arrived and flag their messages
    command(2'd1, 8'd30, BASE30, 18'd65535, 18'd0);
    make_message(6, 128);
    make_message(7, 192);
    send_request(0, 6'd9, 3'd0, 8'd30, 16'd400, 128);
    send_request(0, 6'd9, 3'd1, 8'd30, 16'd401, 192);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd9, 3'd0, 8'd30, 16'd400, 128, 3'd0);
    expect_reply(0, KIND_GRANT, 6'd9, 3'd1, 8'd30, 16'd401, 192, 3'd0);
    send_packet(0, 6, 6'd9, 3'd0, 8'd30, 16'd400, 0);
    expect_bytes(6, 0, BASE30);
    send_packet(0, 6, 6'd9, 3'd0, 8'd30, 16'd400, 1, 4, 1'b1);
    send_packet(1, 7, 6'd9, 3'd1, 8'd30, 16'd401, 1, 3);
    send_packet(1, 7, 6'd9, 3'd1, 8'd30, 16'd401, 0);
    expect_bytes(7, 0, BASE30 + 28'd128);
    send_packet(1, 7, 6'd9, 3'd1, 8'd30, 16'd401, 2);
    expect_bytes(7, 2, BASE30 + 28'd128);
    drain_all();
    check_memory("errors");
    expect_note(STATUS_PKT_ERROR, 128, 0, 6'd9, 3'd0, 8'd30);
    expect_note(STATUS_PKT_ERROR, 192, 128, 6'd9, 3'd1, 8'd30);
    expect_no_more("errors");
    expect_discards(2, "errors");

    // Data for no open message, and a packet index past its message
    make_message(8, 64);
    send_packet(0, 8, 6'd9, 3'd2, 8'd30, 16'd999, 0);
    send_packet(1, 1, 6'd3, 3'd1, 8'd5, 16'd100, 0);
    drain_all();
    expect_discards(2, "misses");
    send_request(0, 6'd9, 3'd3, 8'd30, 16'd500, 64);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd9, 3'd3, 8'd30, 16'd500, 64, 3'd0);
    send_packet(0, 8, 6'd9, 3'd3, 8'd30, 16'd500, 1);
    drain_all();
    expect_discards(1, "index past the message");
    send_packet(1, 8, 6'd9, 3'd3, 8'd30, 16'd500, 0);
    expect_bytes(8, 0, BASE30 + 28'd320);
    drain_all();
    check_memory("misses");
    expect_note(STATUS_OK, 64, 320, 6'd9, 3'd3, 8'd30);
    expect_no_more("misses");

    // Answers to this slice's own requests, and an unknown kind
    vc_queue[0].push_back(header_flit(KIND_GRANT, 6'd1, 3'd1, 8'd3, 16'hBEEF, 8'd0, 14'd10, 7'd0, 3'd0, 1'b1));
    vc_queue[0].push_back(header_flit(KIND_REFUSE, 6'd1, 3'd1, 8'd3, 16'hBEF0, 8'd0, 14'd10, 7'd0, 3'd0, 1'b1));
    vc_queue[0].push_back(header_flit(KIND_REJECT, 6'd1, 3'd1, 8'd3, 16'hBEF1, 8'd0, 14'd10, 7'd0, 3'd2, 1'b1));
    vc_queue[1].push_back(header_flit(4'd9, 6'd1, 3'd1, 8'd3, 16'hBEF2, 8'd0, 14'd10, 7'd0, 3'd0, 1'b1));
    drain_all();
    if (answers.size() != 3) begin
      fail($sformatf("%0d answers, expected 3", answers.size()));
    end else begin
      logic [22:0] a0;
      logic [22:0] a1;
      logic [22:0] a2;
      a0 = answers.pop_front();
      a1 = answers.pop_front();
      a2 = answers.pop_front();
      if (a0 != {KIND_GRANT, 16'hBEEF, 3'd0} || a1 != {KIND_REFUSE, 16'hBEF0, 3'd0}
       || a2 != {KIND_REJECT, 16'hBEF1, 3'd2}) begin
        fail($sformatf("answers %h %h %h", a0, a1, a2));
      end
    end
    expect_discards(1, "unknown kind");
    expect_no_more("answers");

    // Timeout: MSG_TIMEOUT = 2 closes an idle entry 128 to 192 cycles after it opened. The entries
    // still open from above (seq 13 and 200 to 205) time out within one 64-cycle round.
    msg_timeout = 12'd2;
    wait_cycles(80);
    timeouts = 0;
    while (notes.size() != 0) begin
      if (notes[0][62:60] == STATUS_TIMEOUT) begin
        timeouts++;
      end
      void'(notes.pop_front());
      void'(note_cycle.pop_front());
    end
    if (timeouts != 7) begin
      fail($sformatf("%0d old entries timed out, expected 7", timeouts));
    end
    make_message(9, 128);
    send_request(0, 6'd2, 3'd2, 8'd30, 16'd600, 128);
    wait_cycles(30);
    open_cycle = reply_cycle[0];
    expect_reply(0, KIND_GRANT, 6'd2, 3'd2, 8'd30, 16'd600, 128, 3'd0);
    send_packet(1, 9, 6'd2, 3'd2, 8'd30, 16'd600, 1);
    expect_bytes(9, 1, BASE30 + 28'd384);
    wait_cycles(250);
    check_memory("timeout");
    if (notes.size() != 1) begin
      fail($sformatf("%0d notifications, expected one timeout", notes.size()));
    end else if (note_cycle[0] - open_cycle < 128 || note_cycle[0] - open_cycle > 192 + 8) begin
      fail($sformatf("timeout after %0d cycles", note_cycle[0] - open_cycle));
    end
    expect_note(STATUS_TIMEOUT, 128, 384, 6'd2, 3'd2, 8'd30);
    send_packet(0, 9, 6'd2, 3'd2, 8'd30, 16'd600, 0);
    drain_all();
    expect_discards(1, "after timeout");
    msg_timeout = 12'd1024;

    // An expired entry waits for its packet held at a stalled write port, then times out
    msg_timeout = 12'd1;
    make_message(13, 128);
    send_request(0, 6'd4, 3'd3, 8'd5, 16'd104, 128);
    drain_all();
    expect_reply(0, KIND_GRANT, 6'd4, 3'd3, 8'd5, 16'd104, 128, 3'd0);
    wait_cycles(20);
    ready_percent = 0;
    send_packet(0, 13, 6'd4, 3'd3, 8'd5, 16'd104, 0);
    expect_bytes(13, 0, BASE5 + 28'd456);
    wait_cycles(64);
    ready_percent = 100;
    drain_all(150);
    check_memory("timeout behind a stall");
    if (note_cycle.size() != 1) begin
      fail("no timeout behind the stall");
    end else if (note_cycle[0] <= last_beat_cycle) begin
      fail("entry closed while its packet was still at the write port");
    end
    expect_note(STATUS_TIMEOUT, 128, 456, 6'd4, 3'd3, 8'd5);
    msg_timeout = 12'd1024;

    // Reply queue full: a queue's worth of requests wait, the rest are dropped with no state change
    hold_replies = 1'b1;
    for (int i = 0; i < REPLY_DEPTH + 3; i++) begin
      send_request(i % 2, 6'd11, 3'd0, 8'd30, 16'(700 + i), 32);
      wait_cycles(12);
    end
    wait_cycles(40);
    expect_discards(3, "reply queue full");
    hold_replies = 1'b0;
    wait_cycles(10);
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      expect_reply(i % 2, KIND_GRANT, 6'd11, 3'd0, 8'd30, 16'(700 + i), 32, 3'd0);
    end
    expect_channel(8'd30, BASE30, 18'd65535, 18'(512 + 32 * REPLY_DEPTH), 1'b1);
    expect_no_more("reply queue");

    // Table full: the entries above are open; fill the rest and one more is refused
    for (int i = 0; i < NUM_ENTRIES - REPLY_DEPTH; i++) begin
      send_request(0, 6'd12, 3'd0, 8'd30, 16'(800 + i), 16);
    end
    drain_all();
    for (int i = 0; i < NUM_ENTRIES - REPLY_DEPTH; i++) begin
      expect_reply(0, KIND_GRANT, 6'd12, 3'd0, 8'd30, 16'(800 + i), 16, 3'd0);
    end
    send_request(1, 6'd12, 3'd0, 8'd30, 16'd900, 16);
    send_request(0, 6'd12, 3'd0, 8'd30, 16'd801, 16);
    drain_all();
    expect_reply(1, KIND_REFUSE, 6'd12, 3'd0, 8'd30, 16'd900, 16, 3'd0);
    expect_reply(0, KIND_GRANT, 6'd12, 3'd0, 8'd30, 16'd801, 16, 3'd0);
    expect_no_more("table full");
    expect_channel(8'd30, BASE30, 18'd65535, 18'(512 + 32 * REPLY_DEPTH + 16 * (NUM_ENTRIES - REPLY_DEPTH)), 1'b1);

    // Reset in mid-traffic with the write port stalling
    make_message(10, 256);
    for (int i = 0; i < 4; i++) begin
      send_packet(i % 2, 10, 6'd12, 3'd0, 8'd30, 16'd800, i);
      expect_bytes(10, i, BASE30 + 28'(512 + 32 * REPLY_DEPTH));
    end
    ready_percent = 30;
    wait_cycles(12);
    @(negedge clk);
    rst = 1'b1;
    vc_queue[0].delete();
    vc_queue[1].delete();
    wait_cycles(32);
    ready_percent = 100;
    notes.delete();
    replies.delete();
    expected_memory.delete();
    written.delete();
    discards = 0;
    received = 0;

    // A request in the first cycle after reset finds its channel disabled; the table survived
    send_request(0, 6'd13, 3'd0, 8'd30, 16'd1, 16);
    release_after(0);
    drain_all();
    expect_reply(0, KIND_REJECT, 6'd13, 3'd0, 8'd30, 16'd1, 16, STATUS_DISABLED);
    expect_note(STATUS_DISABLED, 16, 512 + 32 * REPLY_DEPTH + 16 * (NUM_ENTRIES - REPLY_DEPTH), 6'd13, 3'd0, 8'd30);
    expect_channel(8'd30, BASE30, 18'd65535, 18'(512 + 32 * REPLY_DEPTH + 16 * (NUM_ENTRIES - REPLY_DEPTH)), 1'b0);
    expect_no_more("after reset");
    expected_received = 1;

    // Sustained traffic on both VCs with a slow write port: the slots run out and the eject FIFOs
    // hold flits back through the credits
    command(2'd1, 8'd40, BASE40, 18'd8192, 18'd0);
    ready_percent = SUSTAINED_READY;
    for (int m = 0; m < 6; m++) begin
      make_message(20 + m, 100 + 150 * m);
      send_request(0, 6'd20, 3'(m), 8'd40, 16'(1000 + m), 100 + 150 * m);
      expected_received++;
    end
    drain_all();
    for (int m = 0; m < 6; m++) begin
      expect_reply(0, KIND_GRANT, 6'd20, 3'(m), 8'd40, 16'(1000 + m), 100 + 150 * m, 3'd0);
    end
    expect_channel(8'd40, BASE40, 18'd8192, 18'd2850, 1'b1);
    starved_cycles = 0;
    for (int m = 0; m < 6; m++) begin
      int packets;
      int unsigned offset;
      packets = (100 + 150 * m + 63) / 64;
      offset  = 100 * m + 75 * m * (m - 1);
      for (int i = packets - 1; i >= 0; i--) begin
        send_packet((m + i) % 2, 20 + m, 6'd20, 3'(m), 8'd40, 16'(1000 + m), i);
        expect_bytes(20 + m, i, BASE40 + offset);
        expected_received++;
      end
    end
    drain_all();
    check_memory("sustained");
    $display("FIGURE rx_credit_starved_cycles %0d", starved_cycles);
    if (starved_cycles == 0) begin
      fail("the sustained run never filled the slots");
    end
    for (int m = 0; m < 6; m++) begin
      expect_note(STATUS_OK, 100 + 150 * m, 100 * m + 75 * m * (m - 1), 6'd20, 3'(m), 8'd40);
    end
    expect_no_more("sustained");
    if (received != expected_received) begin
      fail($sformatf("%0d packets received, expected %0d", received, expected_received));
    end
    expect_discards(0, "sustained");
    ready_percent = 100;

    // One-beat packets queued behind a stalled write port drain on consecutive cycles
    command(2'd1, 8'd41, 28'h0400_000, 18'd4096, 18'd0);
    for (int m = 0; m < 8; m++) begin
      make_message(40 + m, 16);
      send_request(0, 6'd21, 3'(m), 8'd41, 16'(1100 + m), 16);
    end
    drain_all();
    for (int m = 0; m < 8; m++) begin
      expect_reply(0, KIND_GRANT, 6'd21, 3'(m), 8'd41, 16'(1100 + m), 16, 3'd0);
    end
    ready_percent = 0;
    for (int m = 0; m < 8; m++) begin
      send_packet(m % 2, 40 + m, 6'd21, 3'(m), 8'd41, 16'(1100 + m), 0);
      expect_bytes(40 + m, 0, 28'h0400_000 + 28'(16 * m));
    end
    wait_cycles(60);
    ready_percent = 100;
    drain_all();
    check_memory("one-beat packets");
    for (int m = 0; m < 8; m++) begin
      expect_note(STATUS_OK, 16, 16 * m, 6'd21, 3'(m), 8'd41);
    end
    expect_no_more("one-beat packets");

    // Commands among requests of one channel every 2 or 3 cycles: each command waits at most
    // 4 cycles more than alone, on the requests' channel and on another one
    command(2'd1, 8'd43, 28'h0500_000, 18'd0, 18'd0);
    command_cycles(2'd0, 8'd43, quiet_cycles);
    fork
      begin
        for (int k = 0; k < STREAM_REQUESTS; k++) begin
          send_request(k % 2, 6'd22, 3'(k % 8), 8'd43, 16'(1200 + k), 64);
          wait_cycles(2 + (k % 2));
        end
      end
    join_none
    wait_cycles(30);
    command_cycles(2'd0, 8'd43, busy_cycles);
    if (busy_cycles > quiet_cycles + 4) begin
      fail($sformatf("read of the streamed channel took %0d cycles among requests, %0d alone", busy_cycles,
                     quiet_cycles));
    end
    wait_cycles(7);
    command_cycles(2'd1, 8'd44, busy_other_cycles, 28'h0600_000, 18'd4096, 18'd0);
    if (busy_other_cycles > quiet_cycles + 4) begin
      fail($sformatf("write of another channel took %0d cycles among requests, %0d alone", busy_other_cycles,
                     quiet_cycles));
    end
    wait_cycles(5);
    command_cycles(2'd2, 8'd43, busy_size_cycles, 28'd0, 18'd0, 18'd0);
    if (busy_size_cycles > quiet_cycles + 4) begin
      fail($sformatf("set size of the streamed channel took %0d cycles among requests, %0d alone", busy_size_cycles,
                     quiet_cycles));
    end
    $display("FIGURE rx_command_cycles alone %0d, among requests %0d / %0d / %0d", quiet_cycles, busy_cycles,
             busy_other_cycles, busy_size_cycles);
    if (vc_queue[0].size() + vc_queue[1].size() == 0) begin
      fail("the request stream ended before the last command");
    end
    drain_all();
    for (int k = 0; k < STREAM_REQUESTS; k++) begin
      expect_reply(k % 2, KIND_REJECT, 6'd22, 3'(k % 8), 8'd43, 16'(1200 + k), 64, STATUS_OVER_LIMIT);
      expect_note(STATUS_OVER_LIMIT, 64, 0, 6'd22, 3'(k % 8), 8'd43);
    end
    expect_no_more("commands among requests");
    expect_channel(8'd44, 28'h0600_000, 18'd4096, 18'd0, 1'b1);

    // The same with a request every cycle over four channels, which keeps a write-back in
    // stage 3 as often as the reply queue allows; requests past its room are dropped
    for (int c = 45; c < 49; c++) begin
      command(2'd1, 8'(c), 28'h0500_000, 18'd0, 18'd0);
    end
    discards = 0;
    fork
      begin
        for (int k = 0; k < STREAM_REQUESTS; k++) begin
          send_request(k % 2, 6'd23, 3'(k % 8), 8'(45 + (k % 4)), 16'(1300 + k), 64);
          wait_cycles(1);
        end
      end
    join_none
    wait_cycles(20);
    command_cycles(2'd0, 8'd45, busy_cycles);
    wait_cycles(3);
    command_cycles(2'd3, 8'd44, busy_other_cycles);
    $display("FIGURE rx_command_cycles among requests on four channels %0d / %0d", busy_cycles, busy_other_cycles);
    if ((busy_cycles > quiet_cycles + 4) || (busy_other_cycles > quiet_cycles + 4)) begin
      fail($sformatf("commands took %0d and %0d cycles among requests on four channels, %0d alone", busy_cycles,
                     busy_other_cycles, quiet_cycles));
    end
    drain_all();
    if (replies.size() + discards != STREAM_REQUESTS) begin
      fail($sformatf("four-channel stream: %0d replies and %0d drops for %0d requests", replies.size(), discards,
                     STREAM_REQUESTS));
    end
    replies.delete();
    reply_cycle.delete();
    notes.delete();
    note_cycle.delete();
    discards = 0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
