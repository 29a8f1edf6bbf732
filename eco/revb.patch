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
+  // data head at the lookup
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
@@ -29,6 +29,7 @@
   input  logic [6:0]         end_bytes,
   input  logic               end_index_ok,
   input  logic               end_bytes_ok,
+  input  logic               check_crc_match,
 
   // entry base for the packet at the head of the drain queue
   output logic [ENTRY_W-1:0] base_entry,
@@ -131,7 +132,7 @@
   );
 
   // CHECK STAGE
-  // Revision B compares the payload CRC here. The base only sorts packets into drain and discard.
+  // A packet whose payload CRC does not match is discarded like one that ended with err.
   logic               check_valid;
   logic [SLOT_W-1:0]  check_slot;
   logic               check_error;
@@ -165,11 +166,12 @@
     check_bytes_ok <= end_bytes_ok;
   end
 
-  assign check_good           = check_valid && check_hit && check_index_ok && check_bytes_ok && !check_error;
+  assign check_good           = check_valid && check_hit && check_index_ok && check_bytes_ok && !check_error
+                             && check_crc_match;
   assign check_discard        = check_valid && !check_good;
   assign check_update_valid   = check_discard && check_hit;
   assign check_update_entry   = check_entry;
-  assign check_update_arrived = check_error && check_index_ok;
+  assign check_update_arrived = (check_error || !check_crc_match) && check_index_ok;
   assign release_check        = check_discard;
   assign release_check_slot   = check_slot;
 
--- a/rtl/ni_rx_engine.sv
+++ b/rtl/ni_rx_engine.sv
@@ -65,7 +65,7 @@
   //   4      destination address added; payload 1 written
   //   5      packet context ready for the tail; payload 2 written
   //   6      tail written; packet end registered in the check stage
-  //   7      check stage (revision B's CRC compare); record loaded into the drain
+  //   7      check stage with the CRC compare; record loaded into the drain
   //   8      first slot read
   //   9      read data rotated to the destination byte lanes and registered
   //   10     aligned beat loaded into the port register
@@ -90,6 +90,7 @@
   logic [27:0]        result_dest;
   logic               result_index_ok;
   logic               write_valid;
+  logic               write_vc;
   logic [SLOT_W-1:0]  write_slot;
   logic [1:0]         write_beat;
   logic [127:0]       write_data;
@@ -131,6 +132,7 @@
     .request_valid  (request_valid),
     .request_vc     (request_vc),
     .write_valid    (write_valid),
+    .write_vc       (write_vc),
     .write_slot     (write_slot),
     .write_beat     (write_beat),
     .write_data     (write_data),
@@ -255,6 +257,22 @@
     .reject_data      (reject_data)
   );
 
+  // PAYLOAD CRC
+  logic check_crc_match;
+
+  ni_rx_crc u_crc (
+    .clk         (clk),
+    .header_valid(lookup_valid),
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
@@ -281,6 +299,7 @@
     .end_bytes           (end_bytes),
     .end_index_ok        (end_index_ok),
     .end_bytes_ok        (end_bytes_ok),
+    .check_crc_match     (check_crc_match),
     .base_entry          (base_entry),
     .base_value          (base_value),
     .check_update_valid  (check_update_valid),
--- a/rtl/ni_rx_frame.sv
+++ b/rtl/ni_rx_frame.sv
@@ -39,6 +39,7 @@
 
   // reassembly write
   output logic               write_valid,
+  output logic               write_vc,
   output logic [SLOT_W-1:0]  write_slot,
   output logic [1:0]         write_beat,
   output logic [127:0]       write_data,
@@ -356,6 +357,7 @@
 
   // REASSEMBLY WRITE
   assign write_valid = stage_valid && stage_write;
+  assign write_vc    = stage_vc;
   assign write_slot  = stage_slot;
   assign write_beat  = stage_beat;
   assign write_data  = stage_flit[127:0];
--- a/rtl/ni_send_packet.sv
+++ b/rtl/ni_send_packet.sv
@@ -96,6 +96,26 @@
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
@@ -185,12 +205,86 @@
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
   // VC FIFO is full does not hold up one for the other VC.
   assign mid_packet = (phase != 3'd0);
   assign data_vc    = stage_vc[push_ptr];
-  assign data_ready  = stage_complete[push_ptr] & header_granted & ~inject_full[data_vc];
+  assign data_ready  = stage_complete[push_ptr] & ~crc_busy[push_ptr] & header_granted & ~inject_full[data_vc];
   assign drop_packet = ~mid_packet & stage_complete[push_ptr] & header_rejected;
   assign req_ready  = req_valid & ~inject_full[req_vc];
 
@@ -217,7 +311,7 @@
                         stage_pkt_bytes[push_ptr],
                         3'd0,
                         18'd0,
-                        32'd0};
+                        stage_crc[push_ptr]};
 
   assign request_body = {KIND_REQ,
                          req_dst_node,
--- a/tb/ni_ref_model.sv
+++ b/tb/ni_ref_model.sv
@@ -149,7 +149,7 @@
         if (i > 0 && flits[i][143]) tb_error("injected payload flit with head set");
       end
       if (!flits[0][143]) tb_error("injected packet without a head flit");
-      if (h.reserved != 0 || h.crc != 0)
+      if (h.reserved != 0 || (h.kind != KIND_DATA && h.crc != 0))
         tb_error($sformatf("injected header with reserved %h crc %h: %s", h.reserved, h.crc, header_text(h)));
       if (h.src_node != own_node)
         tb_error($sformatf("injected header src_node %0d, NODE_ID is %0d", h.src_node, own_node));
@@ -324,7 +324,7 @@
             if (ch.wp > ch.max_size_since(m.request_delivered_cycle))
               tb_error($sformatf("reservation reaches %0d, past every size since the request, %s", ch.wp, m.name()));
             m.expect_notify = 1;
-            m.expect_status = (m.cut_packet >= 0 || m.headcut_packet >= 0) ? STATUS_PKT_ERROR :
+            m.expect_status = (m.cut_packet >= 0 || m.headcut_packet >= 0 || m.crc_packet >= 0) ? STATUS_PKT_ERROR :
                               (m.withheld_packet >= 0) ? STATUS_TIMEOUT : STATUS_OK;
             notify_expect[core].push_back(m);
             open_entries[core]++;
@@ -415,6 +415,9 @@
           end
         end
       end
+      if (h.crc != m.packet_crc(h.pkt_index))
+        tb_error($sformatf("header crc %h of packet %0d, the payload gives %h, %s", h.crc, h.pkt_index,
+                           m.packet_crc(h.pkt_index), m.name()));
       if (h.pkt_index == 0 || h.pkt_index + 1 == m.packets()) tb_note($sformatf("data packet %0d of %s", h.pkt_index, m.name()));
       m.next_packet = h.pkt_index + 1;
       m.packets_seen++;
--- a/tb/ni_router_model.sv
+++ b/tb/ni_router_model.sv
@@ -97,6 +97,7 @@
     int          remote_data_packets;
     int          loopback_packets;
     int          cut_packets;
+    int          crc_corrupted;
 
     function new(ni_ref_model model, longint unsigned seed);
       reference          = model;
@@ -219,9 +220,20 @@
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
@@ -309,6 +321,7 @@
           p.vc     = vc;
           p.good   = !cut;
           p.due    = cycle + rng.range(mesh_delay_min, mesh_delay_max);
+          if (!cut && m != null && h.kind == KIND_DATA && h.pkt_index == m.crc_packet) corrupt_payload(p, m.crc_bit);
           in_flight.push_back(p);
         end
         return;
--- a/tb/ni_tb.sv
+++ b/tb/ni_tb.sv
@@ -2216,8 +2216,128 @@
     reference.final_check();
   endtask
 
+  // TEST: PAYLOAD CRC
+  // The specification's worked example, typed in from the output of eco/crc32_example.py.
+  localparam int unsigned CRC_EXAMPLE_FULL  = 32'h100ECE8C;   // bytes 0x00 to 0x3F
+  localparam int unsigned CRC_EXAMPLE_SHORT = 32'hED7A7E80;   // bytes 0x00 to 0x13, then 44 zero bytes
+
+  // A bit of the first byte, the last bit of flit 3, and a padding byte of a short last packet
+  function automatic int crc_bit_for(int position);
+    case (position)
+      0:       return 0;
+      1:       return 511;
+      default: return 8 * 40 + 5;
+    endcase
+  endfunction
+
+  function automatic ni_message crc_remote(int dst_core, int vc, int len, int position, bit counting = 0);
+    ni_message m;
+    m = reference.new_message();
+    m.counting_payload = counting;
+    m.src_node   = remote_node();
+    m.src_core   = rng.range(0, 7);
+    m.dst_node   = OWN_NODE;
+    m.dst_core   = dst_core;
+    m.channel    = 1;
+    m.vc         = vc;
+    m.len        = len;
+    m.crc_packet = position;
+    if (position >= 0) m.crc_bit = crc_bit_for(position);
+    router.send_remote(m);
+    return m;
+  endfunction
+
+  task automatic test_crc();
+    ni_message example_full, example_short, m;
+    ni_message damaged[$];
+    ni_header_t full_header, short_header;
+    bit [511:0] payload;
+    int pkt_errors_at_start, corrupted_at_start, pkt_errors, corrupted;
+    watchdog_cycles = 60000;
+
+    // worked example against the bench's own CRC
+    payload = '0;
+    for (int i = 0; i < 64; i++) payload[8*i +: 8] = 8'(i);
+    if (payload_crc(payload) != CRC_EXAMPLE_FULL)
+      tb_error($sformatf("crc: bytes 0 to 63 give %h, the worked example %h", payload_crc(payload), CRC_EXAMPLE_FULL));
+    payload = '0;
+    for (int i = 0; i < 20; i++) payload[8*i +: 8] = 8'(i);
+    if (payload_crc(payload) != CRC_EXAMPLE_SHORT)
+      tb_error($sformatf("crc: bytes 0 to 19 give %h, the worked example %h", payload_crc(payload), CRC_EXAMPLE_SHORT));
+
+    power_up(OWN_NODE);
+    open_all_channels(200000);
+    for (int c = 0; c < 8; c++) begin
+      core[c].read_ready_percent  = 80;
+      core[c].write_ready_percent = 60;
+      core[c].write_stall_max     = 32;
+    end
+
+    // worked example through the receive engine
+    pkt_errors_at_start = reference.status_seen[STATUS_PKT_ERROR];
+    corrupted_at_start  = router.crc_corrupted;
+    example_full  = crc_remote(1, 0, 64, -1, 1);
+    example_short = crc_remote(2, 1, 20, -1, 1);
+    full_header   = example_full.header(KIND_DATA, 0);
+    short_header  = example_short.header(KIND_DATA, 0);
+    if (full_header.crc != CRC_EXAMPLE_FULL || short_header.crc != CRC_EXAMPLE_SHORT)
+      tb_error($sformatf("crc: the router's headers carry %h and %h, not the worked example's", full_header.crc,
+                         short_header.crc));
+    drain(5000);
+    if (!example_full.notified || !example_short.notified) tb_error("crc: a worked example packet was not delivered");
+
+    // one damaged packet in each message: first, middle and last, on both VCs, from remote senders
+    // to core 6 and from the block's own cores to core 7, with the write ports held back
+    pkt_errors = reference.status_seen[STATUS_PKT_ERROR];
+    corrupted  = router.crc_corrupted;
+    ring_write(6, REG_ERR_COUNT, 0);
+    ring_write(7, REG_ERR_COUNT, 0);
+    for (int vc = 0; vc < 2; vc++) begin
+      for (int position = 0; position < 3; position++) begin
+        damaged.push_back(crc_remote(6, vc, 150, position));
+        post_send(position + 3 * vc, OWN_NODE, 7, 1, vc, 150, m);
+        m.crc_packet = position;
+        m.crc_bit    = crc_bit_for(position);
+        damaged.push_back(m);
+        void'(crc_remote(6, 1 - vc, rng.range(1, 300), -1));
+      end
+    end
+    drain(20000);
+    foreach (damaged[i])
+      if (!damaged[i].notified) tb_error($sformatf("crc: %s with a damaged packet was not notified", damaged[i].name()));
+    if (router.crc_corrupted - corrupted != 12)
+      tb_error($sformatf("crc: %0d packets damaged, expected 12", router.crc_corrupted - corrupted));
+    if (reference.status_seen[STATUS_PKT_ERROR] - pkt_errors != 12)
+      tb_error($sformatf("crc: %0d notifications with status 4, expected 12", reference.status_seen[STATUS_PKT_ERROR] - pkt_errors));
+    expect_register(6, REG_ERR_COUNT, 6, "ERR_COUNT after six damaged packets from remote senders");
+    expect_register(7, REG_ERR_COUNT, 6, "ERR_COUNT after six damaged packets from the block's own cores");
+
+    // damaged packets in random traffic under back-pressure
+    gen_len_max        = 600;
+    gen_remote_len_max = 600;
+    fork
+      run_traffic(3000);
+    join_none
+    for (int k = 0; k < 12; k++) begin
+      int position;
+      wait_cycles(200);
+      position = rng.range(0, 2);
+      m = crc_remote(rng.range(0, 7), rng.range(0, 1), 129 + rng.range(0, 62), position);
+    end
+    stop_traffic();
+    drain(30000);
+    corrupted  = router.crc_corrupted - corrupted_at_start;
+    pkt_errors = reference.status_seen[STATUS_PKT_ERROR] - pkt_errors_at_start;
+    $display("crc: %0d packets damaged, %0d notifications with status 4", corrupted, pkt_errors);
+    if (corrupted != 24 || pkt_errors != 24)
+      tb_error($sformatf("crc: %0d packets damaged and %0d notifications with status 4, expected 24 of each", corrupted,
+                         pkt_errors));
+    reference.final_check();
+  endtask
+
   task automatic run_test();
     case (test_name)
+      "crc":            test_crc();
       "workload":       test_workload();
       "latency":        test_latency();
       "single_slice":   test_single_slice();
--- a/tb/ni_tb_pkg.sv
+++ b/tb/ni_tb_pkg.sv
@@ -135,6 +135,19 @@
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
@@ -348,6 +361,9 @@
     int         headcut_packet;   // remote sender cuts this packet with the next head
     int         withheld_packet;  // remote sender keeps this packet back
     bit         timeout_race;     // the withheld packet may reach the entry before or after its timeout
+    int         crc_packet;       // the router flips one payload bit of this packet
+    int         crc_bit;          // 0 to 511, bit 0 of payload flit 0 first
+    bit         counting_payload; // remote payload bytes are their own index, as in the worked example
     bit         packet_arrived[];
 
     // receive side
@@ -367,6 +383,7 @@
       notify_offset   = -1;
       headcut_packet  = -1;
       withheld_packet = -1;
+      crc_packet      = -1;
       refuse_delivered_cycle  = -1;
       request_delivered_cycle = -1;
     endfunction
@@ -383,6 +400,7 @@
 
     function byte unsigned data_byte(int index);
       if (from_core) return core_memory_byte(src_core, addr + index);
+      if (counting_payload) return 8'(index);
       return remote_byte(src_node, src_core, serial, index);
     endfunction
 
@@ -400,10 +418,17 @@
       if (kind == KIND_DATA) begin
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
