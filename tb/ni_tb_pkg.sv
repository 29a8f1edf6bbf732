`timescale 1ns/1ps
package ni_tb_pkg;

  // LINK AND BLOCK CONSTANTS
  localparam int RT_DEPTH           = 12;
  localparam int EJ_DEPTH           = 8;
  localparam int CREDIT_START_DELAY = 32;
  localparam int NUM_CORES          = 8;
  localparam int TABLE_ENTRIES      = 16;
  localparam int MAX_READS          = 16;
  localparam int MAX_WRITE_STALL    = 64;
  localparam int QUEUE_ENTRIES      = 64;

  // HEADER KINDS
  localparam int KIND_DATA    = 0;
  localparam int KIND_REQUEST = 1;
  localparam int KIND_GRANT   = 2;
  localparam int KIND_REFUSE  = 3;
  localparam int KIND_REJECT  = 4;
  localparam int KIND_EAGER   = 5;
  localparam int EAGER_MAX_BYTES = 64;

  // COMPLETION STATUS
  localparam int STATUS_OK         = 0;
  localparam int STATUS_DISABLED   = 1;
  localparam int STATUS_OVER_LIMIT = 2;
  localparam int STATUS_TIMEOUT    = 3;
  localparam int STATUS_PKT_ERROR  = 4;
  localparam int STATUS_BAD_DESC   = 5;

  // SLICE REGISTERS
  localparam int REG_IRQ_COUNT   = 'h00;
  localparam int REG_IRQ_TIMER   = 'h01;
  localparam int REG_MSG_TIMEOUT = 'h02;
  localparam int REG_REQ_TIMEOUT = 'h03;
  localparam int REG_RETRY_DELAY = 'h04;
  localparam int REG_STATUS      = 'h05;
  localparam int REG_ERR_COUNT   = 'h06;
  localparam int REG_PKT_COUNT   = 'h07;
  localparam int REG_CHAN_INDEX  = 'h08;
  localparam int REG_CHAN_BASE   = 'h09;
  localparam int REG_CHAN_SIZE   = 'h0A;
  localparam int REG_CHAN_WP     = 'h0B;
  localparam int REG_CHAN_CMD    = 'h0C;
  localparam int REG_EAGER_COUNT = 'h0D;

  // TOP REGISTERS
  localparam int TOP_TARGET         = 8;
  localparam int REG_NODE_ID        = 'h00;
  localparam int REG_EJ_DROP_COUNT  = 'h01;
  localparam int REG_INJ_FLIT_COUNT = 'h02;

  // CHANNEL COMMANDS
  localparam int CMD_READ     = 0;
  localparam int CMD_WRITE    = 1;
  localparam int CMD_SET_SIZE = 2;
  localparam int CMD_DISABLE  = 3;

  // RING STATUS
  localparam int RING_OK     = 0;
  localparam int RING_DECODE = 1;
  localparam int RING_ABORT  = 2;
  localparam int RING_BUSY   = 3;

  // SHARED STATE
  longint cycle;          // rising clk edges so far
  int     errors;
  int     error_limit = 25;
  bit     verbose;

  function automatic void tb_error(string text);
    errors++;
    if (errors <= error_limit) $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors == error_limit) $display("ERROR limit reached, later errors are counted only");
  endfunction

  function automatic void tb_note(string text);
    if (verbose) $display("note at cycle %0d: %s", cycle, text);
  endfunction

  // HEADER
  typedef struct {
    int          kind;
    int          dst_node;
    int          dst_core;
    int          src_node;
    int          src_core;
    int          channel;
    int          seq;
    int          pkt_index;
    int          len_m1;
    int          pkt_bytes;
    int          status;
    int          reserved;
    int unsigned crc;
  } ni_header_t;

  function automatic bit [127:0] pack_header(ni_header_t h);
    bit [127:0] b;
    b = '0;
    b[127:124] = 4'(h.kind);
    b[123:118] = 6'(h.dst_node);
    b[117:115] = 3'(h.dst_core);
    b[114:109] = 6'(h.src_node);
    b[108:106] = 3'(h.src_core);
    b[105:98]  = 8'(h.channel);
    b[97:82]   = 16'(h.seq);
    b[81:74]   = 8'(h.pkt_index);
    b[73:60]   = 14'(h.len_m1);
    b[59:53]   = 7'(h.pkt_bytes);
    b[52:50]   = 3'(h.status);
    b[49:32]   = 18'(h.reserved);
    b[31:0]    = h.crc;
    return b;
  endfunction

  function automatic ni_header_t unpack_header(bit [127:0] b);
    ni_header_t h;
    h.kind      = int'(b[127:124]);
    h.dst_node  = int'(b[123:118]);
    h.dst_core  = int'(b[117:115]);
    h.src_node  = int'(b[114:109]);
    h.src_core  = int'(b[108:106]);
    h.channel   = int'(b[105:98]);
    h.seq       = int'(b[97:82]);
    h.pkt_index = int'(b[81:74]);
    h.len_m1    = int'(b[73:60]);
    h.pkt_bytes = int'(b[59:53]);
    h.status    = int'(b[52:50]);
    h.reserved  = int'(b[49:32]);
    h.crc       = b[31:0];
    return h;
  endfunction

  function automatic string header_text(ni_header_t h);
    return $sformatf("kind %0d dst %0d.%0d src %0d.%0d ch %0d seq %0d idx %0d len_m1 %0d bytes %0d st %0d",
                     h.kind, h.dst_node, h.dst_core, h.src_node, h.src_core, h.channel, h.seq,
                     h.pkt_index, h.len_m1, h.pkt_bytes, h.status);
  endfunction

  function automatic bit [143:0] make_flit(bit head, bit tail, bit err, bit [127:0] body);
    return {head, tail, err, 13'd0, body};
  endfunction

  function automatic longint message_key(int src_node, int src_core, int seq);
    return (longint'(src_node) << 19) | (longint'(src_core) << 16) | longint'(seq & 16'hffff);
  endfunction

  // DESCRIPTOR
  function automatic bit [63:0] make_descriptor(longint addr, int len, int tag, int vc, int channel,
                                                int dst_node, int dst_core, int reserved);
    bit [63:0] d;
    d = '0;
    d[23:0]  = 24'(addr >> 4);
    d[37:24] = 14'(len - 1);
    d[43:38] = 6'(tag);
    d[44]    = 1'(vc);
    d[52:45] = 8'(channel);
    d[58:53] = 6'(dst_node);
    d[61:59] = 3'(dst_core);
    d[63:62] = 2'(reserved);
    return d;
  endfunction

  // RING WORD
  function automatic bit [55:0] make_ring_word(int hop, bit resp, bit write, int status, int target,
                                               int register_address, int unsigned data);
    return {6'(hop), resp, write, 2'(status), 4'(target), 2'b00, 8'(register_address), data};
  endfunction

  // MEMORY CONTENTS
  // Source bytes are a hash of their address, so no source memory is stored.
  function automatic int unsigned mix32(int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // A core rewrites a send buffer once it has popped the send completion, which moves the buffer's
  // lines to a new generation.
  function automatic byte unsigned core_memory_byte(int core, longint addr, int generation = 0);
    int unsigned h;
    h = mix32(32'(addr) ^ (32'(core) << 28) ^ 32'h5bd1e995 ^ (32'(generation) * 32'h2545f491));
    return h[7:0];
  endfunction

  function automatic bit [127:0] core_memory_beat(int core, longint addr, int generation = 0);
    bit [127:0] beat;
    for (int i = 0; i < 16; i++) beat[8*i +: 8] = core_memory_byte(core, addr + i, generation);
    return beat;
  endfunction

  function automatic byte unsigned remote_byte(int src_node, int src_core, int serial, int index);
    int unsigned h;
    h = mix32(32'(message_key(src_node, src_core, serial)) * 32'h9e3779b1 ^ 32'(index) ^ 32'hc2b2ae35);
    return h[7:0];
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every run reproducible from its seed alone.
  class ni_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e3779b97f4a7c15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      if (high <= low) return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < 32'(percent);
    endfunction
  endclass

  typedef class ni_message;
  typedef ni_message ni_message_base;

  // CHANNEL EPOCH
  // One programming of a channel: writes may land in [base + start, base + wp).
  class ni_channel;
    int     core;
    int     index;
    longint base;
    int     size;
    int     start;
    int     wp;
    bit     enabled;
    bit     prev_enabled;
    longint cmd_issue_cycle;
    longint cmd_done_cycle;
    int     pending;          // requests delivered to the block and not yet answered
    int     deliveries;
    int     pending_bytes;    // lengths of delivered requests still unanswered, which may be reserved already
    int     wp_extra;         // reservations that may or may not have been made
    longint size_from[$];     // size history: each size holds from its cycle on
    int     size_value[$];
    ni_message_base pending_messages[$];
    bit     tiling_exact;
    int     region_low[$];
    int     region_high[$];

    function new(int core_index, int channel_index, longint base_address, int size_bytes, int write_offset);
      core            = core_index;
      index           = channel_index;
      base            = base_address;
      size            = size_bytes;
      start           = write_offset;
      wp              = write_offset;
      enabled         = 1;
      prev_enabled    = 1;
      cmd_issue_cycle = -1;
      cmd_done_cycle  = -1;
      tiling_exact    = 1;
      size_from.push_back(cycle);
      size_value.push_back(size_bytes);
    endfunction

    // Largest limit that may have been in force at some time from since on.
    function int max_size_since(longint since);
      int result;
      result = 0;
      foreach (size_from[i])
        if (i == size_from.size() - 1 || size_from[i + 1] > since)
          if (size_value[i] > result) result = size_value[i];
      return result;
    endfunction

    function bit holds(longint addr);
      return addr >= base + start && addr < base + wp + wp_extra + pending_bytes;
    endfunction

    function int reserved_high();
      return wp + wp_extra + pending_bytes;
    endfunction
  endclass

  // MESSAGE
  class ni_message;
    int         id;
    bit         from_core;        // posted by one of the block's cores
    int         src_node;
    int         src_core;
    int         dst_node;
    int         dst_core;
    int         channel;
    int         vc;
    int         len;
    int         tag;
    int         serial;           // content seed for a remote sender
    longint     addr;             // source address for a posted message
    int         reserved_bits;
    int         seq;
    bit         first_after_clear; // first message posted after both resets, so seq 0
    longint     post_cycle;
    int         line_generation[];  // send buffer contents as posted, one entry per 16 bytes

    // admission
    int         requests;
    longint     last_request_cycle;
    longint     request_delivered_cycle;
    longint     refuse_delivered_cycle;
    bit         refuse_pending;
    bit         granted;          // a grant was seen leaving the receiver
    longint     grant_cycle;
    bit         grant_delivered;  // a grant reached the sender
    bit         rejected;
    int         reject_status;
    int         replies;
    int         requests_delivered;
    longint     answer_cycle;     // a grant or reject reached the sender
    longint     request_cycles[$]; // every request of the message seen at rt_inj
    bit         reject_delivered;
    bit         reply_exact;      // no other request of the channel was in flight when it was delivered
    int         delivery_number;
    int         closed_at_delivery;
    bit         pending_counted;
    ni_channel  pending_channel;
    bit         early_notified;   // a reject notification was popped before the reject was seen
    bit         stale_listed;
    bit         misrouted;        // names another dst_node, which the block ignores
    bit         phantom;          // a late duplicate request may have opened a second entry

    // remote ends emulated by the bench
    bit         waiting_reply;
    longint     retry_due;
    int         refusals;
    int         drops;
    int         remote_reject;    // status a remote receiver answers with, 0 to grant
    bit         data_queued;
    bit         remote_granted;

    // data
    int         next_packet;
    int         packets_seen;
    bit         all_sent;
    int         cut_packet;       // remote sender ends this packet with an err tail
    int         headcut_packet;   // remote sender cuts this packet with the next head
    int         withheld_packet;  // remote sender keeps this packet back
    bit         timeout_race;     // the withheld packet may reach the entry before or after its timeout
    bit         packet_arrived[];

    // receive side
    bit         expect_notify;
    bit         optional_notify;
    int         expect_status;
    bit         notified;
    longint     notify_cycle;
    int         notify_offset;
    ni_channel  epoch;
    bit         abandoned;
    bit         send_completed;
    longint     send_completion_cycle;

    // eager admission
    int         eager_packets;      // eager packets the sender injected
    longint     eager_cycle;        // the eager head at the pins
    int         eager_delivered;    // eager packets that reached a receiver
    bit         last_attempt_eager; // the latest attempt delivered was the eager packet
    bit         early_granted;      // notified before its grant was seen leaving the receiver
    bit         early_grant_seen;
    int         eager_answer;       // kind of the first answer to the eager packet, -1 for none yet
    bit         eager_cut;          // remote sender ends its eager packet with an err tail
    bit         force_request;      // remote sender asks first although the message is short
    bit         open_key_probe;     // an eager packet with this key is sent while its entry is open
    bit         survives_reset;     // remote sender keeps the message over the block's mesh reset
    longint     first_request_delivered;
    longint     tail_cycle;         // tail of the last data or eager packet at the pins
    int         notifications;

    function new(int message_id);
      id              = message_id;
      cut_packet      = -1;
      notify_offset   = -1;
      headcut_packet  = -1;
      withheld_packet = -1;
      refuse_delivered_cycle  = -1;
      request_delivered_cycle = -1;
      eager_answer            = -1;
      first_request_delivered = -1;
      tail_cycle              = -1;
    endfunction

    function bit eager();
      return len <= EAGER_MAX_BYTES;
    endfunction

    function int packets();
      return (len + 63) / 64;
    endfunction

    function int packet_bytes(int index);
      int rest;
      rest = len - 64 * index;
      return rest > 64 ? 64 : rest;
    endfunction

    function byte unsigned data_byte(int index);
      if (from_core)
        return core_memory_byte(src_core, addr + index, index / 16 < line_generation.size() ? line_generation[index / 16] : 0);
      return remote_byte(src_node, src_core, serial, index);
    endfunction

    function ni_header_t header(int kind, int index);
      ni_header_t h;
      h = '{default: 0};
      h.kind      = kind;
      h.dst_node  = dst_node;
      h.dst_core  = dst_core;
      h.src_node  = src_node;
      h.src_core  = src_core;
      h.channel   = channel;
      h.seq       = seq;
      h.len_m1    = len - 1;
      if (kind == KIND_DATA || kind == KIND_EAGER) begin
        h.pkt_index = index;
        h.pkt_bytes = packet_bytes(index);
      end
      return h;
    endfunction

    function bit [127:0] payload(int index, int beat);
      bit [127:0] body;
      int first;
      body  = '0;
      first = 64 * index + 16 * beat;
      for (int i = 0; i < 16; i++)
        if (16 * beat + i < packet_bytes(index)) body[8*i +: 8] = data_byte(first + i);
      return body;
    endfunction

    function string name();
      return $sformatf("message %0d (%0d.%0d seq %0d to %0d.%0d ch %0d len %0d vc %0d)", id, src_node,
                       src_core, seq, dst_node, dst_core, channel, len, vc);
    endfunction
  endclass

  // SHADOW OF CORE WRITE SPACE
  class ni_shadow_memory;
    bit [127:0] data[longint];
    bit [15:0]  written[longint];
    bit [15:0]  frozen[longint];

    function bit byte_written(longint addr);
      longint line;
      line = addr >> 4;
      if (!written.exists(line)) return 0;
      return written[line][addr & 15];
    endfunction

    function byte unsigned byte_at(longint addr);
      longint line;
      line = addr >> 4;
      if (!data.exists(line)) return 0;
      return data[line][8 * (addr & 15) +: 8];
    endfunction

    function void freeze(longint low, longint high);
      for (longint a = low; a < high; a++) begin
        longint line;
        line = a >> 4;
        if (!frozen.exists(line)) frozen[line] = '0;
        frozen[line][a & 15] = 1'b1;
      end
    endfunction
  endclass

endpackage
