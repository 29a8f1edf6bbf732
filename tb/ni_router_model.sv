`timescale 1ns/1ps
package ni_router_model_pkg;
  import ni_tb_pkg::*;
  import ni_ref_model_pkg::*;

  typedef struct packed {
    bit         inj_valid;
    bit         inj_vc;
    bit [143:0] inj_flit;
    bit [1:0]   ej_credit;
  } ni_rt_out_t;

  typedef struct packed {
    bit [1:0]   inj_credit;
    bit         ej_valid;
    bit         ej_vc;
    bit [143:0] ej_flit;
  } ni_rt_in_t;

  class ni_packet;
    bit [143:0] flits[$];
    ni_header_t header;
    ni_message  msg;
    int         vc;
    longint     due;
    bit         control;
    bit         stale;       // rest of a packet cut by a mesh reset, with no head
    bit         good;        // whole packet, tail without err

    function new();
    endfunction
  endclass

  class ni_router_model;
    ni_ref_model reference;
    ni_rng       rng;

    // reset
    longint      release_cycle;
    longint      block_rise_cycle;
    int          startup_seen[2];
    bit          startup_checked;

    // inject side: the router's input buffer
    int          inj_credits[2];      // credits the block holds
    int          inj_buffer[2];
    longint      credit_due[2][$];
    bit [143:0]  inj_open[2][$];
    int          drain_percent[2];
    bit          drain_stop[2];
    bit          credit_hold[2];      // inject credits kept back from the block
    int          credit_delay;

    // eject side
    int          ej_credits[2];
    int          ej_credits_incoming[2];   // pulses seen at the pin and not yet usable
    longint      ej_credit_due[2][$];
    int          ej_credit_delay;          // cycles from a credit pulse at the pin to the first flit it pays for
    longint      ej_flit_cycles[2][$];     // pin cycles of flits whose credits are still out
    int          ej_return_min[2];         // fewest cycles from a flit at the pin to its credit pulse
    ni_packet    in_flight[$];
    ni_packet    ej_queue[2][$];
    ni_packet    ej_active[2];
    int          ej_pos[2];
    int          reorder_window;
    int          idle_percent;
    int          last_vc;
    longint      control_due[2];
    int          stale_sent;
    bit          ej_stop[2];

    // held packets of one channel, released by the test in its own order
    bit          hold_on;
    int          hold_core;
    int          hold_channel;
    ni_packet    held[$];

    // remote ends
    int          mesh_delay_min;
    int          mesh_delay_max;
    int          reply_delay_min;
    int          reply_delay_max;
    int          refuse_percent;
    int          reject_percent;
    int          drop_percent;
    int          max_refusals;
    int          retry_min;
    int          retry_max;
    int          remote_timeout;
    int          later_packet_delay;
    int          packet_spacing;
    ni_message   waiting[$];
    int          remote_seq[longint];
    ni_packet    remote_pending[$];   // data of remote senders, let into the mesh as the eject queue allows
    int          backlog_limit;

    // counts
    longint      inj_flits;
    longint      ej_flits;
    longint      inj_flits_vc[2];
    longint      ej_flits_vc[2];
    longint      inj_data_flits;
    longint      ej_data_flits;
    longint      inj_data_packets;
    longint      ej_data_packets;
    bit          inj_open_data[2];
    longint      inj_head_cycle[2];
    longint      inj_request_flits;
    longint      inj_eager_packets;
    longint      ej_eager_packets;
    int          remote_data_packets;
    int          loopback_packets;
    int          cut_packets;

    function new(ni_ref_model model, longint unsigned seed);
      reference          = model;
      rng                = new(seed * 7 + 5);
      drain_percent      = '{100, 100};
      credit_delay       = 1;
      ej_credit_delay    = 1;
      ej_return_min      = '{1000000, 1000000};
      reorder_window     = 4;
      mesh_delay_min     = 2;
      mesh_delay_max     = 20;
      reply_delay_min    = 2;
      reply_delay_max    = 12;
      max_refusals       = 3;
      retry_min          = 20;
      retry_max          = 60;
      remote_timeout     = 3000;
      backlog_limit      = 10;
      release_cycle      = 64'h7fffffffffffffff;
    endfunction

    function bit active();
      return cycle >= release_cycle;
    endfunction

    // RESETS
    // The link logic on both sides takes rst_n. A packet the block was injecting is ended with an err
    // tail, and the rest of a packet being ejected is still delivered after the reset.
    function void reset_assert(longint planned_release, bit both);
      release_cycle = planned_release;
      for (int v = 0; v < 2; v++) begin
        if (inj_open[v].size() != 0 && !both) begin
          bit [143:0] flits[$];
          flits = inj_open[v];
          inject_packet(v, flits, 1);
          cut_packets++;
        end
        inj_open[v].delete();
        inj_buffer[v]  = 0;
        inj_credits[v] = 0;
        credit_due[v].delete();
        ej_credits[v]          = 0;
        ej_credits_incoming[v] = 0;
        ej_credit_due[v].delete();
        ej_flit_cycles[v].delete();
        startup_seen[v]        = 0;
        if (ej_active[v] != null && !both) begin
          ni_packet rest;
          rest       = new();
          rest.vc    = v;
          rest.stale = 1;
          for (int k = ej_pos[v]; k < ej_active[v].flits.size(); k++) rest.flits.push_back(ej_active[v].flits[k]);
          if (rest.flits.size() != 0) ej_queue[v].push_front(rest);
        end
        ej_active[v] = null;
        ej_pos[v]    = 0;
      end
      // A remote sender in another cluster may keep its message over the block's reset.
      begin
        ni_message keep[$];
        foreach (waiting[i])
          if (waiting[i].survives_reset && !both) keep.push_back(waiting[i]);
          else waiting[i].abandoned = 1;
        waiting = keep;
      end
      foreach (held[i]) ej_queue[held[i].vc].push_back(held[i]);
      held.delete();
      hold_on         = 0;
      stale_sent      = 0;
      startup_checked = 0;
      if (both) begin
        remote_pending.delete();
        in_flight.delete();
        ej_queue[0].delete();
        ej_queue[1].delete();
      end
    endfunction

    function void block_rise(longint rise_cycle);
      block_rise_cycle = rise_cycle;
    endfunction

    // REMOTE SENDERS
    function void send_remote(ni_message m, int delay = 1);
      longint source;
      source = message_key(m.src_node, m.src_core, 0);
      if (!remote_seq.exists(source)) remote_seq[source] = rng.range(0, 65535);
      m.from_core = 0;
      m.seq       = remote_seq[source] & 16'hffff;
      m.serial    = m.seq;
      remote_seq[source]++;
      reference.by_key[message_key(m.src_node, m.src_core, m.seq)] = m;
      m.waiting_reply = 1;
      waiting.push_back(m);
      if (m.eager() && !m.force_request) enqueue_eager(m, delay);
      else enqueue_request(m, delay);
    endfunction

    // A remote sender's eager packet enters the mesh as its data would, so it waits for the eject backlog.
    function void enqueue_eager(ni_message m, int delay = 1);
      ni_packet p;
      p     = eager_packet(m);
      p.due = delay;
      remote_pending.push_back(p);
      m.eager_packets++;
      // the timer starts once the packet enters the mesh
      m.retry_due = 64'h7fffffffffffffff;
    endfunction

    function ni_packet eager_packet(ni_message m);
      ni_packet p;
      p        = new();
      p.header = m.header(KIND_EAGER, 0);
      p.msg    = m;
      p.vc     = m.vc;
      p.good   = !m.eager_cut;
      p.flits.push_back(make_flit(1, 0, 0, pack_header(p.header)));
      for (int beat = 0; beat < 4; beat++) begin
        if (m.eager_cut && beat == 2) break;
        p.flits.push_back(make_flit(0, beat == 3, 0, m.payload(0, beat)));
      end
      if (m.eager_cut) p.flits.push_back(make_flit(0, 1, 1, '0));
      return p;
    endfunction

    // A packet of the given flits, sent as is.
    function ni_packet raw_packet(ni_header_t h, ni_message m, int vc, bit [143:0] flits[$], int delay);
      ni_packet p;
      p        = new();
      p.header = h;
      p.msg    = m;
      p.vc     = vc;
      p.flits  = flits;
      p.due    = cycle + delay;
      in_flight.push_back(p);
      return p;
    endfunction

    function void enqueue_request(ni_message m, int delay = 1);
      void'(control_packet(m.header(KIND_REQUEST, 0), m, m.vc, delay));
      m.requests++;
      m.retry_due = cycle + remote_timeout;
    endfunction

    function ni_packet control_packet(ni_header_t h, ni_message m, int vc, int delay);
      ni_packet p;
      p         = new();
      p.header  = h;
      p.msg     = m;
      p.vc      = vc;
      p.control = 1;
      p.good    = 1;
      p.flits.push_back(make_flit(1, 1, 0, pack_header(h)));
      p.due = cycle + delay;
      if (p.due < control_due[vc]) p.due = control_due[vc];
      control_due[vc] = p.due;
      in_flight.push_back(p);
      return p;
    endfunction

    function ni_packet data_packet(ni_message m, int index);
      ni_packet p;
      p         = new();
      p.header  = m.header(KIND_DATA, index);
      p.msg     = m;
      p.vc      = m.vc;
      p.good    = index != m.cut_packet && index != m.headcut_packet;
      p.flits.push_back(make_flit(1, 0, 0, pack_header(p.header)));
      for (int beat = 0; beat < 4; beat++) begin
        if ((index == m.cut_packet || index == m.headcut_packet) && beat == 2) break;
        p.flits.push_back(make_flit(0, beat == 3, 0, m.payload(index, beat)));
      end
      if (index == m.cut_packet) p.flits.push_back(make_flit(0, 1, 1, '0));
      return p;
    endfunction

    function void queue_remote_data(ni_message m);
      for (int index = 0; index < m.packets(); index++) begin
        ni_packet p;
        if (index == m.withheld_packet) continue;
        p     = data_packet(m, index);
        p.due = rng.range(mesh_delay_min, mesh_delay_max) + (index > 0 ? later_packet_delay : 0) +
                index * packet_spacing;
        remote_pending.push_back(p);
      end
    endfunction

    function void release_withheld(ni_message m);
      ni_packet p;
      p     = data_packet(m, m.withheld_packet);
      p.due = cycle + 1;
      in_flight.push_back(p);
    endfunction

    function void remote_sender_reply(ni_message m, ni_header_t h);
      if (m == null || m.from_core || m.abandoned) return;
      case (h.kind)
        KIND_GRANT: begin
          if (!m.data_queued) begin
            m.data_queued   = 1;
            m.waiting_reply = 0;
            // A grant before any request answers the eager packet, which carried the data.
            if (m.requests != 0) queue_remote_data(m);
          end
        end
        KIND_REFUSE: begin
          if (!m.data_queued) m.retry_due = cycle + rng.range(retry_min, retry_max);
        end
        KIND_REJECT: m.waiting_reply = 0;
        default: ;
      endcase
    endfunction

    // REMOTE RECEIVERS
    function void remote_receiver(ni_message m, ni_header_t h, int vc);
      ni_header_t r;
      if (m == null || m.abandoned) return;
      if (m.requests + m.eager_packets == 1 && m.replies == 0 && m.drops == 0 && m.refusals == 0 &&
          rng.chance(reject_percent))
        m.remote_reject = rng.chance(50) ? STATUS_DISABLED : STATUS_OVER_LIMIT;
      r          = h;
      r.dst_node = h.src_node;
      r.dst_core = h.src_core;
      r.src_node = h.dst_node;
      r.src_core = h.dst_core;
      r.status   = 0;
      if (m.remote_granted) begin
        r.kind = KIND_GRANT;
      end else if (m.drops < 2 && rng.chance(drop_percent)) begin
        m.drops++;
        return;
      end else if (m.remote_reject != 0) begin
        r.kind          = KIND_REJECT;
        r.status        = m.remote_reject;
        m.rejected      = 1;
        m.reject_status = m.remote_reject;
      end else if (m.refusals < max_refusals && rng.chance(refuse_percent)) begin
        r.kind = KIND_REFUSE;
        m.refusals++;
      end else begin
        r.kind           = KIND_GRANT;
        m.remote_granted = 1;
      end
      void'(control_packet(r, m, vc, rng.range(reply_delay_min, reply_delay_max)));
    endfunction

    // INJECT SIDE
    function void inject_packet(int vc, bit [143:0] flits[$], bit cut);
      ni_header_t h;
      ni_message  m;
      m = reference.check_inject(vc, flits, cut, h);
      if (cut) flits.push_back(make_flit(0, 1, 1, '0));
      if (h.dst_node == reference.own_node) begin
        ni_packet p;
        loopback_packets++;
        if (h.kind != KIND_DATA && h.kind != KIND_EAGER && !cut) begin
          void'(control_packet(h, m, vc, rng.range(reply_delay_min, reply_delay_max)));
        end else begin
          p        = new();
          p.flits  = flits;
          p.header = h;
          p.msg    = m;
          p.vc     = vc;
          p.good   = !cut;
          p.due    = cycle + rng.range(mesh_delay_min, mesh_delay_max);
          in_flight.push_back(p);
        end
        return;
      end
      if (cut) return;
      case (h.kind)
        KIND_REQUEST: remote_receiver(m, h, vc);
        KIND_EAGER: begin
          remote_data_packets++;
          remote_receiver(m, h, vc);
        end
        KIND_DATA:    remote_data_packets++;
        KIND_GRANT, KIND_REFUSE, KIND_REJECT: remote_sender_reply(m, h);
        default: ;
      endcase
    endfunction

    function void inject_flit(int vc, bit [143:0] f);
      inj_flits++;
      inj_flits_vc[vc]++;
      if (inj_credits[vc] <= 0) tb_error($sformatf("flit injected on vc %0d without a credit", vc));
      else inj_credits[vc]--;
      inj_buffer[vc]++;
      if (f[143]) begin
        if (inj_open[vc].size() != 0) begin
          tb_error($sformatf("head injected on vc %0d inside an open packet", vc));
          inj_open[vc].delete();
        end
      end else if (inj_open[vc].size() == 0) begin
        tb_error($sformatf("payload flit injected on vc %0d with no open packet", vc));
        return;
      end
      if (f[143]) begin
        inj_head_cycle[vc] = cycle;
        inj_open_data[vc]  = f[127:124] == 4'(KIND_DATA) || f[127:124] == 4'(KIND_EAGER);
        if (inj_open_data[vc]) inj_data_packets++;
        if (f[127:124] == 4'(KIND_EAGER)) inj_eager_packets++;
        if (f[127:124] == 4'(KIND_REQUEST)) inj_request_flits++;
      end
      if (inj_open_data[vc]) inj_data_flits++;
      inj_open[vc].push_back(f);
      if (f[142] || inj_open[vc].size() == 5) begin
        bit [143:0] flits[$];
        flits = inj_open[vc];
        inj_open[vc].delete();
        reference.inject_head_cycle = inj_head_cycle[vc];
        inject_packet(vc, flits, 0);
      end
    endfunction

    // EJECT SIDE
    function int select_packet(int vc);
      int candidates[$];
      foreach (ej_queue[vc][k]) begin
        ni_packet p;
        p = ej_queue[vc][k];
        if (p.control || p.stale) begin
          if (candidates.size() == 0) return k;
          break;
        end
        candidates.push_back(k);
        if (candidates.size() >= reorder_window) break;
      end
      if (candidates.size() == 0) return -1;
      return candidates[rng.range(0, candidates.size() - 1)];
    endfunction

    // A remote sender's packets enter the mesh only while the eject queue of their VC is short, so that
    // replies are not held behind an unbounded backlog.
    function void pump_remote();
      int queued[2];
      ni_packet later[$];
      if (remote_pending.size() == 0) return;
      queued[0] = ej_queue[0].size();
      queued[1] = ej_queue[1].size();
      foreach (in_flight[k]) if (!in_flight[k].control) queued[in_flight[k].vc]++;
      foreach (remote_pending[k]) begin
        ni_packet p;
        p = remote_pending[k];
        if (queued[p.vc] < backlog_limit && !p.msg.abandoned) begin
          if (p.header.kind == KIND_EAGER) p.msg.retry_due = cycle + p.due + remote_timeout;
          p.due = cycle + p.due;
          in_flight.push_back(p);
          queued[p.vc]++;
        end else if (!p.msg.abandoned) begin
          later.push_back(p);
        end
      end
      remote_pending = later;
    endfunction

    function void deliver_due();
      ni_packet later[$];
      if (in_flight.size() == 0) return;
      foreach (in_flight[k]) begin
        ni_packet p;
        p = in_flight[k];
        if (p.due > cycle) begin
          later.push_back(p);
        end else if (hold_on && !p.control && p.header.kind == KIND_DATA && p.header.dst_core == hold_core &&
                     p.header.channel == hold_channel && p.header.dst_node == reference.own_node) begin
          held.push_back(p);
        end else begin
          ej_queue[p.vc].push_back(p);
        end
      end
      in_flight = later;
    endfunction

    function void release_held(int order[$]);
      foreach (order[k]) ej_queue[held[order[k]].vc].push_back(held[order[k]]);
      held.delete();
      hold_on = 0;
    endfunction

    function void eject_flit(int vc, output bit [143:0] f);
      ni_packet p;
      p = ej_active[vc];
      f = p.flits[ej_pos[vc]];
      if (ej_pos[vc] == 0 && !p.stale) reference.eject_head(p.header, p.msg);
      if (p.stale) stale_sent++;
      if (!p.control && !p.stale && (p.header.kind == KIND_DATA || p.header.kind == KIND_EAGER)) begin
        ej_data_flits++;
        if (ej_pos[vc] == 0) ej_data_packets++;
        if (ej_pos[vc] == 0 && p.header.kind == KIND_EAGER) ej_eager_packets++;
      end
      ej_flit_cycles[vc].push_back(cycle);
      ej_pos[vc]++;
      ej_credits[vc]--;
      ej_flits++;
      ej_flits_vc[vc]++;
      if (ej_pos[vc] == p.flits.size()) begin
        if (p.good && p.msg != null && (p.header.kind == KIND_DATA || p.header.kind == KIND_EAGER)) begin
          if (p.msg.packet_arrived.size() < p.msg.packets()) p.msg.packet_arrived = new[p.msg.packets()] (p.msg.packet_arrived);
          p.msg.packet_arrived[p.header.pkt_index] = 1;
        end
        ej_active[vc] = null;
        ej_pos[vc]    = 0;
      end
    endfunction

    function int queued_packets();
      return in_flight.size() + ej_queue[0].size() + ej_queue[1].size() + held.size() + remote_pending.size() +
             (ej_active[0] != null) + (ej_active[1] != null);
    endfunction

    function int waiting_remote();
      int n;
      n = 0;
      foreach (waiting[i]) if (waiting[i].waiting_reply && !waiting[i].abandoned) n++;
      return n;
    endfunction

    function bit eject_mid_packet();
      return (ej_active[0] != null && ej_pos[0] > 0) || (ej_active[1] != null && ej_pos[1] > 0);
    endfunction

    function bit inject_mid_packet();
      return inj_open[0].size() != 0 || inj_open[1].size() != 0;
    endfunction

    // CYCLE
    function void step(ni_rt_out_t o, output ni_rt_in_t i);
      int choice[2];
      bit can[2];
      i = '0;
      if (!active()) return;

      // start-up credits
      if (cycle == release_cycle + CREDIT_START_DELAY)
        for (int v = 0; v < 2; v++)
          for (int k = 0; k < RT_DEPTH; k++) credit_due[v].push_back(cycle + k);

      // injected flit, paid for by a credit pulse of an earlier cycle
      if (o.inj_valid) inject_flit(int'(o.inj_vc), o.inj_flit);

      // drain and return credits
      for (int v = 0; v < 2; v++) begin
        if (inj_buffer[v] > 0 && !drain_stop[v] && rng.chance(drain_percent[v])) begin
          inj_buffer[v]--;
          credit_due[v].push_back(cycle + credit_delay);
        end
        if (credit_due[v].size() != 0 && credit_due[v][0] <= cycle && !credit_hold[v]) begin
          void'(credit_due[v].pop_front());
          i.inj_credit[v] = 1;
          inj_credits[v]++;
          if (inj_credits[v] > RT_DEPTH) tb_error("router model gave more credits than its depth");
        end
      end

      // eject credits from the block, usable ej_credit_delay cycles after the pulse
      for (int v = 0; v < 2; v++) begin
        while (ej_credit_due[v].size() != 0 && ej_credit_due[v][0] <= cycle) begin
          void'(ej_credit_due[v].pop_front());
          ej_credits[v]++;
          ej_credits_incoming[v]--;
        end
        if (o.ej_credit[v]) begin
          if (startup_seen[v] == 0 && cycle < block_rise_cycle + 3 + CREDIT_START_DELAY - 1)
            tb_error($sformatf("eject credit on vc %0d %0d cycles after rst_n rose, before CREDIT_START_DELAY",
                               v, cycle - block_rise_cycle));
          if (ej_credits[v] + ej_credits_incoming[v] + 1 > EJ_DEPTH)
            tb_error($sformatf("eject credit on vc %0d beyond EJ_DEPTH", v));

          // past the start-up pulses, the Nth pulse frees the slot of the Nth flit
          if (startup_seen[v] >= EJ_DEPTH && ej_flit_cycles[v].size() != 0) begin
            longint sent;
            sent = ej_flit_cycles[v].pop_front();
            if (cycle - sent < ej_return_min[v]) ej_return_min[v] = int'(cycle - sent);
          end
          startup_seen[v]++;
          ej_credit_due[v].push_back(cycle + ej_credit_delay);
          ej_credits_incoming[v]++;
        end
      end
      if (!startup_checked && cycle == block_rise_cycle + 3 + CREDIT_START_DELAY + EJ_DEPTH + 12) begin
        startup_checked = 1;
        for (int v = 0; v < 2; v++)
          if (startup_seen[v] < EJ_DEPTH)
            tb_error($sformatf("only %0d start-up eject credits on vc %0d", startup_seen[v], v));
      end

      // eject
      pump_remote();
      deliver_due();
      for (int v = 0; v < 2; v++) begin
        choice[v] = -1;
        can[v]    = 0;
        if (ej_credits[v] > 0 && !ej_stop[v]) begin
          if (ej_active[v] != null) can[v] = 1;
          else begin
            choice[v] = select_packet(v);
            can[v]    = choice[v] >= 0;
          end
        end
      end
      if ((can[0] || can[1]) && !rng.chance(idle_percent)) begin
        int vc;
        bit [143:0] f;
        vc = (can[0] && can[1]) ? (last_vc ^ 1) : (can[1] ? 1 : 0);
        if (ej_active[vc] == null) begin
          ej_active[vc] = ej_queue[vc][choice[vc]];
          ej_queue[vc].delete(choice[vc]);
          ej_pos[vc] = 0;
        end
        eject_flit(vc, f);
        i.ej_valid = 1;
        i.ej_vc    = 1'(vc);
        i.ej_flit  = f;
        last_vc    = vc;
      end

      // remote senders waiting for an answer
      foreach (waiting[k]) begin
        ni_message m;
        m = waiting[k];
        if (m.waiting_reply && !m.abandoned && m.retry_due <= cycle) enqueue_request(m);
      end
      if ((cycle & 255) == 0) begin
        ni_message keep[$];
        foreach (waiting[k]) if (waiting[k].waiting_reply && !waiting[k].abandoned) keep.push_back(waiting[k]);
        waiting = keep;
      end
    endfunction
  endclass

endpackage
