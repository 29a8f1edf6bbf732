`timescale 1ns/1ps
package ni_ref_model_pkg;
  import ni_tb_pkg::*;

  // A request may wait in its slice's inject FIFO behind two data packets, each behind the other
  // seven slices on both VCs, so repeat timing at the pins is judged with this margin.
  localparam int REQUEST_QUEUE_SLACK = 220;

  class ni_ref_model;
    int              own_node;
    int              next_id;
    ni_message       by_key[longint];
    ni_message       posted[NUM_CORES][$];
    ni_message       send_order[NUM_CORES][2][$];  // posted eager messages by VC, until their eager packet leaves
    ni_message       tags[NUM_CORES][64];
    bit              tag_late[NUM_CORES][64];
    ni_message       notify_expect[NUM_CORES][$];
    ni_channel       channel[NUM_CORES][256];
    ni_channel       epochs[NUM_CORES][$];
    ni_shadow_memory shadow[NUM_CORES];
    bit              seq_used[NUM_CORES][65536];
    bit              seq_from_zero[NUM_CORES];
    int              open_entries[NUM_CORES];
    int              pending_requests[NUM_CORES];
    int              entries_closed[NUM_CORES];   // notifications popped for granted messages
    ni_message       unanswered[NUM_CORES][$];    // delivered requests with no answer seen yet
    bit              overflow_allowed[NUM_CORES];
    longint          last_write_cycle[NUM_CORES];

    // register mirrors
    int              req_timeout[NUM_CORES];
    int              retry_delay[NUM_CORES];
    bit              retry_timing_check;
    bit              answer_timing_check;

    // tagged-request window, post to completion
    int              tag_window;

    // latency of single packets at the core write port
    bit              latency_tracking;
    longint          latency_head[NUM_CORES];
    int              latency_left[NUM_CORES];
    int              latency_max;
    int              latency_samples;
    bit              latency_is_eager[NUM_CORES];
    int              latency_max_kind[2];       // data, eager
    int              latency_samples_kind[2];

    // counts
    int              send_completions;
    int              notifications;
    int              status_seen[8];
    int              block_data_packets;
    int              block_eager_packets;
    int              eager_grants;
    int              eager_refusals;
    int              eager_rejects;
    longint          inject_head_cycle;   // head flit of the packet handed to check_inject
    int              block_control_packets;
    int              refusals;
    int              duplicate_grants;

    function new();
      for (int c = 0; c < NUM_CORES; c++) begin
        shadow[c]        = new();
        req_timeout[c]   = 512;
        retry_delay[c]   = 16;
        seq_from_zero[c] = 1;
      end
      tag_window         = 20000;
      retry_timing_check  = 1;
      answer_timing_check = 1;
    endfunction

    function ni_message new_message();
      ni_message m;
      next_id++;
      m = new(next_id);
      return m;
    endfunction

    // CHANNELS
    function ni_channel program_channel(int core, int index, longint base, int size, int wp);
      ni_channel ch;
      ch = new(core, index, base, size, wp);
      channel[core][index] = ch;
      epochs[core].push_back(ch);
      return ch;
    endfunction

    function void channel_command_open(int core, int index, int command, int size);
      ni_channel ch;
      ch = channel[core][index];
      if (ch == null) return;
      ch.prev_enabled    = ch.enabled;
      ch.cmd_issue_cycle = cycle;
      ch.cmd_done_cycle  = -1;
      // A request that meets a pending disable may be rejected, so the channel counts as disabled from here.
      if (command == CMD_DISABLE) ch.enabled = 0;
      if (command == CMD_SET_SIZE && size > ch.size) begin
        ch.size_from.push_back(cycle);
        ch.size_value.push_back(size);
      end
    endfunction

    function void channel_command_done(int core, int index, int command, int size);
      ni_channel ch;
      ch = channel[core][index];
      if (ch == null) return;
      if (command == CMD_SET_SIZE) begin
        ch.size = size;
        ch.size_from.push_back(cycle);
        ch.size_value.push_back(size);
      end
      if (command == CMD_DISABLE) ch.enabled = 0;
      ch.cmd_done_cycle = cycle;
    endfunction

    function bit channel_uncertain(ni_channel ch, ni_message m);
      if (ch.cmd_issue_cycle < 0) return 0;
      if (ch.cmd_done_cycle < 0) return 1;
      return m.request_delivered_cycle <= ch.cmd_done_cycle;
    endfunction

    // POSTS AND READS
    function void post(int core, ni_message m);
      if (tags[core][m.tag] != null)
        tb_error($sformatf("tag assertion: core %0d tag %0d re-used before its completion", core, m.tag));
      tags[core][m.tag]     = m;
      tag_late[core][m.tag] = 0;
      m.post_cycle          = cycle;
      if (m.reserved_bits == 0) begin
        m.first_after_clear = seq_from_zero[core];
        seq_from_zero[core] = 0;
        posted[core].push_back(m);
        if (m.eager()) send_order[core][m.vc].push_back(m);
      end
    endfunction

    function void check_read(int core, longint addr);
      if ((addr & 15) != 0) tb_error($sformatf("core %0d read address %h not 16-byte aligned", core, addr));
      for (int t = 0; t < 64; t++) begin
        ni_message m;
        m = tags[core][t];
        if (m != null && m.reserved_bits == 0 && addr >= m.addr && addr < m.addr + 16 * ((m.len + 15) / 16)) return;
      end
      tb_error($sformatf("core %0d read %h outside every posted message", core, addr));
    endfunction

    // INJECTED PACKETS
    // Checks one packet seen at rt_inj_* and returns its message; cut marks a packet ended by a mesh reset.
    function ni_message check_inject(int vc, bit [143:0] flits[$], bit cut, output ni_header_t h);
      ni_message m;
      h = unpack_header(flits[0][127:0]);
      m = null;
      foreach (flits[i]) begin
        if (flits[i][140:128] != 0) tb_error($sformatf("injected flit with reserved bits %h", flits[i][140:128]));
        if (flits[i][141]) tb_error("injected flit with err set");
        if (i > 0 && flits[i][143]) tb_error("injected payload flit with head set");
      end
      if (!flits[0][143]) tb_error("injected packet without a head flit");
      if (h.reserved != 0 || h.crc != 0)
        tb_error($sformatf("injected header with reserved %h crc %h: %s", h.reserved, h.crc, header_text(h)));
      if (h.src_node != own_node)
        tb_error($sformatf("injected header src_node %0d, NODE_ID is %0d", h.src_node, own_node));
      if (h.kind == KIND_DATA || h.kind == KIND_EAGER) begin
        if (h.kind == KIND_DATA) block_data_packets++;
        else block_eager_packets++;
        if (!cut && flits.size() != 5) tb_error($sformatf("data packet of %0d flits", flits.size()));
        if (!cut && !flits[flits.size() - 1][142]) tb_error("data packet without tail");
        for (int i = 0; i + 1 < flits.size(); i++)
          if (flits[i][142]) tb_error("data packet with an early tail");
      end else begin
        block_control_packets++;
        if (flits.size() != 1 || !flits[0][142])
          tb_error($sformatf("control packet of %0d flits or without tail: %s", flits.size(), header_text(h)));
        if (h.pkt_index != 0 || h.pkt_bytes != 0)
          tb_error($sformatf("control packet with pkt_index %0d pkt_bytes %0d: %s", h.pkt_index, h.pkt_bytes,
                             header_text(h)));
      end
      if (cut) begin
        if (by_key.exists(message_key(h.src_node, h.src_core, h.seq))) m = by_key[message_key(h.src_node, h.src_core, h.seq)];
        return m;
      end
      case (h.kind)
        KIND_DATA:    m = inject_data(vc, flits, h);
        KIND_EAGER:   m = inject_eager(vc, flits, h);
        KIND_REQUEST: m = inject_request(vc, h);
        KIND_GRANT, KIND_REFUSE, KIND_REJECT: m = inject_reply(vc, h);
        default: tb_error($sformatf("injected header of unknown kind: %s", header_text(h)));
      endcase
      return m;
    endfunction

    function ni_message inject_request(int vc, ni_header_t h);
      ni_message m;
      longint key;
      key = message_key(h.src_node, h.src_core, h.seq);
      if (h.status != 0) tb_error($sformatf("request with status: %s", header_text(h)));
      if (by_key.exists(key) && by_key[key].from_core) begin
        m = by_key[key];
        if (m.abandoned) begin
          tb_error($sformatf("request after a mesh reset for dropped %s", m.name()));
          return m;
        end
        if (answer_timing_check && (m.grant_delivered || m.reject_delivered) &&
            cycle > m.answer_cycle + REQUEST_QUEUE_SLACK + 30)
          tb_error($sformatf("request repeated %0d cycles after its answer reached the block, %s", cycle - m.answer_cycle,
                             m.name()));
        // A copy sooner than RETRY_DELAY after a refuse left on the timeout, before the refuse arrived.
        if (m.refuse_pending && cycle >= m.refuse_delivered_cycle + retry_delay[m.src_core] - 2) begin
          m.refuse_pending = 0;
        end else if (retry_timing_check && cycle < m.last_request_cycle + req_timeout[m.src_core] - REQUEST_QUEUE_SLACK) begin
          tb_error($sformatf("request repeated %0d cycles after the last with no answer between, REQ_TIMEOUT %0d, %s",
                             cycle - m.last_request_cycle, req_timeout[m.src_core], m.name()));
        end
        // The message lost its eager mark, so its data goes again as a kind 0 packet.
        if (m.eager_packets > 0 && m.requests == 0) m.all_sent = 0;
      end else begin
        m = first_attempt(vc, h, "request");
        if (m == null) return null;
        if (m.eager())
          tb_error($sformatf("request as the first attempt of a message of %0d bytes, which goes eagerly, %s", m.len,
                             m.name()));
      end
      if (h.channel != m.channel || h.len_m1 != m.len - 1 || h.dst_node != m.dst_node || h.dst_core != m.dst_core)
        tb_error($sformatf("repeated request fields changed: %s for %s", header_text(h), m.name()));
      m.requests++;
      m.request_cycles.push_back(cycle);
      tb_note($sformatf("request %0d of %s on vc %0d, previous at %0d", m.requests, m.name(), vc, m.last_request_cycle));
      m.last_request_cycle = cycle;
      return m;
    endfunction

    // Requests and eager packets of different VCs may leave in either order, so the oldest posted message
    // with the header's fields is taken.
    function ni_message first_attempt(int vc, ni_header_t h, string what);
      ni_message m;
      m = null;
      foreach (posted[h.src_core][i]) begin
        ni_message p;
        p = posted[h.src_core][i];
        if (p.dst_node == h.dst_node && p.dst_core == h.dst_core && p.channel == h.channel &&
            p.len - 1 == h.len_m1 && p.vc == vc) begin
          m = p;
          posted[h.src_core].delete(i);
          break;
        end
      end
      if (m == null) begin
        tb_error($sformatf("%s on vc %0d matches no posted descriptor: %s", what, vc, header_text(h)));
        return null;
      end
      if (seq_used[h.src_core][h.seq])
        tb_error($sformatf("core %0d gave seq %0d to a second message", h.src_core, h.seq));
      if (m.first_after_clear && h.seq != 0)
        tb_error($sformatf("core %0d first message after both resets has seq %0d, not 0", h.src_core, h.seq));
      seq_used[h.src_core][h.seq] = 1;
      m.seq = h.seq;
      by_key[message_key(h.src_node, h.src_core, h.seq)] = m;
      return m;
    endfunction

    function ni_message inject_eager(int vc, bit [143:0] flits[$], ni_header_t h);
      ni_message m;
      longint key;
      key = message_key(h.src_node, h.src_core, h.seq);
      if (by_key.exists(key) && by_key[key].from_core) begin
        m = by_key[key];
        tb_error($sformatf("eager packet for a message that already had its first attempt (%0d eager, %0d requests), %s",
                           m.eager_packets, m.requests, m.name()));
        m.eager_packets++;
        return m;
      end
      m = first_attempt(vc, h, "eager packet");
      if (m == null) return null;
      if (!m.eager()) tb_error($sformatf("eager packet for a message of %0d bytes, %s", m.len, m.name()));
      if (h.pkt_index != 0 || h.pkt_bytes != m.len || h.status != 0 || h.len_m1 > EAGER_MAX_BYTES - 1)
        tb_error($sformatf("eager header %s for %s", header_text(h), m.name()));
      if (flits.size() == 5)
        for (int beat = 0; beat < 4; beat++)
          if (flits[beat + 1][127:0] != m.payload(0, beat)) begin
            tb_error($sformatf("eager payload beat %0d: %h, expected %h, %s", beat, flits[beat + 1][127:0],
                               m.payload(0, beat), m.name()));
            break;
          end
      check_order(m, vc);
      m.eager_packets++;
      m.eager_cycle        = inject_head_cycle;
      m.last_request_cycle = inject_head_cycle;
      m.tail_cycle         = cycle;
      m.all_sent           = 1;
      tb_note($sformatf("eager packet of %s on vc %0d", m.name(), vc));
      return m;
    endfunction

    // Eager packets of one slice and VC leave in descriptor order. Data of a message over 64 bytes waits
    // only for its grant, so its order against eager packets and ungranted messages is free.
    function bit order_passed(ni_message m);
      return m.eager_packets > 0 || m.reject_delivered || m.abandoned;
    endfunction

    function void check_order(ni_message m, int vc);
      int core;
      core = m.src_core;
      while (send_order[core][vc].size() != 0 && send_order[core][vc][0] != m && order_passed(send_order[core][vc][0]))
        void'(send_order[core][vc].pop_front());
      foreach (send_order[core][vc][i]) begin
        ni_message p;
        p = send_order[core][vc][i];
        if (p == m) break;
        if (!order_passed(p)) begin
          tb_error($sformatf("eager packet of %s left ahead of the earlier descriptor's %s", m.name(), p.name()));
          break;
        end
      end
    endfunction

    function ni_message inject_reply(int vc, ni_header_t h);
      ni_message m;
      ni_channel ch;
      longint key;
      int core;
      bit exact;
      key  = message_key(h.dst_node, h.dst_core, h.seq);
      core = h.src_core;
      if (!by_key.exists(key)) begin
        tb_error($sformatf("reply for a request that was never delivered: %s", header_text(h)));
        return null;
      end
      m = by_key[key];
      m.replies++;
      tb_note($sformatf("reply %s for %s", header_text(h), m.name()));
      if (m.last_attempt_eager && m.eager_answer < 0) begin
        m.eager_answer = h.kind;
        if (h.kind == KIND_GRANT) eager_grants++;
        if (h.kind == KIND_REFUSE) eager_refusals++;
        if (h.kind == KIND_REJECT) eager_rejects++;
      end
      if (m.dst_core != core || (h.src_node != (m.misrouted ? own_node : m.dst_node) && !m.abandoned) ||
          m.channel != h.channel || m.len - 1 != h.len_m1)
        tb_error($sformatf("reply fields do not match the request: %s for %s", header_text(h), m.name()));
      if (h.kind != KIND_REJECT && h.status != 0) tb_error($sformatf("reply with status: %s", header_text(h)));
      ch = channel[core][m.channel];
      if (!m.abandoned) begin
        if (pending_requests[core] > 0) pending_requests[core]--;
        if (ch != null && ch.pending > 0) ch.pending--;
      end
      release_pending(m);
      foreach (unanswered[core][i])
        if (unanswered[core][i] == m) begin
          unanswered[core].delete(i);
          break;
        end
      if (m.abandoned) begin
        // A request that was still in the mesh at a mesh reset is answered afresh.
        if (h.kind == KIND_GRANT && !m.granted) begin
          m.granted = 1;
          if (ch != null) begin
            ch.wp += m.len;
            ch.tiling_exact = 0;
          end
          m.optional_notify = 1;
          m.expect_status   = STATUS_TIMEOUT;
          notify_expect[core].push_back(m);
        end
        if (h.kind == KIND_REJECT && !m.rejected) begin
          m.rejected        = 1;
          m.reject_status   = h.status;
          m.optional_notify = 1;
          m.expect_status   = h.status;
          if (!m.stale_listed) notify_expect[core].push_back(m);
          m.stale_listed = 1;
        end
        return m;
      end
      exact = ch != null && m.reply_exact && m.delivery_number == ch.deliveries && !channel_uncertain(ch, m);
      case (h.kind)
        KIND_GRANT: begin
          if (m.early_granted && !m.early_grant_seen) begin
            m.early_grant_seen = 1;
          end else if (m.early_notified) begin
            tb_error($sformatf("grant for a message already notified as rejected, %s", m.name()));
          end else if (m.granted) begin
            duplicate_grants++;
            if (m.requests_delivered < 2) tb_error($sformatf("second grant for one request, %s", m.name()));
            // A repeated request that met the entry after it closed opens a second one.
            if (m.notified && !m.phantom && m.epoch != null) begin
              m.phantom         = 1;
              m.epoch.wp_extra += m.len;
              m.epoch.tiling_exact = 0;
              m.optional_notify = 1;
              m.expect_status   = STATUS_TIMEOUT;
              notify_expect[core].push_back(m);
            end
          end else if (m.rejected) begin
            tb_error($sformatf("grant after a reject, %s", m.name()));
          end else begin
            if (!take_grant(m, core, ch, exact)) return m;
          end
        end
        KIND_REFUSE: begin
          // Entries open when the request was taken were granted by now or are still unanswered, and
          // those closed since were popped after the request was delivered.
          int bound;
          bound = open_entries[core] + pending_requests[core] + entries_closed[core] - m.closed_at_delivery;
          refusals++;
          tb_note($sformatf("refuse at core %0d with at most %0d entries open", core, bound));
          // An eager packet that meets an open entry of its own key is refused whatever the table holds.
          if (m.open_key_probe && m.last_attempt_eager) begin
            m.open_key_probe = 0;
            return m;
          end
          if (m.granted && !m.notified) tb_error($sformatf("refuse for a message with an open entry, %s", m.name()));
          if (bound < TABLE_ENTRIES)
            tb_error($sformatf("refuse with at most %0d entries open at core %0d, %s", bound, core, m.name()));
        end
        KIND_REJECT: begin
          if (h.status != STATUS_DISABLED && h.status != STATUS_OVER_LIMIT)
            tb_error($sformatf("reject with status %0d, %s", h.status, m.name()));
          if (m.granted) tb_error($sformatf("reject after a grant, %s", m.name()));
          if (m.early_notified) begin
            if (m.reject_status != h.status)
              tb_error($sformatf("reject status %0d after a notification with status %0d, %s", h.status, m.reject_status, m.name()));
            m.rejected = 1;
          end else if (m.rejected) begin
            if (m.reject_status != h.status) tb_error($sformatf("second reject with another status, %s", m.name()));
          end else begin
            if (h.status == STATUS_DISABLED) begin
              if (ch != null && ch.enabled && (exact || ch.prev_enabled || !channel_uncertain(ch, m)))
                tb_error($sformatf("reject as disabled for an enabled channel, %s", m.name()));
            end else begin
              if (ch == null || (!ch.enabled && !ch.prev_enabled))
                tb_error($sformatf("reject over limit for a disabled channel, %s", m.name()));
              else if (exact && ch.wp + ch.wp_extra + m.len <= ch.size)
                tb_error($sformatf("reject over limit with wp %0d + %0d <= size %0d, %s", ch.wp, m.len, ch.size, m.name()));
            end
            m.rejected      = 1;
            m.reject_status = h.status;
            m.expect_notify = 1;
            m.expect_status = h.status;
            notify_expect[core].push_back(m);
          end
        end
        default: ;
      endcase
      return m;
    endfunction

    // Opens the model's entry for a grant; returns 0 when there is no channel to grant on.
    function bit take_grant(ni_message m, int core, ni_channel ch, bit exact);
      if (ch == null) begin
        tb_error($sformatf("grant for a channel never enabled, %s", m.name()));
        return 0;
      end
      if (exact && !ch.enabled) tb_error($sformatf("grant for a disabled channel, %s", m.name()));
      if (!exact && !ch.enabled && !ch.prev_enabled) tb_error($sformatf("grant for a disabled channel, %s", m.name()));
      if (exact && ch.wp + m.len > ch.size)
        tb_error($sformatf("grant past the limit: wp %0d + %0d > size %0d, %s", ch.wp, m.len, ch.size, m.name()));
      m.granted     = 1;
      m.grant_cycle = cycle;
      m.epoch       = ch;
      ch.wp    += m.len;
      if (ch.wp > ch.max_size_since(m.request_delivered_cycle))
        tb_error($sformatf("reservation reaches %0d, past every size since the request, %s", ch.wp, m.name()));
      m.expect_notify = 1;
      if (m.last_attempt_eager)
        m.expect_status = m.eager_cut ? STATUS_PKT_ERROR : STATUS_OK;
      else
        m.expect_status = (m.cut_packet >= 0 || m.headcut_packet >= 0) ? STATUS_PKT_ERROR :
                          (m.withheld_packet >= 0) ? STATUS_TIMEOUT : STATUS_OK;
      notify_expect[core].push_back(m);
      open_entries[core]++;
      return 1;
    endfunction

    function void release_pending(ni_message m);
      ni_channel ch;
      if (!m.pending_counted) return;
      ch = m.pending_channel;
      ch.pending_bytes -= m.len;
      foreach (ch.pending_messages[i])
        if (ch.pending_messages[i] == m) begin
          ch.pending_messages.delete(i);
          break;
        end
      m.pending_counted = 0;
    endfunction

    function ni_message inject_data(int vc, bit [143:0] flits[$], ni_header_t h);
      ni_message m;
      longint key;
      key = message_key(h.src_node, h.src_core, h.seq);
      if (!by_key.exists(key) || !by_key[key].from_core) begin
        tb_error($sformatf("data packet of no known message: %s", header_text(h)));
        return null;
      end
      m = by_key[key];
      if (m.abandoned) tb_error($sformatf("data packet after a mesh reset for dropped %s", m.name()));
      if (!m.grant_delivered) tb_error($sformatf("data packet before its grant reached the sender, %s", m.name()));
      if (m.rejected) tb_error($sformatf("data packet after a reject, %s", m.name()));
      if (h.pkt_index != m.next_packet)
        tb_error($sformatf("packet index %0d where %0d was due, %s", h.pkt_index, m.next_packet, m.name()));
      if (vc != m.vc) tb_error($sformatf("data packet on vc %0d, %s", vc, m.name()));
      if (h.dst_node != m.dst_node || h.dst_core != m.dst_core || h.channel != m.channel || h.len_m1 != m.len - 1 ||
          h.status != 0 || h.pkt_bytes != m.packet_bytes(h.pkt_index))
        tb_error($sformatf("data header %s for %s", header_text(h), m.name()));
      if (flits.size() == 5) begin
        for (int beat = 0; beat < 4; beat++) begin
          bit [127:0] want;
          want = m.payload(h.pkt_index, beat);
          if (flits[beat + 1][127:0] != want) begin
            tb_error($sformatf("payload beat %0d of packet %0d: %h, expected %h, %s", beat, h.pkt_index,
                               flits[beat + 1][127:0], want, m.name()));
            break;
          end
        end
      end
      if (h.pkt_index == 0 || h.pkt_index + 1 == m.packets()) tb_note($sformatf("data packet %0d of %s", h.pkt_index, m.name()));
      if (m.eager_packets > 0 && m.requests == 0)
        tb_error($sformatf("data packet of an eager message that was never asked for again, %s", m.name()));
      m.tail_cycle  = cycle;
      m.next_packet = h.pkt_index + 1;
      m.packets_seen++;
      if (m.packets_seen == m.packets()) m.all_sent = 1;
      if (m.packets_seen > m.packets()) tb_error($sformatf("more packets than the message has, %s", m.name()));
      return m;
    endfunction

    // EJECTED PACKETS
    function void eject_head(ni_header_t h, ni_message m);
      ni_channel ch;
      if (m == null) return;
      if (h.kind != KIND_DATA) tb_note($sformatf("delivered %s for %s", header_text(h), m.name()));
      case (h.kind)
        KIND_REQUEST, KIND_EAGER: begin
          m.requests_delivered++;
          m.request_delivered_cycle = cycle;
          m.last_attempt_eager      = h.kind == KIND_EAGER;
          if (h.kind == KIND_EAGER) begin
            m.eager_delivered++;
            if (latency_tracking) begin
              if (latency_left[h.dst_core] > 0)
                tb_error($sformatf("latency run: a packet for core %0d arrived with another in flight", h.dst_core));
              latency_head[h.dst_core]     = cycle;
              latency_left[h.dst_core]     = h.pkt_bytes;
              latency_is_eager[h.dst_core] = 1;
            end
          end else if (m.first_request_delivered < 0) begin
            m.first_request_delivered = cycle;
          end
          // A request of a message dropped by a mesh reset may still be answered with a reject.
          if (m.abandoned && !m.stale_listed) begin
            m.stale_listed    = 1;
            m.optional_notify = 1;
            m.expect_status   = STATUS_DISABLED;
            notify_expect[h.dst_core].push_back(m);
          end
          if (m.replies >= m.requests_delivered - 1) m.closed_at_delivery = entries_closed[h.dst_core];
          if (m.abandoned) return;
          pending_requests[h.dst_core]++;
          if (!(m inside {unanswered[h.dst_core]})) unanswered[h.dst_core].push_back(m);
          ch = channel[h.dst_core][h.channel];
          if (ch != null) begin
            m.reply_exact     = ch.pending == 0;
            ch.deliveries++;
            m.delivery_number = ch.deliveries;
            ch.pending++;
            if (!m.pending_counted && !m.granted && !m.rejected && !m.notified) begin
              m.pending_counted = 1;
              m.pending_channel = ch;
              ch.pending_bytes += m.len;
              ch.pending_messages.push_back(m);
            end
          end
        end
        KIND_GRANT: begin
          if (!m.grant_delivered) m.answer_cycle = cycle;
          m.grant_delivered = 1;
        end
        KIND_REFUSE: begin
          m.refuse_delivered_cycle = cycle;
          m.refuse_pending         = 1;
        end
        KIND_REJECT: begin
          if (!m.reject_delivered) m.answer_cycle = cycle;
          m.reject_delivered = 1;
        end
        KIND_DATA: begin
          if (latency_tracking) begin
            if (latency_left[h.dst_core] > 0)
              tb_error($sformatf("latency run: a packet for core %0d arrived with another in flight", h.dst_core));
            latency_head[h.dst_core]     = cycle;
            latency_left[h.dst_core]     = h.pkt_bytes;
            latency_is_eager[h.dst_core] = 0;
          end
        end
        default: ;
      endcase
    endfunction

    // WRITES
    function void write(int core, longint addr, bit [127:0] data, bit [15:0] strb);
      longint line;
      bit outside, twice, late;
      if ((addr & 15) != 0) tb_error($sformatf("core %0d write address %h not 16-byte aligned", core, addr));
      if (strb == 0) tb_error($sformatf("core %0d write to %h with no strobe", core, addr));
      line = addr >> 4;
      if (!shadow[core].data.exists(line)) begin
        shadow[core].data[line]    = '0;
        shadow[core].written[line] = '0;
      end
      for (int i = 0; i < 16; i++) begin
        if (!strb[i]) continue;
        if (!byte_reserved(core, addr + i)) outside = 1;
        if (shadow[core].written[line][i]) twice = 1;
        if (shadow[core].frozen.exists(line) && shadow[core].frozen[line][i]) late = 1;
        shadow[core].data[line][8*i +: 8] = data[8*i +: 8];
        shadow[core].written[line][i]     = 1'b1;
      end
      last_write_cycle[core] = cycle;
      if (outside) tb_error($sformatf("core %0d write %h strobes %h outside reserved space", core, addr, strb));
      if (twice) tb_error($sformatf("core %0d write %h strobes %h writes a byte a second time", core, addr, strb));
      if (late) tb_error($sformatf("core %0d write %h strobes %h after its message was notified", core, addr, strb));
      if (latency_tracking && latency_left[core] > 0) begin
        latency_left[core] -= $countones(strb);
        if (latency_left[core] <= 0) begin
          int latency;
          latency = int'(cycle - latency_head[core]);
          latency_samples++;
          if (latency > latency_max) latency_max = latency;
          latency_samples_kind[latency_is_eager[core]]++;
          if (latency > latency_max_kind[latency_is_eager[core]]) latency_max_kind[latency_is_eager[core]] = latency;
          latency_left[core] = 0;
        end
      end
    endfunction

    function bit byte_reserved(int core, longint addr);
      foreach (epochs[core][i])
        if (epochs[core][i].holds(addr)) return 1;
      return 0;
    endfunction

    // COMPLETIONS
    function void completion(int core, bit [63:0] data);
      if (data[63]) notification(core, data);
      else send_completion(core, data);
    endfunction

    function void send_completion(int core, bit [63:0] data);
      ni_message m;
      int tag, status, expected;
      tag    = int'(data[5:0]);
      status = int'(data[62:60]);
      send_completions++;
      if (data[59:6] != 0) tb_error($sformatf("core %0d send completion %h with bits set outside status and tag", core, data));
      m = tags[core][tag];
      if (m == null) begin
        tb_error($sformatf("tag assertion: core %0d completion for tag %0d, which has no outstanding post", core, tag));
        return;
      end
      expected = m.reserved_bits != 0 ? STATUS_BAD_DESC : m.reject_delivered ? m.reject_status : STATUS_OK;
      if (status != expected)
        tb_error($sformatf("core %0d tag %0d completed with status %0d, expected %0d, %s", core, tag, status, expected, m.name()));
      if (status == STATUS_OK && (!m.grant_delivered || m.packets() - m.packets_seen > 2))
        tb_error($sformatf("core %0d tag %0d completed with %0d of %0d packets injected, grant %0d, %s", core, tag,
                           m.packets_seen, m.packets(), m.grant_delivered, m.name()));
      if (status == STATUS_OK && m.eager() && m.eager_packets == 0)
        tb_error($sformatf("core %0d tag %0d completed with status 0 and no eager packet sent, %s", core, tag, m.name()));
      tags[core][tag]  = null;
      m.send_completed = 1;
      m.send_completion_cycle = cycle;
    endfunction

    function void notification(int core, bit [63:0] data);
      int status, len_m1, offset, src_node, src_core, index;
      ni_message found;
      int found_at;
      string why;
      status   = int'(data[62:60]);
      len_m1   = int'(data[48:35]);
      offset   = int'(data[34:17]);
      src_node = int'(data[16:11]);
      src_core = int'(data[10:8]);
      index    = int'(data[7:0]);
      notifications++;
      status_seen[status]++;
      if (data[59:49] != 0) tb_error($sformatf("core %0d notification %h with reserved bits set", core, data));
      found    = null;
      found_at = -1;
      why      = "no message expected with these fields";
      foreach (notify_expect[core][i]) begin
        ni_message m;
        string reason;
        m = notify_expect[core][i];
        if (m.src_node != src_node || m.src_core != src_core || m.channel != index || m.len - 1 != len_m1) continue;
        if (m.timeout_race && (status == STATUS_OK || status == STATUS_TIMEOUT)) m.expect_status = status;
        if (m.expect_status != status) begin
          why = $sformatf("status %0d where %0d was expected for %s", status, m.expect_status, m.name());
          continue;
        end
        reason = notified_data_problem(core, m, offset);
        if (reason != "") begin
          why = reason;
          continue;
        end
        found    = m;
        found_at = i;
        break;
      end
      if (found == null && (status == STATUS_OK || status == STATUS_PKT_ERROR)) begin
        // A granted eager packet may be written and notified before its grant leaves the block.
        foreach (unanswered[core][i]) begin
          ni_message m;
          ni_channel ch;
          m = unanswered[core][i];
          if (m.src_node != src_node || m.src_core != src_core || m.channel != index || m.len - 1 != len_m1 ||
              !m.last_attempt_eager || m.granted || m.rejected || m.early_notified) continue;
          ch = channel[core][m.channel];
          if (!take_grant(m, core, ch, ch != null && m.reply_exact && m.delivery_number == ch.deliveries &&
                          !channel_uncertain(ch, m))) continue;
          m.early_granted = 1;
          found_at = notify_expect[core].size() - 1;
          if (m.expect_status != status) begin
            why = $sformatf("status %0d where %0d was expected for %s", status, m.expect_status, m.name());
            break;
          end
          why = notified_data_problem(core, m, offset);
          if (why == "") found = m;
          break;
        end
        if (found == null && found_at >= 0) begin
          tb_error($sformatf("core %0d notification %h before the grant left the block: %s", core, data, why));
          return;
        end
      end
      if (found == null && (status == STATUS_DISABLED || status == STATUS_OVER_LIMIT)) begin
        // The notification of a reject may be popped before the reject leaves the block.
        foreach (unanswered[core][i]) begin
          ni_message m;
          m = unanswered[core][i];
          if (m.src_node == src_node && m.src_core == src_core && m.channel == index && m.len - 1 == len_m1 &&
              !m.early_notified && !m.granted) begin
            m.early_notified = 1;
            m.notifications++;
            m.reject_status  = status;
            m.expect_status  = status;
            m.notified       = 1;
            m.notify_cycle   = cycle;
            m.notify_offset  = offset;
            return;
          end
        end
      end
      if (found == null) begin
        tb_error($sformatf("core %0d notification %h (status %0d src %0d.%0d ch %0d len %0d offset %0d): %s", core, data,
                           status, src_node, src_core, index, len_m1 + 1, offset, why));
        return;
      end
      notify_expect[core].delete(found_at);
      found.notifications++;
      found.notified      = 1;
      found.notify_cycle  = cycle;
      found.notify_offset = offset;
      if (status == STATUS_DISABLED || status == STATUS_OVER_LIMIT) return;
      if (found.granted && open_entries[core] > 0) open_entries[core]--;
      if (found.granted) entries_closed[core]++;
      if (found.granted && found.epoch != null) begin
        ni_channel ch;
        ch = found.epoch;
        foreach (ch.region_low[i])
          if (offset < ch.region_high[i] && offset + found.len > ch.region_low[i])
            tb_error($sformatf("core %0d ch %0d notified region %0d+%0d overlaps %0d..%0d", core, index, offset,
                               found.len, ch.region_low[i], ch.region_high[i]));
        ch.region_low.push_back(offset);
        ch.region_high.push_back(offset + found.len);
        shadow[core].freeze(ch.base + offset, ch.base + offset + found.len);
      end
    endfunction

    // Why the memory does not hold message m at offset, or "" when it does.
    function string notified_data_problem(int core, ni_message m, int offset);
      ni_channel ch;
      longint base;
      if (!m.granted || m.expect_status == STATUS_DISABLED || m.expect_status == STATUS_OVER_LIMIT) return "";
      ch = m.epoch;
      if (ch == null) return "";
      if (m.phantom && m.notified) return "";
      if (offset < ch.start || offset + m.len > ch.reserved_high())
        return $sformatf("offset %0d outside the reserved %0d..%0d for %s", offset, ch.start, ch.reserved_high(), m.name());
      base = ch.base + offset;
      for (int i = 0; i < m.len; i++) begin
        int packet;
        bit arrived;
        packet  = i / 64;
        arrived = m.expect_status == STATUS_OK || (packet < m.packet_arrived.size() && m.packet_arrived[packet]);
        // A timed-out entry closed before its withheld packet was looked up, so that packet is discarded
        if (m.timeout_race && packet == m.withheld_packet) arrived = m.expect_status == STATUS_OK;
        if (arrived) begin
          if (!shadow[core].byte_written(base + i))
            return $sformatf("byte %0d at %h not written before the notification of %s", i, base + i, m.name());
          if (shadow[core].byte_at(base + i) != m.data_byte(i))
            return $sformatf("byte %0d at %h is %h, expected %h, %s", i, base + i, shadow[core].byte_at(base + i),
                             m.data_byte(i), m.name());
        end else if (shadow[core].byte_written(base + i)) begin
          return $sformatf("byte %0d at %h of a discarded packet was written, %s", i, base + i, m.name());
        end
      end
      return "";
    endfunction

    // RESETS
    function void mesh_reset();
      for (int c = 0; c < NUM_CORES; c++) begin
        for (int t = 0; t < 64; t++) tags[c][t] = null;
        posted[c].delete();
        send_order[c][0].delete();
        send_order[c][1].delete();
        foreach (notify_expect[c][i]) notify_expect[c][i].abandoned = 1;
        notify_expect[c].delete();
        epochs[c].delete();
        for (int k = 0; k < 256; k++)
          if (channel[c][k] != null) begin
            channel[c][k].enabled      = 0;
            channel[c][k].prev_enabled = 0;
            channel[c][k].pending      = 0;
            channel[c][k].pending_bytes = 0;
            channel[c][k].pending_messages.delete();
            channel[c][k].tiling_exact = 0;
          end
        open_entries[c]     = 0;
        pending_requests[c] = 0;
        unanswered[c].delete();
        req_timeout[c]      = 512;
        retry_delay[c]      = 16;
        latency_left[c]     = 0;
      end
      foreach (by_key[key]) by_key[key].pending_counted = 0;
      foreach (by_key[key]) begin
        ni_message m;
        m = by_key[key];
        if (!(m.notified || (m.from_core && m.send_completed && m.all_sent && m.dst_node != own_node) || m.survives_reset))
          m.abandoned = 1;
      end
      own_node = 0;
    endfunction

    function void both_reset();
      mesh_reset();
      by_key.delete();
      for (int c = 0; c < NUM_CORES; c++) begin
        for (int s = 0; s < 65536; s++) seq_used[c][s] = 0;
        seq_from_zero[c] = 1;
      end
    endfunction

    // PERIODIC CHECKS
    function void tick();
      if ((cycle & 63) != 0) return;
      for (int c = 0; c < NUM_CORES; c++)
        for (int t = 0; t < 64; t++)
          if (tags[c][t] != null && !tag_late[c][t] && cycle - tags[c][t].post_cycle > tag_window) begin
            tb_error($sformatf("tag assertion: core %0d tag %0d did not complete within %0d cycles, %s", c, t,
                               tag_window, tags[c][t].name()));
            tag_late[c][t] = 1;
          end
    endfunction

    // QUIESCENCE AND FINAL CHECKS
    function int outstanding();
      int n;
      n = 0;
      for (int c = 0; c < NUM_CORES; c++) begin
        for (int t = 0; t < 64; t++) if (tags[c][t] != null) n++;
        if (!overflow_allowed[c])
          foreach (notify_expect[c][i]) if (!notify_expect[c][i].optional_notify) n++;
      end
      return n;
    endfunction

    function void final_check();
      for (int c = 0; c < NUM_CORES; c++) begin
        for (int t = 0; t < 64; t++)
          if (tags[c][t] != null)
            tb_error($sformatf("core %0d tag %0d never completed, %s", c, t, tags[c][t].name()));
        if (!overflow_allowed[c])
          foreach (notify_expect[c][i])
            if (!notify_expect[c][i].optional_notify)
              tb_error($sformatf("core %0d never notified %s (status %0d expected)", c, notify_expect[c][i].name(),
                                 notify_expect[c][i].expect_status));
        if (posted[c].size() != 0)
          tb_error($sformatf("core %0d has %0d posted messages that never requested", c, posted[c].size()));
        foreach (epochs[c][i]) check_tiling(epochs[c][i]);
      end
      foreach (by_key[key]) begin
        ni_message m;
        m = by_key[key];
        if (m.from_core && m.grant_delivered && !m.all_sent && !m.abandoned)
          tb_error($sformatf("granted message never fully injected: %0d of %0d packets, %s", m.packets_seen,
                             m.packets(), m.name()));
      end
    endfunction

    function void check_tiling(ni_channel ch);
      int low[$], high[$];
      int at;
      if (!ch.tiling_exact || overflow_allowed[ch.core]) return;
      foreach (ch.region_low[i]) begin
        low.push_back(ch.region_low[i]);
        high.push_back(ch.region_high[i]);
      end
      at = ch.start;
      while (low.size() != 0) begin
        int pick;
        pick = -1;
        foreach (low[i]) if (low[i] == at) pick = i;
        if (pick < 0) begin
          tb_error($sformatf("core %0d ch %0d reserved space has a gap at offset %0d", ch.core, ch.index, at));
          return;
        end
        at = high[pick];
        low.delete(pick);
        high.delete(pick);
      end
      if (at != ch.wp)
        tb_error($sformatf("core %0d ch %0d notified messages end at %0d, reservations at %0d", ch.core, ch.index, at, ch.wp));
    endfunction
  endclass

endpackage
