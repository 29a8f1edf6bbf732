`timescale 1ns/1ps
package ni_ring_master_pkg;
  import ni_tb_pkg::*;

  class ni_ring_master;
    localparam int FORWARD_LATENCY = 2;   // drive to sample, in ring_clk cycles

    longint    ring_cycle;
    bit        in_reset;
    longint    reset_cycle;
    bit [55:0] send_queue[$];
    int        send_id[$];
    bit [55:0] expect_word[$];
    longint    expect_due[$];

    // accesses by id
    bit [55:0] request[int];
    bit        done[int];
    int        status[int];
    int        rdata[int];
    longint    sent_cycle[int];
    longint    done_cycle[int];
    int        open_ids[$];
    int        lost_ids[$];
    int        next_id;
    int        forwarded;
    int        responses;

    function int issue(bit write, int target, int register_address, int unsigned data, int hop);
      int id;
      next_id++;
      id             = next_id;
      request[id]    = make_ring_word(hop, 0, write, 0, target, register_address, data);
      done[id]       = 0;
      sent_cycle[id] = -1;
      send_queue.push_back(request[id]);
      send_id.push_back(hop == 0 ? id : 0);
      if (hop == 0) open_ids.push_back(id);
      return id;
    endfunction

    // A word for another node, which this node must forward.
    function void pass_through(bit [55:0] word);
      send_queue.push_back(word);
      send_id.push_back(0);
    endfunction

    function void reset_assert();
      in_reset    = 1;
      reset_cycle = ring_cycle;
      send_queue.delete();
      send_id.delete();
      expect_word.delete();
      expect_due.delete();
      foreach (open_ids[i]) lost_ids.push_back(open_ids[i]);
      open_ids.delete();
    endfunction

    function void reset_release();
      in_reset = 0;
    endfunction

    function void take_response(bit [55:0] w);
      int pick;
      responses++;
      if (!w[49]) begin
        tb_error($sformatf("ring word %h from the node is neither forwarded nor a response", w));
        return;
      end
      if (w[55:50] != 0 || w[41:40] != 0) tb_error($sformatf("ring response %h with hop or reserved bits set", w));
      pick = -1;
      foreach (open_ids[i]) begin
        bit [55:0] r;
        r = request[open_ids[i]];
        if (r[48] == w[48] && r[45:42] == w[45:42] && r[39:32] == w[39:32] && sent_cycle[open_ids[i]] >= 0) begin
          pick = i;
          break;
        end
      end
      if (pick < 0) begin
        foreach (lost_ids[i]) begin
          bit [55:0] r;
          r = request[lost_ids[i]];
          if (r[48] == w[48] && r[45:42] == w[45:42] && r[39:32] == w[39:32] && ring_cycle <= reset_cycle + 4) return;
        end
        tb_error($sformatf("ring response %h matches no open access", w));
        return;
      end
      begin
        int id;
        id = open_ids[pick];
        open_ids.delete(pick);
        done[id]       = 1;
        status[id]     = int'(w[47:46]);
        rdata[id]      = int'(w[31:0]);
        done_cycle[id] = ring_cycle;
        if (request[id][48] && (status[id] == RING_OK || status[id] == RING_BUSY) && w[31:0] != request[id][31:0])
          tb_error($sformatf("ring write response %h changed the data of request %h", w, request[id]));
      end
    endfunction

    function void step(bit out_valid, bit [55:0] out_data, output bit in_valid, output bit [55:0] in_data);
      ring_cycle++;
      in_valid = 0;
      in_data  = '0;

      // OBSERVE
      while (expect_due.size() != 0 && expect_due[0] < ring_cycle) begin
        tb_error($sformatf("ring word %h was not forwarded", expect_word[0]));
        void'(expect_word.pop_front());
        void'(expect_due.pop_front());
      end
      if (expect_due.size() != 0 && expect_due[0] == ring_cycle) begin
        if (!out_valid || out_data != expect_word[0])
          tb_error($sformatf("ring forwarded %0d/%h where %h was due", out_valid, out_data, expect_word[0]));
        else forwarded++;
        void'(expect_word.pop_front());
        void'(expect_due.pop_front());
      end else if (out_valid) begin
        take_response(out_data);
      end
      if (!in_reset && lost_ids.size() != 0 && ring_cycle > reset_cycle + 4) lost_ids.delete();

      // DRIVE
      if (in_reset || send_queue.size() == 0) return;
      begin
        bit [55:0] w;
        int id;
        w  = send_queue.pop_front();
        id = send_id.pop_front();
        in_valid = 1;
        in_data  = w;
        if (id != 0) sent_cycle[id] = ring_cycle;
        if (w[49]) begin
          expect_word.push_back(w);
          expect_due.push_back(ring_cycle + FORWARD_LATENCY);
        end else if (w[55:50] != 0) begin
          expect_word.push_back({w[55:50] - 6'd1, w[49:0]});
          expect_due.push_back(ring_cycle + FORWARD_LATENCY);
        end
      end
    endfunction
  endclass

endpackage
