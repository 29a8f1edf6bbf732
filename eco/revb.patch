--- a/designs/ni_slice.json
+++ b/designs/ni_slice.json
@@ -4,10 +4,12 @@
     "rtl/ni_pkg.sv",
     "rtl/ni_rx_pkg.sv",
     "rtl/ni_clock_gate.sv",
+    "rtl/ni_crc32.sv",
     "rtl/ni_completion.sv",
     "rtl/ni_flit_fifo.sv",
     "rtl/ni_inject_port.sv",
     "rtl/ni_rx_admit.sv",
+    "rtl/ni_rx_crc.sv",
     "rtl/ni_rx_drain.sv",
     "rtl/ni_rx_engine.sv",
     "rtl/ni_rx_frame.sv",
@@ -68,7 +70,7 @@
       "+test=workload",
       "+test=latency",
       "+test=single_slice",
-      "+test=ooo +seed=2",
+      "+test=ooo +seed=2 +crc",
       "+test=backpressure +seed=3",
       "+test=credit_starve +seed=4",
       "+test=chan_reprogram +seed=5",
--- a/designs/ni_top.json
+++ b/designs/ni_top.json
@@ -4,10 +4,12 @@
     "rtl/ni_pkg.sv",
     "rtl/ni_rx_pkg.sv",
     "rtl/ni_clock_gate.sv",
+    "rtl/ni_crc32.sv",
     "rtl/ni_completion.sv",
     "rtl/ni_flit_fifo.sv",
     "rtl/ni_inject_port.sv",
     "rtl/ni_rx_admit.sv",
+    "rtl/ni_rx_crc.sv",
     "rtl/ni_rx_drain.sv",
     "rtl/ni_rx_engine.sv",
     "rtl/ni_rx_frame.sv",
@@ -79,7 +81,7 @@
       "+test=workload",
       "+test=latency",
       "+test=single_slice +ej_credit_delay=5 +data_rate",
-      "+test=ooo +seed=2",
+      "+test=ooo +seed=2 +crc",
       "+test=backpressure +seed=3",
       "+test=credit_starve +seed=4",
       "+test=chan_reprogram +seed=5",
--- /dev/null
+++ b/rtl/ni_crc32.sv
@@ -0,0 +1,40 @@
+// Payload CRC-32 (reflected 0x04C11DB7) advanced over DATA_W data bits, bit 0 first, as one XOR tree per state bit.
+module ni_crc32 #(
+  parameter int DATA_W = 128
+) (
+  input  logic [31:0]       state,
+  input  logic [DATA_W-1:0] data,
+  output logic [31:0]       next_state
+);
+
+  localparam logic [31:0] POLY_REFLECTED = 32'hEDB88320;
+  localparam int          IN_W           = 32 + DATA_W;
+
+  // MATRIX
+  // Column k is the result of running the bit-serial update over a single set input bit, so
+  // row j lists every state and data bit that next_state[j] depends on.
+  function automatic logic [31:0][IN_W-1:0] step_matrix();
+    logic [31:0][IN_W-1:0] matrix;
+    for (int k = 0; k < IN_W; k++) begin
+      logic [31:0]       value;
+      logic [DATA_W-1:0] bits;
+      value = (k < 32) ? (32'd1 << k) : 32'd0;
+      bits  = (k < 32) ? '0 : (DATA_W'(1) << (k - 32));
+      for (int i = 0; i < DATA_W; i++) begin
+        value = (value >> 1) ^ (POLY_REFLECTED & {32{value[0] ^ bits[i]}});
+      end
+      for (int j = 0; j < 32; j++) begin
+        matrix[j][k] = value[j];
+      end
+    end
+    return matrix;
+  endfunction
+
+  localparam logic [31:0][IN_W-1:0] MATRIX = step_matrix();
+
+  // XOR TREES
+  for (genvar j = 0; j < 32; j++) begin : g_bit
+    assign next_state[j] = ^(MATRIX[j] & {data, state});
+  end
+
+endmodule
--- /dev/null
+++ b/rtl/ni_rx_crc.sv
@@ -0,0 +1,61 @@
+// Payload CRC of the packets written into reassembly slots, one running value for each VC.
+module ni_rx_crc (
+  input  logic         clk,
+
+  // data or eager head in the stage register
+  input  logic         header_valid,
+  input  logic         header_vc,
+  input  logic [31:0]  header_crc,
+
+  // reassembly write
+  input  logic         write_valid,
+  input  logic         write_vc,
+  input  logic [1:0]   write_beat,
+  input  logic [127:0] write_data,
+
+  // packet end, and the result in the check stage that follows
+  input  logic         end_valid,
+  output logic         check_match
+);
+
+  logic [31:0] expected [2];
+  logic [31:0] running [2];
+  logic [31:0] step_next;
+  logic [1:0]  match;
+  logic        check_vc;
+
+  // STEP
+  // The two VCs interleave flit by flit, and only one flit is written in a cycle, so one
+  // step serves both running values.
+  ni_crc32 u_step (
+    .state     ((write_beat == 2'd0) ? 32'hFFFFFFFF : running[write_vc]),
+    .data      (write_data),
+    .next_state(step_next)
+  );
+
+  for (genvar v = 0; v < 2; v++) begin : g_vc
+    always_ff @(posedge clk) begin
+      if (header_valid && (header_vc == 1'(v))) begin
+        expected[v] <= header_crc;
+      end
+      if (write_valid && (write_vc == 1'(v))) begin
+        running[v] <= step_next;
+      end
+    end
+
+    assign match[v] = ((running[v] ^ expected[v]) == 32'hFFFFFFFF);
+  end
+
+  // CHECK STAGE
+  // A packet's values are read in the cycle after its tail is written. The next packet of
+  // the same VC can replace its expected value at the earliest in that cycle's edge and its
+  // running value one cycle later, so both still belong to this packet.
+  always_ff @(posedge clk) begin
+    if (end_valid) begin
+      check_vc <= write_vc;
+    end
+  end
+
+  assign check_match = match[check_vc];
+
+endmodule
--- a/rtl/ni_rx_drain.sv
+++ b/rtl/ni_rx_drain.sv
@@ -31,6 +31,7 @@
   input  logic [6:0]         end_bytes,
   input  logic               end_index_ok,
   input  logic               end_bytes_ok,
+  input  logic               check_crc_match,
 
   // admission results of eager packets
   input  logic               result_valid,
@@ -151,11 +152,13 @@
   );
 
   // CHECK STAGE
-  // Revision B compares the payload CRC here. The base only sorts packets into drain and discard.
+  // A packet whose payload CRC does not match is handled as one that ended with err, data and
+  // eager packets alike.
   logic               check_valid;
   logic               check_vc;
   logic               check_eager;
   logic [SLOT_W-1:0]  check_slot;
+  logic               check_tail_err;
   logic               check_error;
   logic               check_hit;
   logic [ENTRY_W-1:0] check_entry;
@@ -180,7 +183,7 @@
     check_vc       <= end_vc;
     check_eager    <= end_eager;
     check_slot     <= end_slot;
-    check_error    <= end_error;
+    check_tail_err <= end_error;
     check_hit      <= end_hit;
     check_entry    <= end_entry;
     check_dest     <= end_dest;
@@ -190,6 +193,7 @@
     check_bytes_ok <= end_bytes_ok;
   end
 
+  assign check_error  = check_tail_err || !check_crc_match;
   assign check_good   = check_valid && !check_eager && check_hit && check_index_ok && check_bytes_ok && !check_error;
   assign data_discard = check_valid && !check_eager && !check_good;
 
--- a/rtl/ni_rx_engine.sv
+++ b/rtl/ni_rx_engine.sv
@@ -67,7 +67,7 @@
   //   4      destination address added; payload 1 written
   //   5      packet context ready for the tail; payload 2 written
   //   6      tail written; packet end registered in the check stage
-  //   7      check stage (revision B's CRC compare); record loaded into the drain
+  //   7      check stage with the CRC compare; record loaded into the drain
   //   8      first slot read
   //   9      read data rotated to the destination byte lanes and registered
   //   10     aligned beat loaded into the port register
@@ -97,6 +97,7 @@
   logic [27:0]        result_dest;
   logic               result_index_ok;
   logic               write_valid;
+  logic               write_vc;
   logic [SLOT_W-1:0]  write_slot;
   logic [1:0]         write_beat;
   logic [127:0]       write_data;
@@ -142,6 +143,7 @@
     .request_eager  (request_eager),
     .request_slot   (request_slot),
     .write_valid    (write_valid),
+    .write_vc       (write_vc),
     .write_slot     (write_slot),
     .write_beat     (write_beat),
     .write_data     (write_data),
@@ -301,6 +303,24 @@
     .eager_duplicate  (eager_duplicate)
   );
 
+  // PAYLOAD CRC
+  // An eager head has no lookup, so its header loads the expected value as it enters the
+  // request queue, in the same stage as a data head.
+  logic check_crc_match;
+
+  ni_rx_crc u_crc (
+    .clk         (clk),
+    .header_valid(lookup_valid || (request_valid && request_eager)),
+    .header_vc   (lookup_vc),
+    .header_crc  (stage_header.crc),
+    .write_valid (write_valid),
+    .write_vc    (write_vc),
+    .write_beat  (write_beat),
+    .write_data  (write_data),
+    .end_valid   (end_valid),
+    .check_match (check_crc_match)
+  );
+
   // REASSEMBLY AND DRAIN
   logic        beat_valid;
   write_beat_t beat;
@@ -329,6 +349,7 @@
     .end_bytes           (end_bytes),
     .end_index_ok        (end_index_ok),
     .end_bytes_ok        (end_bytes_ok),
+    .check_crc_match     (check_crc_match),
     .result_valid        (eager_result_valid),
     .result_vc           (eager_result_vc),
     .result_slot         (eager_result_slot),
--- a/rtl/ni_rx_frame.sv
+++ b/rtl/ni_rx_frame.sv
@@ -41,6 +41,7 @@
 
   // reassembly write
   output logic               write_valid,
+  output logic               write_vc,
   output logic [SLOT_W-1:0]  write_slot,
   output logic [1:0]         write_beat,
   output logic [127:0]       write_data,
@@ -407,6 +408,7 @@
 
   // REASSEMBLY WRITE
   assign write_valid = stage_valid && stage_write;
+  assign write_vc    = stage_vc;
   assign write_slot  = stage_slot;
   assign write_beat  = stage_beat;
   assign write_data  = stage_flit[127:0];
--- a/rtl/ni_send_packet.sv
+++ b/rtl/ni_send_packet.sv
@@ -98,6 +98,26 @@
   logic [127:0] header_body;
   logic [127:0] request_body;
 
+  // payload CRC
+  logic         crc_valid;
+  logic         crc_first;
+  logic         crc_last;
+  logic         crc_stage;
+  logic [1:0]   crc_pad;
+  logic [127:0] crc_beat;
+  logic         crc_beat_clk;
+  logic [31:0]  crc_state;
+  logic [31:0]  crc_next;
+  logic         pad_valid;
+  logic         pad_stage;
+  logic [1:0]   pad_flits;
+  logic [31:0]  pad_two;
+  logic [31:0]  pad_even;
+  logic [31:0]  pad_one;
+  logic [31:0]  pad_result;
+  logic [31:0]  stage_crc [2];
+  logic [1:0]   crc_busy;
+
   // BEAT INTO STAGING
   assign {info_slot,
           info_vc,
@@ -187,13 +207,87 @@
     end
   end
 
+  // PAYLOAD CRC
+  // The beat written into staging is copied into its own register and folded into the CRC in
+  // the next cycle, so the XOR tree stays off the path from the read response FIFO. A packet
+  // that ends after its fourth beat has its CRC one cycle after it is complete. A shorter one
+  // takes one more cycle, in which the state is advanced over its zero flits.
+  ni_clock_gate u_crc_beat_gate (
+    .clk        (clk),
+    .enable     (beat_write | rst),
+    .test_enable(test_enable),
+    .gclk       (crc_beat_clk)
+  );
+
+  always_ff @(posedge crc_beat_clk) begin
+    crc_beat  <= beat_masked;
+    crc_first <= (info_beat == 2'd0);
+    crc_last  <= info_last_in_packet;
+    crc_stage <= fill_ptr;
+    crc_pad   <= 2'd3 - info_beat;
+  end
+
+  ni_crc32 u_crc_step (
+    .state     (crc_first ? 32'hFFFFFFFF : crc_state),
+    .data      (crc_beat),
+    .next_state(crc_next)
+  );
+
+  ni_crc32 #(.DATA_W(256)) u_crc_pad_two (
+    .state     (crc_state),
+    .data      (256'd0),
+    .next_state(pad_two)
+  );
+
+  assign pad_even = pad_flits[1] ? pad_two : crc_state;
+
+  ni_crc32 #(.DATA_W(128)) u_crc_pad_one (
+    .state     (pad_even),
+    .data      (128'd0),
+    .next_state(pad_one)
+  );
+
+  assign pad_result = pad_flits[0] ? pad_one : pad_even;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      crc_valid <= 1'b0;
+      pad_valid <= 1'b0;
+    end else begin
+      crc_valid <= beat_write;
+      pad_valid <= crc_valid & crc_last & (crc_pad != 2'd0);
+    end
+    if (crc_valid) begin
+      crc_state <= crc_next;
+    end
+    if (crc_valid && crc_last) begin
+      pad_stage <= crc_stage;
+      pad_flits <= crc_pad;
+    end
+  end
+
+  for (genvar s = 0; s < 2; s++) begin : g_stage_crc
+    logic [31:0] value;
+
+    always_ff @(posedge clk) begin
+      if (crc_valid && crc_last && (crc_pad == 2'd0) && (crc_stage == 1'(s))) begin
+        value <= ~crc_next;
+      end else if (pad_valid && (pad_stage == 1'(s))) begin
+        value <= ~pad_result;
+      end
+    end
+
+    assign stage_crc[s] = value;
+    assign crc_busy[s]  = (crc_valid & crc_last & (crc_stage == 1'(s))) | (pad_valid & (pad_stage == 1'(s)));
+  end
+
   // PUSH SELECTION
   // Replies go first, then requests, then data, always between packets. A source whose
   // VC FIFO is full does not hold up one for the other VC. An eager packet goes without
   // a grant.
   assign mid_packet = (phase != 3'd0);
   assign data_vc    = stage_vc[push_ptr];
-  assign data_ready  = stage_complete[push_ptr] & (header_granted | header_eager) & ~inject_full[data_vc];
+  assign data_ready  = stage_complete[push_ptr] & ~crc_busy[push_ptr] & (header_granted | header_eager) & ~inject_full[data_vc];
   assign drop_packet = ~mid_packet & stage_complete[push_ptr] & header_rejected;
   assign req_ready  = req_valid & ~inject_full[req_vc];
 
@@ -221,7 +315,7 @@
                         stage_pkt_bytes[push_ptr],
                         3'd0,
                         18'd0,
-                        32'd0};
+                        stage_crc[push_ptr]};
 
   assign request_body = {KIND_REQ,
                          req_dst_node,
--- a/tb/ni_ref_model.sv
+++ b/tb/ni_ref_model.sv
@@ -159,7 +159,7 @@
         if (i > 0 && flits[i][143]) tb_error("injected payload flit with head set");
       end
       if (!flits[0][143]) tb_error("injected packet without a head flit");
-      if (h.reserved != 0 || h.crc != 0)
+      if (h.reserved != 0 || (h.kind != KIND_DATA && h.kind != KIND_EAGER && h.crc != 0))
         tb_error($sformatf("injected header with reserved %h crc %h: %s", h.reserved, h.crc, header_text(h)));
       if (h.src_node != own_node)
         tb_error($sformatf("injected header src_node %0d, NODE_ID is %0d", h.src_node, own_node));
@@ -284,6 +284,8 @@
                                m.payload(0, beat), m.name()));
             break;
           end
+      if (h.crc != m.packet_crc(0))
+        tb_error($sformatf("eager header crc %h, the payload gives %h, %s", h.crc, m.packet_crc(0), m.name()));
       check_order(m, vc, "eager packet");
       m.eager_packets++;
       m.eager_cycle        = inject_head_cycle;
@@ -465,9 +467,9 @@
         tb_error($sformatf("reservation reaches %0d, past every size since the request, %s", ch.wp, m.name()));
       m.expect_notify = 1;
       if (m.last_attempt_eager)
-        m.expect_status = m.eager_cut ? STATUS_PKT_ERROR : STATUS_OK;
+        m.expect_status = (m.eager_cut || m.crc_eager) ? STATUS_PKT_ERROR : STATUS_OK;
       else
-        m.expect_status = (m.cut_packet >= 0 || m.headcut_packet >= 0) ? STATUS_PKT_ERROR :
+        m.expect_status = (m.cut_packet >= 0 || m.headcut_packet >= 0 || m.crc_packet >= 0) ? STATUS_PKT_ERROR :
                           (m.withheld_packet >= 0) ? STATUS_TIMEOUT : STATUS_OK;
       notify_expect[core].push_back(m);
       open_entries[core]++;
@@ -516,6 +518,9 @@
           end
         end
       end
+      if (h.crc != m.packet_crc(h.pkt_index))
+        tb_error($sformatf("header crc %h of packet %0d, the payload gives %h, %s", h.crc, h.pkt_index,
+                           m.packet_crc(h.pkt_index), m.name()));
       if (h.pkt_index == 0 || h.pkt_index + 1 == m.packets()) tb_note($sformatf("data packet %0d of %s", h.pkt_index, m.name()));
       if (m.eager_packets > 0) begin
         if (m.requests == 0) tb_error($sformatf("data packet of an eager message that was never asked for again, %s", m.name()));
--- a/tb/ni_router_model.sv
+++ b/tb/ni_router_model.sv
@@ -111,6 +111,7 @@
     int          remote_data_packets;
     int          loopback_packets;
     int          cut_packets;
+    int          crc_corrupted;
 
     function new(ni_ref_model model, longint unsigned seed);
       reference          = model;
@@ -233,6 +234,7 @@
         p.flits.push_back(make_flit(0, beat == 3, 0, m.payload(0, beat)));
       end
       if (m.eager_cut) p.flits.push_back(make_flit(0, 1, 1, '0));
+      if (m.crc_eager) corrupt_payload(p, m.crc_bit);
       return p;
     endfunction
 
@@ -284,9 +286,20 @@
         p.flits.push_back(make_flit(0, beat == 3, 0, m.payload(index, beat)));
       end
       if (index == m.cut_packet) p.flits.push_back(make_flit(0, 1, 1, '0));
+      if (index == m.crc_packet) corrupt_payload(p, m.crc_bit);
       return p;
     endfunction
 
+    // One payload bit is inverted after the header's CRC was made, so the packet must be discarded.
+    function void corrupt_payload(ni_packet p, int position);
+      bit [143:0] flit;
+      flit                        = p.flits[1 + position / 128];
+      flit[position % 128]        = ~flit[position % 128];
+      p.flits[1 + position / 128] = flit;
+      p.good = 0;
+      crc_corrupted++;
+    endfunction
+
     function void queue_remote_data(ni_message m);
       for (int index = 0; index < m.packets(); index++) begin
         ni_packet p;
@@ -376,6 +389,8 @@
           p.vc     = vc;
           p.good   = !cut;
           p.due    = cycle + rng.range(mesh_delay_min, mesh_delay_max);
+          if (!cut && m != null && h.kind == KIND_DATA && h.pkt_index == m.crc_packet) corrupt_payload(p, m.crc_bit);
+          if (!cut && m != null && h.kind == KIND_EAGER && m.crc_eager) corrupt_payload(p, m.crc_bit);
           in_flight.push_back(p);
         end
         return;
--- a/tb/ni_tb.sv
+++ b/tb/ni_tb.sv
@@ -2858,6 +2858,221 @@
     eager_cases();
   endtask
 
+  // TEST: PAYLOAD CRC
+  // The specification's worked example, typed in from the output of eco/crc32_example.py.
+  localparam int unsigned CRC_EXAMPLE_FULL  = 32'h100ECE8C;   // bytes 0x00 to 0x3F
+  localparam int unsigned CRC_EXAMPLE_SHORT = 32'hED7A7E80;   // bytes 0x00 to 0x13, then 44 zero bytes
+  localparam int          CRC_CHANNEL       = 90;
+  localparam int          CRC_HOLD_CHANNEL  = 91;
+  localparam int          CRC_OFF_CHANNEL   = 92;             // never enabled
+  localparam int          CRC_PAD_BIT       = 8 * 40 + 5;     // a zero byte past a short packet's data
+
+  // A bit of the first byte, the last bit of flit 3, and a padding byte of a short last packet
+  function automatic int crc_bit_for(int position);
+    case (position)
+      0:       return 0;
+      1:       return 511;
+      default: return CRC_PAD_BIT;
+    endcase
+  endfunction
+
+  function automatic ni_message crc_remote(int dst_core, int vc, int len, int position, bit counting = 0,
+                                           bit force_request = 0);
+    ni_message m;
+    m = remote_message(dst_core, CRC_CHANNEL, vc, len);
+    m.counting_payload = counting;
+    m.force_request    = force_request;
+    m.crc_packet       = position;
+    if (position >= 0) m.crc_bit = crc_bit_for(position);
+    router.send_remote(m);
+    return m;
+  endfunction
+
+  function automatic ni_message crc_remote_eager(int dst_core, int index, int vc, int len, int position);
+    ni_message m;
+    m = remote_message(dst_core, index, vc, len);
+    m.crc_eager = 1;
+    m.crc_bit   = position;
+    router.send_remote(m);
+    return m;
+  endfunction
+
+  // The worked example as eager and as kind 0 packets, from remote senders.
+  task automatic crc_worked_example();
+    ni_message examples[4];
+    ni_header_t h;
+    bit [511:0] payload;
+    payload = '0;
+    for (int i = 0; i < 64; i++) payload[8*i +: 8] = 8'(i);
+    if (payload_crc(payload) != CRC_EXAMPLE_FULL)
+      tb_error($sformatf("crc: bytes 0 to 63 give %h, the worked example %h", payload_crc(payload), CRC_EXAMPLE_FULL));
+    payload = '0;
+    for (int i = 0; i < 20; i++) payload[8*i +: 8] = 8'(i);
+    if (payload_crc(payload) != CRC_EXAMPLE_SHORT)
+      tb_error($sformatf("crc: bytes 0 to 19 give %h, the worked example %h", payload_crc(payload), CRC_EXAMPLE_SHORT));
+
+    for (int k = 0; k < 4; k++) begin
+      examples[k] = crc_remote(1 + k % 2, k % 2, (k % 2 == 0) ? 64 : 20, -1, 1, k >= 2);
+      h = examples[k].header(k >= 2 ? KIND_DATA : KIND_EAGER, 0);
+      if (h.crc != ((k % 2 == 0) ? CRC_EXAMPLE_FULL : CRC_EXAMPLE_SHORT))
+        tb_error($sformatf("crc: the router's header carries %h, not the worked example's, %s", h.crc, examples[k].name()));
+    end
+    foreach (examples[k]) wait_notified(examples[k], 3000, "crc worked example");
+    foreach (examples[k])
+      if (examples[k].expect_status != STATUS_OK || examples[k].eager_packets != (k < 2 ? 1 : 0) ||
+          (k >= 2 && examples[k].requests == 0))
+        tb_error($sformatf("crc: worked example with status %0d, %0d eager packets and %0d requests, %s",
+                           examples[k].expect_status, examples[k].eager_packets, examples[k].requests, examples[k].name()));
+  endtask
+
+  // One damaged kind 0 packet in each message: first, middle and last, on both VCs, from remote senders to
+  // core 6 and from the block's own cores to core 7.
+  task automatic crc_data_packets();
+    ni_message damaged[$];
+    ni_message m;
+    int pkt_errors, corrupted;
+    pkt_errors = reference.status_seen[STATUS_PKT_ERROR];
+    corrupted  = router.crc_corrupted;
+    clear_counts(6);
+    clear_counts(7);
+    for (int vc = 0; vc < 2; vc++) begin
+      for (int position = 0; position < 3; position++) begin
+        damaged.push_back(crc_remote(6, vc, 150, position));
+        post_send(position + 3 * vc, OWN_NODE, 7, CRC_CHANNEL, vc, 150, m);
+        m.crc_packet = position;
+        m.crc_bit    = crc_bit_for(position);
+        damaged.push_back(m);
+        void'(crc_remote(6, 1 - vc, rng.range(1, 300), -1));
+      end
+    end
+    drain(20000);
+    foreach (damaged[i])
+      if (!damaged[i].notified || damaged[i].expect_status != STATUS_PKT_ERROR)
+        tb_error($sformatf("crc: %s with a damaged packet notified %0d, status %0d", damaged[i].name(), damaged[i].notified,
+                           damaged[i].expect_status));
+    if (router.crc_corrupted - corrupted != 12)
+      tb_error($sformatf("crc: %0d data packets damaged, expected 12", router.crc_corrupted - corrupted));
+    if (reference.status_seen[STATUS_PKT_ERROR] - pkt_errors != 12)
+      tb_error($sformatf("crc: %0d notifications with status 4, expected 12", reference.status_seen[STATUS_PKT_ERROR] - pkt_errors));
+    expect_counts(6, 6, 0, "crc: six damaged data packets from remote senders");
+    expect_counts(7, 6, 0, "crc: six damaged data packets from the block's own cores");
+  endtask
+
+  // Damaged eager packets follow the rule for an eager packet with an err tail: admitted as usual, a grant
+  // closes the entry with status 4 and writes nothing, any other answer frees the slot, and ERR_COUNT
+  // counts each once.
+  task automatic crc_eager_packets();
+    ni_message granted[$];
+    ni_message holders[$];
+    ni_message m, refused, rejected;
+    clear_counts(6);
+    clear_counts(7);
+    for (int vc = 0; vc < 2; vc++) begin
+      granted.push_back(crc_remote_eager(6, CRC_CHANNEL, vc, 64, vc == 0 ? 0 : 511));
+      post_send(vc, OWN_NODE, 7, CRC_CHANNEL, vc, 24, m);
+      m.crc_eager = 1;
+      m.crc_bit   = CRC_PAD_BIT;
+      granted.push_back(m);
+    end
+    foreach (granted[k]) wait_notified(granted[k], 3000, "crc eager grant");
+    foreach (granted[k]) wait_answered(granted[k], 500);
+    wait_cycles(50);
+    foreach (granted[k])
+      if (granted[k].eager_answer != KIND_GRANT || granted[k].expect_status != STATUS_PKT_ERROR ||
+          granted[k].notifications != 1 || granted[k].requests != 0)
+        tb_error($sformatf("crc eager grant: answer kind %0d, status %0d, %0d notifications, %0d requests, %s",
+                           granted[k].eager_answer, granted[k].expect_status, granted[k].notifications,
+                           granted[k].requests, granted[k].name()));
+    foreach (granted[k])
+      if (granted[k].from_core && !granted[k].send_completed)
+        tb_error($sformatf("crc eager grant: no send completion for %s", granted[k].name()));
+    expect_counts(6, 2, 0, "crc: two damaged eager packets granted");
+    expect_counts(7, 2, 0, "crc: two damaged eager packets from the block's own cores granted");
+
+    open_channel(6, CRC_HOLD_CHANNEL, 100000, 0);
+    hold_table(6, CRC_HOLD_CHANNEL, holders);
+    clear_counts(6);
+    refused = crc_remote_eager(6, CRC_HOLD_CHANNEL, 1, 40, CRC_PAD_BIT);
+    for (int w = 0; w < 2000 && refused.eager_answer < 0; w++) @(posedge clk);
+    if (refused.eager_answer != KIND_REFUSE)
+      tb_error($sformatf("crc eager refuse: answer kind %0d on a full table", refused.eager_answer));
+    wait_cycles(100);
+    expect_counts(6, 1, 32'h0001_0000, "crc: damaged eager packet refused");
+    release_table(holders);
+    wait_notified(refused, 4000, "crc eager refuse");
+    if (refused.expect_status != STATUS_OK || refused.notifications != 1 || refused.requests == 0)
+      tb_error($sformatf("crc eager refuse: %0d notifications, status %0d, %0d requests", refused.notifications,
+                         refused.expect_status, refused.requests));
+    foreach (holders[k]) wait_notified(holders[k], 2000, "table hold");
+
+    clear_counts(6);
+    rejected = crc_remote_eager(6, CRC_OFF_CHANNEL, 0, 64, 0);
+    wait_notified(rejected, 3000, "crc eager reject");
+    wait_answered(rejected, 500);
+    wait_cycles(50);
+    if (rejected.eager_answer != KIND_REJECT || rejected.expect_status != STATUS_DISABLED)
+      tb_error($sformatf("crc eager reject: answer kind %0d, notification status %0d", rejected.eager_answer,
+                         rejected.expect_status));
+    expect_counts(6, 1, 0, "crc: damaged eager packet rejected");
+  endtask
+
+  // Damaged data and eager packets among random traffic under write back-pressure. A damaged eager packet
+  // ends in status 4 only when it is granted; refused or dropped, its message goes again undamaged.
+  task automatic crc_traffic();
+    ni_message damaged[$];
+    int pkt_errors, corrupted, expected;
+    pkt_errors         = reference.status_seen[STATUS_PKT_ERROR];
+    corrupted          = router.crc_corrupted;
+    gen_len_max        = 600;
+    gen_remote_len_max = 600;
+    gen_bad_percent    = 0;
+    fork
+      run_traffic(3000);
+    join_none
+    for (int k = 0; k < 16; k++) begin
+      int position;
+      wait_cycles(150);
+      position = rng.range(0, 3);
+      if (position == 3)
+        damaged.push_back(crc_remote_eager(rng.range(0, 7), CRC_CHANNEL, rng.range(0, 1), rng.range(1, 64),
+                                           rng.range(0, 511)));
+      else
+        damaged.push_back(crc_remote(rng.range(0, 7), rng.range(0, 1), 129 + rng.range(0, 62), position));
+    end
+    stop_traffic();
+    drain(30000);
+    expected = 0;
+    foreach (damaged[i]) begin
+      if (!damaged[i].notified) tb_error($sformatf("crc: %s with a damaged packet was not notified", damaged[i].name()));
+      if (!damaged[i].crc_eager || damaged[i].eager_answer == KIND_GRANT) expected++;
+    end
+    $display("crc: %0d packets damaged in traffic, %0d notifications with status 4", router.crc_corrupted - corrupted,
+             reference.status_seen[STATUS_PKT_ERROR] - pkt_errors);
+    if (router.crc_corrupted - corrupted != 16 || reference.status_seen[STATUS_PKT_ERROR] - pkt_errors != expected)
+      tb_error($sformatf("crc: %0d packets damaged and %0d notifications with status 4, expected 16 and %0d",
+                         router.crc_corrupted - corrupted, reference.status_seen[STATUS_PKT_ERROR] - pkt_errors, expected));
+  endtask
+
+  task automatic crc_cases();
+    watchdog_cycles = cycle + 80000;
+    for (int c = 0; c < 8; c++) begin
+      open_channel(c, CRC_CHANNEL, 200000, (11 * c) % 64);
+      core[c].read_ready_percent  = 80;
+      core[c].write_ready_percent = 60;
+      core[c].write_stall_max     = 32;
+    end
+    crc_worked_example();
+    crc_data_packets();
+    crc_eager_packets();
+    crc_traffic();
+    reference.final_check();
+  endtask
+
+  task automatic test_crc();
+    power_up(OWN_NODE);
+    crc_cases();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":       test_workload();
@@ -2874,13 +3089,15 @@
       "admission":      test_admission();
       "data_rate":      test_data_rate();
       "eager":          test_eager();
+      "crc":            test_crc();
       default:          tb_error($sformatf("no test named %s", test_name));
     endcase
 
-    // Sign-off takes at most twelve bench runs, so the data-rate phases and the eager cases can follow another
-    // test's own checks.
+    // Sign-off takes at most twelve bench runs, so the data-rate phases, the eager cases and the CRC cases can
+    // follow another test's own checks.
     if (test_name != "data_rate" && $test$plusargs("data_rate")) data_rate_phases();
     if (test_name != "eager" && $test$plusargs("eager")) eager_cases();
+    if (test_name != "crc" && $test$plusargs("crc")) crc_cases();
   endtask
 
   initial begin
--- a/tb/ni_tb_pkg.sv
+++ b/tb/ni_tb_pkg.sv
@@ -138,6 +138,19 @@
                      h.pkt_index, h.len_m1, h.pkt_bytes, h.status);
   endfunction
 
+  // PAYLOAD CRC
+  // CRC-32 of a packet's four payload flits as sent, byte 0 of flit 0 first and each byte from bit 0,
+  // with the reflected polynomial, all-ones start and final inversion.
+  function automatic int unsigned payload_crc(bit [511:0] payload);
+    bit [31:0] value;
+    value = 32'hFFFFFFFF;
+    for (int i = 0; i < 64; i++) begin
+      value = value ^ 32'(payload[8*i +: 8]);
+      for (int k = 0; k < 8; k++) value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
+    end
+    return ~value;
+  endfunction
+
   function automatic bit [143:0] make_flit(bit head, bit tail, bit err, bit [127:0] body);
     return {head, tail, err, 13'd0, body};
   endfunction
@@ -354,6 +367,10 @@
     int         headcut_packet;   // remote sender cuts this packet with the next head
     int         withheld_packet;  // remote sender keeps this packet back
     bit         timeout_race;     // the withheld packet may reach the entry before or after its timeout
+    int         crc_packet;       // the router flips one payload bit of this packet
+    int         crc_bit;          // 0 to 511, bit 0 of payload flit 0 first
+    bit         crc_eager;        // the router flips payload bit crc_bit of the eager packet
+    bit         counting_payload; // remote payload bytes are their own index, as in the worked example
     bit         packet_arrived[];
 
     // receive side
@@ -390,6 +407,7 @@
       notify_offset   = -1;
       headcut_packet  = -1;
       withheld_packet = -1;
+      crc_packet      = -1;
       refuse_delivered_cycle  = -1;
       request_delivered_cycle = -1;
       eager_answer            = -1;
@@ -414,6 +432,7 @@
     function byte unsigned data_byte(int index);
       if (from_core)
         return core_memory_byte(src_core, addr + index, index / 16 < line_generation.size() ? line_generation[index / 16] : 0);
+      if (counting_payload) return 8'(index);
       return remote_byte(src_node, src_core, serial, index);
     endfunction
 
@@ -431,10 +450,17 @@
       if (kind == KIND_DATA || kind == KIND_EAGER) begin
         h.pkt_index = index;
         h.pkt_bytes = packet_bytes(index);
+        h.crc       = packet_crc(index);
       end
       return h;
     endfunction
 
+    function int unsigned packet_crc(int index);
+      bit [511:0] flits;
+      for (int beat = 0; beat < 4; beat++) flits[128*beat +: 128] = payload(index, beat);
+      return payload_crc(flits);
+    endfunction
+
     function bit [127:0] payload(int index, int beat);
       bit [127:0] body;
       int first;
--- a/tb/slice/ni_slice_tb.sv
+++ b/tb/slice/ni_slice_tb.sv
@@ -14,6 +14,11 @@
   localparam int RESEND_MARGIN = 64;   // a retry after REQ_TIMEOUT waits at most this for the FIFO
   localparam int SEQ_SPACING   = 5;
 
+  // Worked example of the payload CRC, typed in from eco/crc32_example.py
+  localparam int unsigned CRC_EXAMPLE_FULL  = 32'h100ECE8C;   // bytes 0x00 to 0x3F
+  localparam int unsigned CRC_EXAMPLE_SHORT = 32'hED7A7E80;   // bytes 0x00 to 0x13, then 44 zero bytes
+  localparam int          CRC_MESSAGE_BYTES = 150;            // packets of 64, 64 and 22 bytes
+
   // CLOCK
   real  period_ns;
   logic clk = 1'b0;
@@ -182,10 +187,17 @@
     int     status = -1;
     int     written = 0;
     bit     sweep = 1'b0;
+    bit     counting = 1'b0;        // payload bytes are their own index, as in the worked example
+    int     damaged = -1;           // packet that the slice must discard, none when -1
 
     function byte unsigned data_byte(int index);
+      if (counting) return 8'(index);
       return remote_byte(src_node, src_core, seq, index);
     endfunction
+
+    function int packet_bytes(int index);
+      return (len - 64 * index > 64) ? 64 : len - 64 * index;
+    endfunction
   endclass
 
   rx_message rx_messages [$];
@@ -247,6 +259,7 @@
 
   int sweep_ok = 0;
   int sweep_timeout = 0;
+  int packet_error_notifications = 0;
 
   // CHECKS ON ONE POPPED FLIT
   task automatic take_inject_flit(popped_t p, bit [143:0] flit);
@@ -296,8 +309,11 @@
       return;
     end
     h = unpack_header(flit[127:0]);
-    if (h.src_node != NODE || h.src_core != CORE || h.reserved != 0 || h.crc != 0)
+    if (h.src_node != NODE || h.src_core != CORE || h.reserved != 0)
       tb_error($sformatf("header from the slice: %s", header_text(h)));
+    if (h.crc != expected_crc(h))
+      tb_error($sformatf("header from the slice with crc %08h, %08h expected: %s", h.crc, expected_crc(h),
+                         header_text(h)));
 
     case (h.kind)
       KIND_REQUEST: begin
@@ -379,6 +395,19 @@
     endcase
   endtask
 
+  // A data or eager header carries the CRC of its four payload flits as read from core memory,
+  // and every other header a zero crc
+  function automatic int unsigned expected_crc(ni_header_t h);
+    tx_message  m;
+    bit [511:0] payload;
+    if ((h.kind != KIND_DATA && h.kind != KIND_EAGER) || !tx_by_seq.exists(h.seq)) return 0;
+    m       = tx_messages[tx_by_seq[h.seq]];
+    payload = '0;
+    for (int i = 0; i < 64 && 64 * h.pkt_index + i < m.len; i++)
+      payload[8*i +: 8] = core_memory_byte(CORE, m.addr + 64 * h.pkt_index + i);
+    return payload_crc(payload);
+  endfunction
+
   // EMULATED REMOTE ENDS
   // An eager packet or request that had no answer is over once the next request shows
   task automatic take_attempt(tx_message m, ni_header_t h, bit vc, longint push);
@@ -413,6 +442,7 @@
     h.kind      = kind;
     h.status    = (kind == KIND_REJECT) ? m.reject_status : 0;
     h.pkt_bytes = 0;
+    h.crc       = 0;
     eject_queue.push_back('{make_flit(1, 1, 0, pack_header(h)), vc, now + rng.range(1, answer_delay_max), -1});
   endtask
 
@@ -453,9 +483,9 @@
     end
     m = rx_messages[rx_by_key[key]];
     if (h.src_node != NODE || h.src_core != CORE || h.channel != m.channel || h.len_m1 != m.len - 1 ||
-        h.pkt_index != 0 || h.pkt_bytes != 0 || p.vc != m.vc ||
+        h.pkt_index != 0 || h.pkt_bytes != 0 || p.vc != m.vc || h.reserved != 0 || h.crc != 0 ||
         h.status != ((m.expect_kind == KIND_REJECT) ? m.expect_status : 0))
-      tb_error($sformatf("answer to message %0d: %s on VC %0d", m.id, header_text(h), p.vc));
+      tb_error($sformatf("answer to message %0d: %s crc %08h on VC %0d", m.id, header_text(h), h.crc, p.vc));
     if (m.expect_kind < 0) tb_error($sformatf("malformed message %0d answered with kind %0d", m.id, h.kind));
     else if (h.kind != m.expect_kind)
       tb_error($sformatf("message %0d answered with kind %0d, kind %0d expected", m.id, h.kind, m.expect_kind));
@@ -503,8 +533,12 @@
                                now - m.grant_cycle, m.timeout));
         end
         STATUS_PKT_ERROR: begin
-          if (m.written != 0) tb_error($sformatf("message %0d closed with a packet error after %0d bytes written", m.id,
-                                                 m.written));
+          packet_error_notifications++;
+          if (m.damaged < 0)
+            tb_error($sformatf("message %0d notified with a packet error, though no packet of it was damaged", m.id));
+          else if (m.written != m.len - m.packet_bytes(m.damaged))
+            tb_error($sformatf("message %0d closed with a packet error after %0d bytes written, %0d expected", m.id,
+                               m.written, m.len - m.packet_bytes(m.damaged)));
         end
         STATUS_DISABLED, STATUS_OVER_LIMIT: begin
           if (m.expect_kind != KIND_REJECT)
@@ -547,6 +581,8 @@
                            m.status));
       if (data[8*i +: 8] != m.data_byte(int'(addr + i - m.base - m.offset)))
         tb_error($sformatf("byte %07h of message %0d is %02h", addr + i, m.id, data[8*i +: 8]));
+      if (m.damaged >= 0 && (addr + i - m.base - m.offset) / 64 == m.damaged)
+        tb_error($sformatf("write to %07h in the damaged packet %0d of message %0d", addr + i, m.damaged, m.id));
       m.written++;
     end
   endtask
@@ -890,11 +926,20 @@
     eject_queue.push_back('{make_flit(1, 1, 0, pack_header(h)), 1'(m.vc), when, -1});
   endfunction
 
-  // A stray packet has an index past every message and no entry
-  function automatic void send_packet(rx_message m, longint when, bit stray = 1'b0);
+  // PACKETS TO THE SLICE
+  // The header's crc covers the payload as built. A damaged packet then has one payload bit
+  // inverted (bit 0 of flit 0 first), which the slice must find.
+  function automatic void packet_flits(rx_message m, int kind, int index, int header_index, int message,
+                                       longint when, int damage, output eject_t flits [$]);
     ni_header_t h;
+    bit [511:0] payload;
+
+    payload = '0;
+    for (int i = 0; i < 64; i++)
+      if (64 * index + i < m.len) payload[8*i +: 8] = m.data_byte(64 * index + i);
+
     h           = '{default: 0};
-    h.kind      = KIND_DATA;
+    h.kind      = kind;
     h.dst_node  = NODE;
     h.dst_core  = CORE;
     h.src_node  = m.src_node;
@@ -902,44 +947,48 @@
     h.channel   = m.channel;
     h.seq       = m.seq;
     h.len_m1    = m.len - 1;
-    h.pkt_bytes = m.len;
-    h.pkt_index = stray ? 200 : 0;
-    eject_queue.push_back('{make_flit(1, 0, 0, pack_header(h)), 1'(m.vc), when, stray ? -1 : m.id});
-    for (int beat = 0; beat < 4; beat++) begin
-      bit [127:0] body;
-      body = '0;
-      for (int i = 0; i < 16; i++)
-        if (16 * beat + i < m.len) body[8*i +: 8] = m.data_byte(16 * beat + i);
-      eject_queue.push_back('{make_flit(0, beat == 3, 0, body), 1'(m.vc), when, -1});
+    h.pkt_bytes = m.packet_bytes(index);
+    h.pkt_index = header_index;
+    h.crc       = payload_crc(payload);
+    if (damage >= 0) payload[damage] = ~payload[damage];
+
+    flits.delete();
+    flits.push_back('{make_flit(1, 0, 0, pack_header(h)), 1'(m.vc), when, message});
+    for (int beat = 0; beat < 4; beat++)
+      flits.push_back('{make_flit(0, beat == 3, 0, payload[128*beat +: 128]), 1'(m.vc), when, -1});
+  endfunction
+
+  function automatic void send_flits(eject_t flits [$]);
+    foreach (flits[i]) eject_queue.push_back(flits[i]);
+  endfunction
+
+  // Two packets on different VCs go flit by flit, so the slice folds both running CRCs in turn
+  function automatic void send_interleaved(eject_t first [$], eject_t second [$]);
+    while (first.size() != 0 || second.size() != 0) begin
+      if (first.size() != 0) eject_queue.push_back(first.pop_front());
+      if (second.size() != 0) eject_queue.push_back(second.pop_front());
     end
   endfunction
 
+  // A stray packet has an index past every message and no entry
+  function automatic void send_packet(rx_message m, longint when, bit stray = 1'b0);
+    eject_t flits [$];
+    packet_flits(m, KIND_DATA, 0, stray ? 200 : 0, stray ? -1 : m.id, when, -1, flits);
+    send_flits(flits);
+  endfunction
+
   function automatic bit notify_due(rx_message m);
     return m.expect_kind == KIND_GRANT || m.expect_kind == KIND_REJECT;
   endfunction
 
   function automatic void send_eager(rx_message m, longint when, bit malformed, bit bad_tail = 1'b0);
-    ni_header_t h;
-    h           = '{default: 0};
-    h.kind      = KIND_EAGER;
-    h.dst_node  = NODE;
-    h.dst_core  = CORE;
-    h.src_node  = m.src_node;
-    h.src_core  = m.src_core;
-    h.channel   = m.channel;
-    h.seq       = m.seq;
-    h.len_m1    = m.len - 1;
-    h.pkt_bytes = m.len;
-    h.pkt_index = malformed ? 1 : 0;
-    eject_queue.push_back('{make_flit(1, 0, 0, pack_header(h)), 1'(m.vc), when, -1});
-    for (int beat = 0; beat < 4; beat++) begin
-      bit [127:0] body;
-      body = '0;
-      for (int i = 0; i < 16; i++)
-        if (16 * beat + i < m.len) body[8*i +: 8] = m.data_byte(16 * beat + i);
-      eject_queue.push_back('{make_flit(0, beat == 3, bad_tail && beat == 3, body), 1'(m.vc),
-                              bad_tail ? when + 40 : when, -1});
+    eject_t flits [$];
+    packet_flits(m, KIND_EAGER, 0, malformed ? 1 : 0, -1, when, -1, flits);
+    if (bad_tail) begin
+      flits[4].flit[141] = 1'b1;
+      for (int beat = 1; beat < 5; beat++) flits[beat].not_before = when + 40;
     end
+    send_flits(flits);
   endfunction
 
   // A rejected message is notified at the channel's write offset, with nothing reserved
@@ -1039,6 +1088,7 @@
     $display("msg_table: %0d messages, sweep %0d complete and %0d timed out", rx_messages.size(), sweep_ok,
              sweep_timeout);
     run_eager_receive(seq);
+    run_crc_receive(seq);
   endtask
 
   // Eager packets granted in place, rejected on a disabled channel and over the limit, one that
@@ -1092,6 +1142,7 @@
 
     m = new_rx_message(12, seq[12]++, rng.range(1, 64), 16);
     m.expect_status = STATUS_PKT_ERROR;
+    m.damaged       = 0;
     reserve(m);
     send_eager(m, start + 130, 0, 1);
 
@@ -1109,6 +1160,122 @@
     $display("msg_table: %0d eager messages received", rx_messages.size() - first);
   endtask
 
+  // PAYLOAD CRC TEST
+  task automatic wait_granted(int first, int last, int limit);
+    for (int count = 0; count < limit; count++) begin
+      bit all;
+      all = 1;
+      for (int i = first; i <= last; i++) if (rx_messages[i].grant_cycle < 0) all = 0;
+      if (all) return;
+      @(posedge clk);
+    end
+    for (int i = first; i <= last; i++)
+      if (rx_messages[i].grant_cycle < 0) tb_error($sformatf("message %0d had no answer to its request", i));
+  endtask
+
+  // The worked example goes as eager and as kind 0 packets. Then three-packet messages have their
+  // first, middle or last packet damaged on either VC, and two granted eager packets are damaged,
+  // one in a padding byte. Each damaged packet is sent flit by flit against a packet of the other VC.
+  task automatic run_crc_receive(ref int seq [20]);
+    int unsigned value;
+    int          first;
+    int          errors_before;
+    int          damage [2][3];
+    bit [511:0]  payload;
+    rx_message   examples [4];
+    rx_message   pairs [4][2];
+    eject_t      flits [2][$];
+
+    payload = '0;
+    for (int i = 0; i < 64; i++) payload[8*i +: 8] = 8'(i);
+    if (payload_crc(payload) != CRC_EXAMPLE_FULL)
+      tb_error($sformatf("crc: bytes 0 to 63 give %08h, the worked example %08h", payload_crc(payload), CRC_EXAMPLE_FULL));
+    payload = '0;
+    for (int i = 0; i < 20; i++) payload[8*i +: 8] = 8'(i);
+    if (payload_crc(payload) != CRC_EXAMPLE_SHORT)
+      tb_error($sformatf("crc: bytes 0 to 19 give %08h, the worked example %08h", payload_crc(payload), CRC_EXAMPLE_SHORT));
+
+    reg_write(REG_ERR_COUNT, 0);
+    reg_write(REG_EAGER_COUNT, 0);
+    errors_before = packet_error_notifications;
+
+    // worked example, eager from senders 4 and 5, by request from 6 and 7
+    first = rx_messages.size();
+    for (int k = 0; k < 4; k++) begin
+      examples[k] = new_rx_message(4 + k, seq[4 + k]++, (k % 2 == 0) ? 64 : 20, 16);
+      examples[k].counting      = 1;
+      examples[k].expect_status = STATUS_OK;
+      reserve(examples[k]);
+    end
+    send_request(examples[2], now + 2);
+    send_request(examples[3], now + 2);
+    wait_granted(first + 2, first + 3, 400);
+    for (int k = 0; k < 4; k++) begin
+      ni_header_t h;
+      packet_flits(examples[k], (k < 2) ? KIND_EAGER : KIND_DATA, 0, 0, (k < 2) ? -1 : examples[k].id, now, -1,
+                   flits[k % 2]);
+      h = unpack_header(flits[k % 2][0].flit[127:0]);
+      if (h.crc != ((k % 2 == 0) ? CRC_EXAMPLE_FULL : CRC_EXAMPLE_SHORT))
+        tb_error($sformatf("crc: worked example header carries %08h", h.crc));
+      if (k % 2 == 1) send_interleaved(flits[0], flits[1]);
+    end
+    wait_notified(first, first + 3, 600);
+
+    // damaged kind 0 packets, paired with an undamaged message on the other VC
+    damage = '{'{0, 511, 8 * 40 + 5}, '{8 * 16 + 3, 8 * 35 + 1, 8 * 25 + 6}};
+    first  = rx_messages.size();
+    for (int pair = 0; pair < 4; pair++) begin
+      for (int vc = 0; vc < 2; vc++) begin
+        rx_message m;
+        m = new_rx_message(2 * pair + vc, seq[2 * pair + vc]++, CRC_MESSAGE_BYTES, 16);
+        m.damaged       = (pair < 3) ? pair : -1;
+        m.expect_status = (pair < 3) ? STATUS_PKT_ERROR : STATUS_OK;
+        reserve(m);
+        send_request(m, now + 2 + 6 * (2 * pair + vc));
+        pairs[pair][vc] = m;
+      end
+    end
+    wait_granted(first, rx_messages.size() - 1, 600);
+    for (int index = 0; index < 3; index++) begin
+      for (int pair = 0; pair < 4; pair++) begin
+        for (int vc = 0; vc < 2; vc++) begin
+          rx_message m;
+          m = pairs[pair][vc];
+          packet_flits(m, KIND_DATA, index, index, m.id, now, (m.damaged == index) ? damage[vc][index] : -1, flits[vc]);
+        end
+        send_interleaved(flits[0], flits[1]);
+      end
+    end
+    wait_notified(first, rx_messages.size() - 1, 1200);
+
+    // damaged eager packets, each beside an undamaged one on the other VC
+    first = rx_messages.size();
+    for (int pair = 0; pair < 2; pair++) begin
+      for (int vc = 0; vc < 2; vc++) begin
+        rx_message m;
+        m = new_rx_message(8 + 2 * pair + vc, seq[8 + 2 * pair + vc]++, (vc == pair) ? ((vc == 0) ? 64 : 9) : 33, 16);
+        m.damaged       = (vc == pair) ? 0 : -1;
+        m.expect_status = (vc == pair) ? STATUS_PKT_ERROR : STATUS_OK;
+        reserve(m);
+        packet_flits(m, KIND_EAGER, 0, 0, -1, now + 2, (vc == pair) ? ((vc == 0) ? 8 * 7 + 2 : 8 * 50) : -1, flits[vc]);
+      end
+      send_interleaved(flits[0], flits[1]);
+    end
+    wait_notified(first, rx_messages.size() - 1, 600);
+    wait_cycles(100);
+    for (int i = first; i < rx_messages.size(); i++)
+      if (rx_messages[i].grant_cycle < 0) tb_error($sformatf("crc: eager message %0d had no answer", i));
+
+    reg_read(REG_ERR_COUNT, value);
+    if (value[15:0] != 16'd8) tb_error($sformatf("crc: ERR_COUNT %0d after 8 damaged packets", value[15:0]));
+    reg_read(REG_EAGER_COUNT, value);
+    if (value != 0) tb_error($sformatf("crc: EAGER_COUNT %08h with no eager packet refused or dropped", value));
+    $display("crc: 8 packets damaged, %0d notifications with status 4", packet_error_notifications - errors_before);
+    if (packet_error_notifications - errors_before != 8)
+      tb_error($sformatf("crc: %0d notifications with status 4 after 8 damaged packets",
+                         packet_error_notifications - errors_before));
+  endtask
+
   // WATCHDOG
   initial begin
     wait_cycles(150000);
