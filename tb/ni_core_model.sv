`timescale 1ns/1ps
package ni_core_model_pkg;
  import ni_tb_pkg::*;
  import ni_ref_model_pkg::*;

  typedef struct packed {
    bit         mrd_req_valid;
    bit [27:0]  mrd_req_addr;
    bit         mrd_rsp_ready;
    bit         mwr_valid;
    bit [27:0]  mwr_addr;
    bit [127:0] mwr_data;
    bit [15:0]  mwr_strb;
    bit         dsc_post_ready;
    bit         dsc_cpl_valid;
    bit [63:0]  dsc_cpl_data;
    bit         irq;
  } ni_core_out_t;

  typedef struct packed {
    bit         mrd_req_ready;
    bit         mrd_rsp_valid;
    bit [127:0] mrd_rsp_data;
    bit         mwr_ready;
    bit         dsc_post_valid;
    bit [63:0]  dsc_post_data;
    bit         dsc_cpl_ready;
  } ni_core_in_t;

  class ni_core_model;
    int          index;
    ni_ref_model reference;
    ni_rng       rng;

    // knobs
    int          read_latency_min    = 2;
    int          read_latency_max    = 10;
    int          read_ready_percent  = 100;
    int          write_ready_percent = 100;
    int          write_stall_max     = 8;
    int          cpl_ready_percent   = 100;
    bit          cpl_hold;
    int          pop_budget = -1;     // pops still allowed, -1 for no limit

    // descriptor post
    ni_message   post_queue[$];
    ni_message   posting;
    bit          tag_busy[64];

    // memory read
    bit [127:0]  response_data[$];
    longint      response_due[$];
    longint      last_due;
    int          outstanding;

    // memory write
    int          stall_left;
    int          low_streak;
    int          forced_stall;
    longint      throttle_until;      // ready one cycle in throttle_period until then
    int          throttle_period;

    // send buffers
    int          generation[longint]; // by 16-byte line, bumped when the core rewrites it
    bit          rewrite_at_read;     // a faulty core that rewrites a buffer the block is still reading

    // handshake stability
    bit          last_req_waiting;
    bit [27:0]   last_req_addr;
    bit          last_wr_waiting;
    bit [171:0]  last_wr_word;
    bit          last_cpl_waiting;
    bit [63:0]   last_cpl_data;

    // observations
    bit          irq;
    longint      irq_rise_cycle;
    longint      irq_fall_cycle;
    bit          cpl_valid;
    longint      cpl_valid_rise_cycle;
    int          posts;
    int          pops;
    longint      pop_cycle;           // cycle whose closing edge took the latest pop
    int          reads;
    int          writes;
    bit          ready_state;

    function new(int core_index, ni_ref_model model, longint unsigned seed);
      index     = core_index;
      reference = model;
      rng       = new(seed * 131 + 64'(core_index));
    endfunction

    function int allocate_tag();
      int start;
      start = rng.range(0, 63);
      for (int i = 0; i < 64; i++) begin
        int t;
        t = (start + i) & 63;
        if (!tag_busy[t]) begin
          tag_busy[t] = 1;
          return t;
        end
      end
      return -1;
    endfunction

    function int tags_in_use();
      int n;
      n = 0;
      foreach (tag_busy[t]) if (tag_busy[t]) n++;
      return n;
    endfunction

    function void stall_writes(int cycles);
      forced_stall = cycles;
    endfunction

    function void throttle_writes(int period, int cycles);
      throttle_period = period;
      throttle_until  = cycle + cycles;
    endfunction

    function void throttle_end();
      throttle_until = cycle;
    endfunction

    // SEND BUFFERS
    function int line_generation(longint line);
      return generation.exists(line) ? generation[line] : 0;
    endfunction

    function void snapshot(ni_message m);
      m.line_generation = new[(m.len + 15) / 16];
      foreach (m.line_generation[k]) m.line_generation[k] = line_generation((m.addr >> 4) + k);
    endfunction

    // A popped send completion frees the buffer, and the core writes new data into every line that no
    // other outstanding send of this core covers.
    function void rewrite_buffer(ni_message m);
      for (longint line = m.addr >> 4; line < (m.addr >> 4) + (m.len + 15) / 16; line++) begin
        bit covered;
        covered = 0;
        for (int t = 0; t < 64; t++) begin
          ni_message other;
          other = reference.tags[index][t];
          if (other != null && other != m && other.reserved_bits == 0 && line >= (other.addr >> 4) &&
              line < (other.addr >> 4) + (other.len + 15) / 16) covered = 1;
        end
        if (!covered) generation[line] = line_generation(line) + 1;
      end
    endfunction

    // The core takes the same reset as the block, so everything in flight is dropped.
    function void reset();
      post_queue.delete();
      posting = null;
      foreach (tag_busy[t]) tag_busy[t] = 0;
      response_data.delete();
      response_due.delete();
      outstanding      = 0;
      last_due         = 0;
      throttle_until   = 0;
      stall_left       = 0;
      low_streak       = 0;
      forced_stall     = 0;
      last_req_waiting = 0;
      last_wr_waiting  = 0;
      last_cpl_waiting = 0;
    endfunction

    function void step(ni_core_out_t o, bit active, output ni_core_in_t i);
      bit req_ready, wr_ready, cpl_ready, rsp_valid;
      i = '0;
      if (o.irq && !irq) irq_rise_cycle = cycle;
      if (!o.irq && irq) irq_fall_cycle = cycle;
      irq = o.irq;
      if (!active) return;

      // READ RESPONSES
      if (outstanding > 0 && !o.mrd_rsp_ready)
        tb_error($sformatf("core %0d mrd_rsp_ready low with %0d reads outstanding", index, outstanding));
      rsp_valid = response_due.size() != 0 && response_due[0] <= cycle + 1;
      i.mrd_rsp_valid = rsp_valid;
      i.mrd_rsp_data  = rsp_valid ? response_data[0] : '0;
      if (rsp_valid && o.mrd_rsp_ready) begin
        void'(response_data.pop_front());
        void'(response_due.pop_front());
        outstanding--;
      end

      // READ REQUESTS
      if (last_req_waiting && (!o.mrd_req_valid || o.mrd_req_addr != last_req_addr))
        tb_error($sformatf("core %0d mrd_req changed before it was taken", index));
      req_ready       = rng.chance(read_ready_percent);
      i.mrd_req_ready = req_ready;
      if (o.mrd_req_valid && req_ready) begin
        longint due;
        reference.check_read(index, longint'(o.mrd_req_addr));
        due = cycle + 1 + longint'(rng.range(read_latency_min, read_latency_max));
        if (due < last_due) due = last_due;
        last_due = due;
        if (rewrite_at_read) generation[longint'(o.mrd_req_addr) >> 4] = line_generation(longint'(o.mrd_req_addr) >> 4) + 1;
        response_data.push_back(core_memory_beat(index, longint'(o.mrd_req_addr),
                                                 line_generation(longint'(o.mrd_req_addr) >> 4)));
        response_due.push_back(due);
        outstanding++;
        reads++;
        if (outstanding > MAX_READS) tb_error($sformatf("core %0d has %0d reads outstanding", index, outstanding));
      end
      last_req_waiting = o.mrd_req_valid && !req_ready;
      last_req_addr    = o.mrd_req_addr;

      // WRITES
      if (cycle < throttle_until) begin
        wr_ready = (cycle % throttle_period) == 0;
      end else if (forced_stall > 0) begin
        wr_ready = 0;
        forced_stall--;
      end else if (stall_left > 0) begin
        wr_ready = 0;
        stall_left--;
      end else if (!rng.chance(write_ready_percent)) begin
        wr_ready   = 0;
        stall_left = rng.range(1, write_stall_max) - 1;
      end else begin
        wr_ready = 1;
      end
      if (!wr_ready && low_streak >= MAX_WRITE_STALL) begin
        wr_ready     = 1;
        stall_left   = 0;
        forced_stall = 0;
      end
      low_streak  = wr_ready ? 0 : low_streak + 1;
      i.mwr_ready = wr_ready;
      if (last_wr_waiting && (!o.mwr_valid || {o.mwr_addr, o.mwr_data, o.mwr_strb} != last_wr_word))
        tb_error($sformatf("core %0d mwr changed before it was taken", index));
      if (o.mwr_valid && wr_ready) begin
        reference.write(index, longint'(o.mwr_addr), o.mwr_data, o.mwr_strb);
        writes++;
      end
      last_wr_waiting = o.mwr_valid && !wr_ready;
      last_wr_word    = {o.mwr_addr, o.mwr_data, o.mwr_strb};

      // DESCRIPTOR POSTS
      if (posting == null && post_queue.size() != 0) posting = post_queue.pop_front();
      if (posting != null) begin
        i.dsc_post_valid = 1;
        i.dsc_post_data  = make_descriptor(posting.addr, posting.len, posting.tag, posting.vc, posting.channel,
                                           posting.dst_node, posting.dst_core, posting.reserved_bits);
        if (o.dsc_post_ready) begin
          snapshot(posting);
          reference.post(index, posting);
          posting = null;
          posts++;
        end
      end

      // COMPLETION POPS
      // Writes are taken first, so a notification popped in the same cycle sees its data.
      if (last_cpl_waiting && (!o.dsc_cpl_valid || o.dsc_cpl_data != last_cpl_data))
        tb_error($sformatf("core %0d dsc_cpl changed before it was popped", index));
      cpl_ready       = !cpl_hold && pop_budget != 0 && rng.chance(cpl_ready_percent);
      i.dsc_cpl_ready = cpl_ready;
      if (o.dsc_cpl_valid && !cpl_valid) cpl_valid_rise_cycle = cycle;
      cpl_valid = o.dsc_cpl_valid;
      if (o.dsc_cpl_valid && cpl_ready) begin
        ni_message sent;
        sent = o.dsc_cpl_data[63] ? null : reference.tags[index][o.dsc_cpl_data[5:0]];
        reference.completion(index, o.dsc_cpl_data);
        if (sent != null && sent.reserved_bits == 0) rewrite_buffer(sent);
        if (!o.dsc_cpl_data[63]) tag_busy[o.dsc_cpl_data[5:0]] = 0;
        if (pop_budget > 0) pop_budget--;
        pops++;
        pop_cycle = cycle;
      end
      last_cpl_waiting = o.dsc_cpl_valid && !cpl_ready;
      last_cpl_data    = o.dsc_cpl_data;
    endfunction
  endclass

endpackage
