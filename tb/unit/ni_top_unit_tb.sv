// Unit testbench of the top's own logic: inject arbitration, eject steering and the ring node.
`timescale 1ps / 1ps

module ni_top_unit_tb;
  import ni_pkg::*;

  localparam int RT_DEPTH = 12;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  int   cycle    = 0;
  int   errors   = 0;

  // CLOCKS
  // 889 ps and 5 ns, with the ring clock started at an odd phase. Tasks drive 1 ps after an
  // edge, so that the design samples their values at the next one.
  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #2500 ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The design's assertions are gated by its internal resets, which start at random values
  // and hold their first reset only after the synchronizers have filled.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // ===========================================================================
  // INJECTION: ni_top_inject and ni_top_merge with slice FIFO and router models
  // ===========================================================================

  logic              a_rst = 1'b1;
  logic [15:0]       a_push = '0;
  logic [15:0]       a_push_tail = '0;
  logic [7:0]        a_pop;
  logic [7:0]        a_pop_vc;
  logic [7:0][143:0] a_flit = '0;
  logic [1:0]        a_router_credit;
  logic              a_grant_valid;
  logic              a_grant_vc;
  logic              a_grant_south;
  logic              a_inj_valid;
  logic              a_inj_vc;
  logic [143:0]      a_inj_flit;
  logic [1:0]        a_inj_credit = '0;

  ni_top_inject u_inject (
    .clk          (clk),
    .rst          (a_rst),
    .inj_push     (a_push),
    .inj_push_tail(a_push_tail),
    .inj_pop      (a_pop),
    .inj_pop_vc   (a_pop_vc),
    .router_credit(a_router_credit),
    .grant_valid  (a_grant_valid),
    .grant_vc     (a_grant_vc),
    .grant_south  (a_grant_south)
  );

  ni_top_merge u_merge (
    .clk          (clk),
    .rst_centre   (a_rst),
    .rst_north    (a_rst),
    .test_enable  (1'b0),
    .slice_flit   (a_flit),
    .grant_valid  (a_grant_valid),
    .grant_vc     (a_grant_vc),
    .grant_south  (a_grant_south),
    .rt_inj_valid (a_inj_valid),
    .rt_inj_vc    (a_inj_vc),
    .rt_inj_flit  (a_inj_flit),
    .rt_inj_credit(a_inj_credit),
    .router_credit(a_router_credit)
  );

  // Slice inject FIFOs: one push port per slice, pushes only into a FIFO that was not full
  // before the edge, the popped flit in a register for one cycle.
  logic [143:0] a_queue [8][2][$];
  int           a_packets_left [8][2];
  int           a_index [8][2];
  int           a_length [8][2];
  int           a_serial [8][2];
  int           a_control_pct = 0;
  bit           a_single_flit [8];  // every packet of the slice is one flit
  bit           a_last_push_vc [8];

  function automatic logic [143:0] a_make_flit(int s, int v, int index, int length, int serial);
    logic [143:0] flit;
    flit          = '0;
    flit[143]     = (index == 0);
    flit[142]     = (index == length - 1);
    flit[95:64]   = serial;
    flit[31:24]   = 8'(s);
    flit[23:16]   = 8'(v);
    flit[7:0]     = 8'(index);
    return flit;
  endfunction

  always @(posedge clk) begin
    logic [15:0]  push;
    logic [15:0]  push_tail;
    int           size [8][2];
    bit           want [2];
    int           v;
    for (int s = 0; s < 8; s++) begin
      size[s][0] = a_queue[s][0].size();
      size[s][1] = a_queue[s][1].size();
      if (a_rst) begin
        a_flit[s] <= '0;
      end else if (a_pop[s]) begin
        v = int'(a_pop_vc[s]);
        if (a_queue[s][v].size() == 0) begin
          fail($sformatf("slice %0d VC %0d popped while empty", s, v));
          a_flit[s] <= '0;
        end else begin
          a_flit[s] <= a_queue[s][v].pop_front();
        end
      end else begin
        a_flit[s] <= '0;
      end
    end
    push      = '0;
    push_tail = '0;
    for (int s = 0; s < 8; s++) begin
      if (!a_rst) begin
        for (int w = 0; w < 2; w++) begin
          want[w] = (a_packets_left[s][w] > 0) && (a_queue[s][w].size() < FLIT_DEPTH)
                    && (size[s][w] < FLIT_DEPTH);
        end
        if (want[0] || want[1]) begin
          v = (want[0] && want[1]) ? int'(!a_last_push_vc[s]) : (want[1] ? 1 : 0);
          a_last_push_vc[s] = v[0];
          if (a_index[s][v] == 0) begin
            a_length[s][v] = (a_single_flit[s] || ($urandom_range(99) < a_control_pct)) ? 1 : 5;
          end
          a_queue[s][v].push_back(a_make_flit(s, v, a_index[s][v], a_length[s][v], a_serial[s][v]));
          a_serial[s][v]++;
          push[2*s+v] = 1'b1;
          if (a_index[s][v] == a_length[s][v] - 1) begin
            push_tail[2*s+v] = 1'b1;
            a_index[s][v]    = 0;
            a_packets_left[s][v]--;
          end else begin
            a_index[s][v]++;
          end
        end
      end
    end
    a_push      <= push;
    a_push_tail <= push_tail;
  end

  // Router inject model: RT_DEPTH credits per VC after reset, one credit back per flit after
  // a delay unless stalled, and checks of order, credit use and packet interleaving.
  int a_given [2];
  int a_received [2];
  int a_owed [2];
  int a_due [2][$];
  int a_expect_serial [8][2];
  bit a_in_packet [2];
  int a_owner [2];
  bit a_return_stall = 0;
  int a_return_delay = 2;
  int a_first_cycle;
  int a_last_cycle;
  int a_total;
  int a_heads [2][$];
  int a_vc_sequence [$];
  int a_first_flit_cycle [8][2];

  always @(posedge clk) begin
    logic [1:0] credit;
    int s;
    int v;
    credit = '0;
    if (a_rst) begin
      for (int w = 0; w < 2; w++) begin
        a_given[w]     = 0;
        a_received[w]  = 0;
        a_owed[w]      = RT_DEPTH;
        a_in_packet[w] = 0;
        a_due[w].delete();
      end
    end else begin
      if (a_inj_valid) begin
        s = int'(a_inj_flit[31:24]);
        v = int'(a_inj_flit[23:16]);
        if (a_total == 0) begin
          a_first_cycle = cycle;
        end
        a_last_cycle = cycle;
        a_total++;
        a_vc_sequence.push_back(v);
        if (v != int'(a_inj_vc)) begin
          fail("inject flit on the wrong VC");
        end
        if (s > 7) begin
          fail("inject flit from no slice");
        end else begin
          if (int'(a_inj_flit[95:64]) != a_expect_serial[s][v]) begin
            fail($sformatf("slice %0d VC %0d flit %0d out of order, expected %0d", s, v,
                           a_inj_flit[95:64], a_expect_serial[s][v]));
          end
          a_expect_serial[s][v] = int'(a_inj_flit[95:64]) + 1;
        end
        if (s <= 7 && a_first_flit_cycle[s][v] < 0) begin
          a_first_flit_cycle[s][v] = cycle;
        end
        a_received[v]++;
        if (a_received[v] > a_given[v]) begin
          fail("inject flit sent without a router credit");
        end
        if (a_inj_flit[143]) begin
          if (a_in_packet[v]) begin
            fail("head flit inside another packet on the VC");
          end
          a_owner[v] = s;
          a_heads[v].push_back(s);
        end else if (!a_in_packet[v] || a_owner[v] != s) begin
          fail("payload flit interleaved with another slice's packet");
        end
        a_in_packet[v] = !a_inj_flit[142];
        a_due[v].push_back(cycle + a_return_delay);
      end
      for (int w = 0; w < 2; w++) begin
        while (a_due[w].size() > 0 && a_due[w][0] <= cycle) begin
          void'(a_due[w].pop_front());
          a_owed[w]++;
        end
        if (a_owed[w] > 0 && !a_return_stall) begin
          credit[w] = 1'b1;
          a_owed[w]--;
          a_given[w]++;
        end
      end
    end
    a_inj_credit <= credit;
  end

  task automatic a_reset();
    @(posedge clk);
    #1;
    a_rst <= 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int v = 0; v < 2; v++) begin
        a_queue[s][v].delete();
        a_packets_left[s][v]  = 0;
        a_index[s][v]         = 0;
        a_serial[s][v]        = 0;
        a_expect_serial[s][v] = 0;
        a_first_flit_cycle[s][v] = -1;
      end
      a_single_flit[s] = 0;
    end
    a_total = 0;
    a_heads[0].delete();
    a_heads[1].delete();
    a_vc_sequence.delete();
    repeat (4) @(posedge clk);
    #1;
    a_rst <= 1'b0;
    @(posedge clk);
  endtask

  task automatic a_wait_done(input int limit);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = a_inj_valid || a_grant_valid;
      for (int s = 0; s < 8; s++) begin
        for (int v = 0; v < 2; v++) begin
          busy |= (a_packets_left[s][v] > 0) || (a_queue[s][v].size() > 0);
        end
      end
    end while (busy && cycle - start < limit);
    repeat (6) @(posedge clk);
    if (busy) begin
      fail("inject traffic did not drain");
    end
  endtask

  // A single slice on a single VC must fill every cycle of the router port
  task automatic a_full_rate(input int s, input int v, input int packets);
    a_reset();
    a_control_pct        = 0;
    a_packets_left[s][v] = packets;
    a_wait_done(2000);
    if (a_total != packets * 5 || a_last_cycle - a_first_cycle + 1 != a_total) begin
      fail($sformatf("slice %0d VC %0d: %0d flits in %0d cycles", s, v, a_total,
                     a_last_cycle - a_first_cycle + 1));
    end
    $display("FIGURE inject_single_slice%0d_vc%0d_cycles_per_%0d_flits %0d", s, v, a_total,
             a_last_cycle - a_first_cycle + 1);
  endtask

  task automatic a_tests();
    int window;
    bit seen [8];
    int distinct;
    int posted;

    // FULL RATE FROM ONE SLICE
    a_full_rate(6, 0, 30);
    a_full_rate(1, 1, 30);

    // ALL SLICES, BOTH VCS, DATA AND CONTROL PACKETS
    a_reset();
    a_control_pct = 25;
    for (int s = 0; s < 8; s++) begin
      a_packets_left[s][0] = 20;
      a_packets_left[s][1] = 20;
    end
    a_wait_done(6000);
    window = a_last_cycle - a_first_cycle + 1;
    $display("FIGURE inject_mix_flits %0d cycles %0d", a_total, window);
    if (a_total * 100 < window * 97) begin
      fail($sformatf("mixed inject throughput %0d flits in %0d cycles", a_total, window));
    end

    // ROUND ROBIN AMONG SLICES WITH DATA PACKETS WAITING
    a_reset();
    a_control_pct = 0;
    for (int s = 0; s < 8; s++) begin
      a_packets_left[s][0] = 6;
    end
    a_wait_done(2000);
    for (int k = 0; k + 8 <= 40; k += 8) begin
      for (int s = 0; s < 8; s++) begin
        seen[s] = 0;
      end
      distinct = 0;
      for (int j = k; j < k + 8; j++) begin
        if (!seen[a_heads[0][j]]) begin
          distinct++;
        end
        seen[a_heads[0][j]] = 1;
      end
      if (distinct != 8) begin
        fail($sformatf("round robin: heads %0d to %0d cover %0d slices", k, k + 7, distinct));
      end
    end

    // VCS ALTERNATE BY FLIT
    a_reset();
    a_packets_left[2][0] = 8;
    a_packets_left[5][1] = 8;
    a_wait_done(2000);
    for (int k = 20; k < 40; k++) begin
      if (a_vc_sequence[k] == a_vc_sequence[k + 1]) begin
        fail("VCs did not alternate while both had flits and credits");
        break;
      end
    end

    // ONE CONTROL FLIT AGAINST A DATA STREAM ON EACH VC
    // The flit's slice becomes the VC0 choice in cycles that the alternation gives to VC1, so
    // it must stay the choice and leave behind at most the data packet in progress.
    a_reset();
    a_control_pct        = 0;
    a_packets_left[0][0] = 40;
    a_packets_left[5][1] = 40;
    repeat (40) @(posedge clk);
    a_single_flit[1]     = 1;
    a_packets_left[1][0] = 1;
    posted               = cycle;
    a_wait_done(2000);
    if (a_first_flit_cycle[1][0] < 0 || a_first_flit_cycle[1][0] - posted > 30) begin
      fail($sformatf("control flit of slice 1 left %0d cycles after its push, with streams on both VCs",
                     a_first_flit_cycle[1][0] - posted));
    end
    $display("FIGURE inject_control_flit_wait_cycles %0d", a_first_flit_cycle[1][0] - posted);

    // CREDIT STARVATION
    a_reset();
    a_control_pct = 25;
    for (int s = 0; s < 8; s++) begin
      a_packets_left[s][s % 2] = 10;
    end
    repeat (40) @(posedge clk);
    a_return_stall = 1;
    repeat (300) @(posedge clk);
    if (a_received[0] > a_given[0] || a_received[1] > a_given[1]) begin
      fail("flits beyond the credits given");
    end
    a_return_stall = 0;
    a_wait_done(4000);
  endtask

  // ===========================================================================
  // EJECTION: ni_top_eject with router and slice FIFO models
  // ===========================================================================

  logic         b_rst = 1'b1;
  logic         b_in_valid = 1'b0;
  logic         b_in_vc = 1'b0;
  logic [143:0] b_in_flit = '0;
  logic [1:0]   b_credit_out;
  logic [7:0]   b_valid;
  logic [7:0]   b_vc;
  logic [143:0] b_flit_west;
  logic [143:0] b_flit_east;
  logic [15:0]  b_slice_credit = '0;
  logic         b_drop;

  ni_top_eject u_eject (
    .clk         (clk),
    .rst         (b_rst),
    .test_enable (1'b0),
    .rt_ej_valid (b_in_valid),
    .rt_ej_vc    (b_in_vc),
    .rt_ej_flit  (b_in_flit),
    .rt_ej_credit(b_credit_out),
    .ej_valid_west (b_valid[3:0]),
    .ej_vc_west    (b_vc[3:0]),
    .ej_flit_west  (b_flit_west),
    .ej_valid_east (b_valid[7:4]),
    .ej_vc_east    (b_vc[7:4]),
    .ej_flit_east  (b_flit_east),
    .ej_credit   (b_slice_credit),
    .drop_pulse  (b_drop)
  );

  // Slice eject model: input register, FIFO written the cycle after, popped at the earliest
  // the cycle after that, with the credit pulse from a register.
  bit           bs_valid [8];
  bit           bs_vc [8];
  logic [143:0] bs_flit [8];
  logic [143:0] bs_fifo [8][2][$];
  logic [143:0] b_expect [8][2][$];
  int           b_drain_pct [8];
  int           b_slice_flits [8];
  int           b_slice_first [8];
  int           b_slice_last [8];
  int           b_vc_delivered [2];

  always @(posedge clk) begin
    logic [15:0]  credit;
    logic [143:0] flit;
    logic [143:0] expected;
    int           v;
    credit = '0;
    for (int s = 0; s < 8; s++) begin
      if (b_rst) begin
        bs_valid[s] = 0;
        bs_fifo[s][0].delete();
        bs_fifo[s][1].delete();
      end else begin
        for (int w = 0; w < 2; w++) begin
          if (bs_fifo[s][w].size() > 0 && $urandom_range(99) < b_drain_pct[s]) begin
            flit = bs_fifo[s][w].pop_front();
            credit[2*s+w] = 1'b1;
            b_vc_delivered[w]++;
            if (b_expect[s][w].size() == 0) begin
              fail($sformatf("slice %0d VC %0d got an unexpected flit", s, w));
            end else begin
              expected = b_expect[s][w].pop_front();
              if (flit != expected) begin
                fail($sformatf("slice %0d VC %0d got a wrong flit", s, w));
              end
            end
          end
        end
        if (bs_valid[s]) begin
          v = int'(bs_vc[s]);
          if (bs_fifo[s][v].size() >= FLIT_DEPTH) begin
            fail($sformatf("slice %0d VC %0d eject FIFO overflow", s, v));
          end
          bs_fifo[s][v].push_back(bs_flit[s]);
        end
        bs_valid[s] = b_valid[s];
        bs_vc[s]    = b_vc[s];
        bs_flit[s]  = s < 4 ? b_flit_west : b_flit_east;
        if (b_valid[s]) begin
          if (b_slice_flits[s] == 0) begin
            b_slice_first[s] = cycle;
          end
          b_slice_last[s] = cycle;
          b_slice_flits[s]++;
        end
      end
    end
    if (!b_rst && $countones(b_valid) > 1) begin
      fail("eject flit steered to two slices");
    end
    b_slice_credit <= credit;
  end

  // Router eject model: sends queued flits while it holds a credit, VCs alternating.
  logic [143:0] b_send [2][$];
  int           b_credits [2];
  int           b_pulses [2];
  int           b_first_pulse;
  int           b_reset_end;
  int           b_drops;
  int           b_pin_cycle [$];
  bit           b_last_vc;

  always @(posedge clk) begin
    bit ready [2];
    int v;
    if (b_rst) begin
      b_credits[0] = 0;
      b_credits[1] = 0;
      b_in_valid  <= 1'b0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (b_credit_out[w]) begin
          b_credits[w]++;
          b_pulses[w]++;
          if (b_first_pulse < 0) begin
            b_first_pulse = cycle;
          end
        end
        if (b_credits[w] > EJ_DEPTH) begin
          fail("router holds more eject credits than the staging depth");
        end
        ready[w] = (b_send[w].size() > 0) && (b_credits[w] > 0);
      end
      if (b_drop) begin
        b_drops++;
      end
      if (ready[0] || ready[1]) begin
        v = (ready[0] && ready[1]) ? int'(!b_last_vc) : (ready[1] ? 1 : 0);
        b_last_vc = v[0];
        b_credits[v]--;
        b_in_valid <= 1'b1;
        b_in_vc    <= v[0];
        b_in_flit  <= b_send[v].pop_front();
        b_pin_cycle.push_back(cycle);
      end else begin
        b_in_valid <= 1'b0;
        b_in_flit  <= '0;
      end
    end
  end

  function automatic logic [143:0] b_make_flit(int destination, int index, int length, int serial);
    logic [143:0] flit;
    flit            = '0;
    flit[143]       = (index == 0);
    flit[142]       = (index == length - 1);
    flit[95:64]     = serial;
    flit[7:0]       = 8'(index);
    if (index == 0) begin
      flit[127:124] = (length == 1) ? KIND_REQ : KIND_DATA;
      flit[117:115] = 3'(destination);
    end
    return flit;
  endfunction

  int b_serial = 0;

  task automatic b_packet(input int destination, input int v, input int length);
    logic [143:0] flit;
    for (int k = 0; k < length; k++) begin
      flit = b_make_flit(destination, k, length, b_serial);
      b_serial++;
      b_send[v].push_back(flit);
      b_expect[destination][v].push_back(flit);
    end
  endtask

  task automatic b_reset();
    @(posedge clk);
    #1;
    b_rst <= 1'b1;
    for (int s = 0; s < 8; s++) begin
      b_expect[s][0].delete();
      b_expect[s][1].delete();
      b_drain_pct[s]   = 100;
      b_slice_flits[s] = 0;
    end
    b_send[0].delete();
    b_send[1].delete();
    b_pin_cycle.delete();
    b_pulses[0]    = 0;
    b_pulses[1]    = 0;
    b_drops        = 0;
    b_first_pulse  = -1;
    repeat (4) @(posedge clk);
    #1;
    b_rst <= 1'b0;
    b_reset_end = cycle;
    repeat (CREDIT_START_DELAY + 12) @(posedge clk);
  endtask

  task automatic b_wait_done(input int limit);
    int  start;
    bit  busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = (b_send[0].size() > 0) || (b_send[1].size() > 0);
      for (int s = 0; s < 8; s++) begin
        busy |= (b_expect[s][0].size() > 0) || (b_expect[s][1].size() > 0);
      end
    end while (busy && cycle - start < limit);
    repeat (8) @(posedge clk);
    if (busy) begin
      fail("eject traffic did not drain");
    end
  endtask

  task automatic b_tests();
    int delivered_before;

    // CREDITS AFTER RESET
    b_reset();
    $display("FIGURE eject_first_credit_after_reset_cycles %0d", b_first_pulse - b_reset_end);
    if (b_pulses[0] != EJ_DEPTH || b_pulses[1] != EJ_DEPTH) begin
      fail($sformatf("credits after reset: %0d and %0d", b_pulses[0], b_pulses[1]));
    end
    if (b_first_pulse - b_reset_end < CREDIT_START_DELAY) begin
      fail("credits returned before the start delay");
    end

    // DROP UNTIL HEAD
    for (int k = 0; k < 3; k++) begin
      b_send[0].push_back(b_make_flit(0, k + 1, 5, 1000 + k));
    end
    b_packet(2, 0, 5);
    b_packet(3, 1, 5);
    b_wait_done(500);
    if (b_drops != 3) begin
      fail($sformatf("%0d flits dropped before the first head, expected 3", b_drops));
    end
    if (b_pulses[0] != EJ_DEPTH + 8 || b_pulses[1] != EJ_DEPTH + 5) begin
      fail("credits not returned for every flit taken or dropped");
    end

    // FULL RATE INTO ONE SLICE AND LATENCY
    b_reset();
    for (int k = 0; k < 30; k++) begin
      b_packet(5, 1, 5);
    end
    b_wait_done(1000);
    $display("FIGURE eject_single_slice_cycles_per_%0d_flits %0d", b_slice_flits[5],
             b_slice_last[5] - b_slice_first[5] + 1);
    $display("FIGURE eject_pin_to_slice_pin_cycles %0d", b_slice_first[5] - 1 - b_pin_cycle[0]);
    if (b_slice_flits[5] != 150 || b_slice_last[5] - b_slice_first[5] + 1 != 150) begin
      fail("a single slice does not take one eject flit per cycle");
    end

    b_reset();
    for (int k = 0; k < 30; k++) begin
      b_packet(0, 0, 5);
    end
    b_wait_done(1000);
    if (b_slice_last[0] - b_slice_first[0] + 1 != 150) begin
      fail("slice 0 does not take one eject flit per cycle");
    end

    // RANDOM TRAFFIC WITH SLOW SLICES
    b_reset();
    for (int s = 0; s < 8; s++) begin
      b_drain_pct[s] = 30 + 10 * s;
    end
    for (int k = 0; k < 300; k++) begin
      b_packet($urandom_range(7), $urandom_range(1), ($urandom_range(3) == 0) ? 1 : 5);
    end
    b_wait_done(20000);

    // A STALLED SLICE BLOCKS ONLY ITS VC
    b_reset();
    b_drain_pct[4] = 0;
    for (int k = 0; k < 10; k++) begin
      b_packet(4, 0, 5);
      b_packet(1, 0, 5);
    end
    for (int k = 0; k < 80; k++) begin
      b_packet(k % 3 + 5, 1, 5);
    end
    repeat (60) @(posedge clk);
    delivered_before = b_vc_delivered[1];
    repeat (200) @(posedge clk);
    if (b_vc_delivered[1] - delivered_before < 190) begin
      fail("VC 1 stalled behind a slice that holds VC 0");
    end
    b_drain_pct[4] = 100;
    b_wait_done(4000);
  endtask

  // ===========================================================================
  // RING NODE: ni_top_reset, ni_ring_node and ni_top_regs on two clocks
  // ===========================================================================

  logic             c_rst_n      = 1'b0;
  logic             c_ring_rst_n = 1'b0;
  logic             c_rst_north;
  logic             c_rst_centre;
  logic             c_rst_south;
  logic [7:0]       c_slice_rst_n;
  logic [7:0]       c_seq_clear;
  logic             c_ring_rst;
  logic             c_mesh_rst_ring;
  logic             c_in_valid = 1'b0;
  logic [55:0]      c_in_data  = '0;
  logic             c_out_valid;
  logic [55:0]      c_out_data;
  logic             c_bus_req_valid;
  logic             c_bus_req_write;
  logic [3:0]       c_bus_req_target;
  logic [7:0]       c_bus_req_addr;
  logic [31:0]      c_bus_req_wdata;
  logic             c_bus_rsp_valid;
  logic             c_bus_rsp_error;
  logic [31:0]      c_bus_rsp_rdata;
  logic [7:0]       c_req_valid;
  logic             c_req_write;
  logic [7:0]       c_req_addr;
  logic [31:0]      c_req_wdata;
  logic [7:0]       c_rsp_valid = '0;
  logic [7:0][31:0] c_rsp_rdata = '0;
  logic             c_drop_pulse = 1'b0;
  logic             c_flit_pulse = 1'b0;
  logic [5:0]       c_node_id;

  ni_top_reset u_reset (
    .clk          (clk),
    .rst_n        (c_rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (c_ring_rst_n),
    .rst_north    (c_rst_north),
    .rst_centre   (c_rst_centre),
    .rst_south    (c_rst_south),
    .slice_rst_n  (c_slice_rst_n),
    .seq_clear    (c_seq_clear),
    .ring_rst     (c_ring_rst),
    .mesh_rst_ring(c_mesh_rst_ring)
  );

  ni_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (c_ring_rst),
    .mesh_rst_ring (c_mesh_rst_ring),
    .test_enable   (1'b0),
    .ring_in_valid (c_in_valid),
    .ring_in_data  (c_in_data),
    .ring_out_valid(c_out_valid),
    .ring_out_data (c_out_data),
    .clk           (clk),
    .rst           (c_rst_south),
    .bus_req_valid (c_bus_req_valid),
    .bus_req_write (c_bus_req_write),
    .bus_req_target(c_bus_req_target),
    .bus_req_addr  (c_bus_req_addr),
    .bus_req_wdata (c_bus_req_wdata),
    .bus_rsp_valid (c_bus_rsp_valid),
    .bus_rsp_error (c_bus_rsp_error),
    .bus_rsp_rdata (c_bus_rsp_rdata)
  );

  ni_top_regs u_regs (
    .clk           (clk),
    .rst           (c_rst_centre),
    .bus_req_valid (c_bus_req_valid),
    .bus_req_write (c_bus_req_write),
    .bus_req_target(c_bus_req_target),
    .bus_req_addr  (c_bus_req_addr),
    .bus_req_wdata (c_bus_req_wdata),
    .bus_rsp_valid (c_bus_rsp_valid),
    .bus_rsp_error (c_bus_rsp_error),
    .bus_rsp_rdata (c_bus_rsp_rdata),
    .reg_req_valid (c_req_valid),
    .reg_req_write (c_req_write),
    .reg_req_addr  (c_req_addr),
    .reg_req_wdata (c_req_wdata),
    .reg_rsp_valid (c_rsp_valid),
    .reg_rsp_rdata (c_rsp_rdata),
    .drop_pulse    (c_drop_pulse),
    .flit_pulse    (c_flit_pulse),
    .node_id       (c_node_id)
  );

  // Slice register models: one access at a time, answered after a set number of cycles.
  logic [31:0] c_slice_reg [8][256];
  int          c_accesses [8];
  int          c_latency [8];
  bit          c_pending [8];
  int          c_due [8];
  bit          c_pending_write [8];
  logic [7:0]  c_pending_addr [8];
  logic [31:0] c_pending_wdata [8];
  bit          c_seq_clear_seen = 0;

  always @(posedge clk) begin
    logic [7:0]       valid;
    logic [7:0][31:0] rdata;
    valid = '0;
    rdata = '0;
    for (int s = 0; s < 8; s++) begin
      if (!c_slice_rst_n[s]) begin
        c_pending[s] = 0;
      end else begin
        if (c_pending[s] && cycle >= c_due[s]) begin
          c_pending[s] = 0;
          c_accesses[s]++;
          valid[s] = 1'b1;
          if (c_pending_write[s]) begin
            c_slice_reg[s][c_pending_addr[s]] = c_pending_wdata[s];
          end else begin
            rdata[s] = c_slice_reg[s][c_pending_addr[s]];
          end
        end
        if (c_req_valid[s]) begin
          if (c_pending[s]) begin
            fail("second register access while one is open");
          end
          c_pending[s]       = 1;
          c_due[s]           = cycle + c_latency[s];
          c_pending_write[s] = c_req_write;
          c_pending_addr[s]  = c_req_addr;
          c_pending_wdata[s] = c_req_wdata;
        end
      end
    end
    if (cycle > 4 && c_seq_clear != 8'h00) begin
      c_seq_clear_seen = 1;
      if (c_seq_clear != 8'hFF) begin
        fail("seq_clear differs between slices");
      end
    end
    c_rsp_valid <= valid;
    c_rsp_rdata <= rdata;
  end

  // Ring monitor: every word out, with the time of the edge that first sees it.
  int          ring_cycle = 0;
  logic [55:0] c_out_words [$];
  longint      c_out_cycles [$];

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (c_out_valid) begin
      c_out_words.push_back(c_out_data);
      c_out_cycles.push_back($time);
    end
  end

  function automatic logic [55:0] ring_word(int hop, bit response, bit write, int status, int target,
                                            int register, logic [31:0] data);
    return {6'(hop), response, write, 2'(status), 4'(target), 2'b00, 8'(register), data};
  endfunction

  // Sends one word after the next ring edge and returns the time of that edge.
  task automatic ring_send(input logic [55:0] word, output longint sent);
    @(posedge ring_clk);
    #1;
    sent = $time - 1;
    c_in_valid <= 1'b1;
    c_in_data  <= word;
    @(posedge ring_clk);
    #1;
    c_in_valid <= 1'b0;
    c_in_data  <= '0;
  endtask

  // Waits for this node's response (resp set, hop zero) and removes it from the monitor.
  task automatic ring_response(input int limit, output logic [55:0] word, output bit found);
    int start;
    start = ring_cycle;
    found = 0;
    while (!found && ring_cycle - start < limit) begin
      @(posedge ring_clk);
      #1;
      for (int k = 0; k < c_out_words.size(); k++) begin
        if (c_out_words[k][49] && c_out_words[k][55:50] == 6'd0) begin
          word  = c_out_words[k];
          found = 1;
          c_out_words.delete(k);
          c_out_cycles.delete(k);
          break;
        end
      end
    end
  endtask

  task automatic ring_access(input bit write, input int target, input int register, input logic [31:0] data,
                             input int expect_status, output logic [31:0] rdata);
    logic [55:0] request;
    logic [55:0] word;
    bit          found;
    longint      sent;
    request = ring_word(0, 0, write, 0, target, register, data);
    ring_send(request, sent);
    ring_response(200, word, found);
    rdata = word[31:0];
    if (!found) begin
      fail($sformatf("no ring response to target %0d register %0d", target, register));
    end else if (word[47:46] != 2'(expect_status)) begin
      fail($sformatf("ring status %0d, expected %0d (target %0d)", word[47:46], expect_status, target));
    end else if (word[48:32] != {write, 2'(expect_status), request[45:32]}) begin
      fail("ring response fields changed");
    end else if ((write || expect_status != 0) && word[31:0] != data) begin
      fail("ring response data of a write or error differs from the request");
    end
  endtask

  task automatic c_quiet(input int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
    c_out_words.delete();
    c_out_cycles.delete();
  endtask

  // Takes every response of this node that leaves within the given number of ring cycles.
  task automatic ring_collect(input int limit, ref logic [55:0] words [$]);
    repeat (limit) @(posedge ring_clk);
    #1;
    for (int k = 0; k < c_out_words.size(); k++) begin
      if (c_out_words[k][49] && c_out_words[k][55:50] == 6'd0) begin
        words.push_back(c_out_words[k]);
      end
    end
    c_out_words.delete();
    c_out_cycles.delete();
  endtask

  // Checks the responses to a cut write and to the read sent right after the reset ended.
  task automatic c_check_after_reset(input string name, ref logic [55:0] words [$], input int write_register,
                                     input int read_register, input bit write_seen, input bit write_done);
    int writes;
    int reads;
    writes = 0;
    reads  = 0;
    foreach (words[k]) begin
      if (words[k][48] && int'(words[k][39:32]) == write_register) begin
        writes++;
        if (!write_seen) begin
          fail($sformatf("%s: response to the cut write after the node's reset", name));
        end else if (words[k][47:46] != 2'd0 && words[k][47:46] != 2'd2) begin
          fail($sformatf("%s: cut write ended with status %0d", name, words[k][47:46]));
        end else if (words[k][47:46] == 2'd0 && !write_done) begin
          fail($sformatf("%s: good status for a write that was not done", name));
        end
      end else if (!words[k][48] && int'(words[k][39:32]) == read_register) begin
        reads++;
        if (words[k][47:46] != 2'd0) begin
          fail($sformatf("%s: first request after the reset ended with status %0d", name, words[k][47:46]));
        end
      end else begin
        fail($sformatf("%s: unexpected response", name));
      end
    end
    if (write_seen && writes != 1) begin
      fail($sformatf("%s: %0d responses to the cut write", name, writes));
    end
    if (reads != 1) begin
      fail($sformatf("%s: %0d responses to the first request after the reset", name, reads));
    end
  endtask

  // Mesh reset at a swept offset into a write, and a read in the first ring cycle after it.
  // A write that was not done when the reset asserted must end with status 2 and must never
  // be done afterwards.
  task automatic c_mesh_reset_at(input int offset_ps);
    logic [55:0] words [$];
    int          base;
    int          at_reset;
    longint      sent;
    base = c_accesses[3];
    ring_send(ring_word(0, 0, 1, 0, 3, 8'h20, 32'h5000_0000 + offset_ps), sent);
    #(offset_ps);
    c_rst_n = 1'b0;
    // the reset takes effect once it has passed the synchronizer and the distribution register
    wait (c_slice_rst_n[3] == 1'b0);
    at_reset = c_accesses[3];
    #27000;
    c_rst_n = 1'b1;
    ring_send(ring_word(0, 0, 0, 0, 3, 8'h21, 0), sent);
    ring_collect(100, words);
    c_check_after_reset("mesh reset", words, 8'h20, 8'h21, 1, at_reset > base);
    c_quiet(10);
    if (c_accesses[3] != at_reset + 1) begin
      fail($sformatf("mesh reset: %0d register accesses after the reset, expected 1", c_accesses[3] - at_reset));
    end
  endtask

  // Ring reset at a swept offset into a write: the mesh side finishes and the response is
  // lost. A read follows in the first ring cycle that the node takes again.
  task automatic c_ring_reset_at(input int offset_ps);
    logic [55:0] words [$];
    int          base;
    longint      sent;
    base = c_accesses[3];
    ring_send(ring_word(0, 0, 1, 0, 3, 8'h22, 32'h6000_0000 + offset_ps), sent);
    #(offset_ps);
    c_ring_rst_n = 1'b0;
    #20000;
    c_ring_rst_n = 1'b1;
    c_out_words.delete();
    c_out_cycles.delete();
    repeat (3) @(posedge ring_clk);
    ring_send(ring_word(0, 0, 0, 0, 3, 8'h22, 0), sent);
    ring_collect(100, words);
    c_check_after_reset("ring reset", words, 8'h22, 8'h22, 0, 1);
    if (words.size() == 1 && words[0][31:0] != 32'h6000_0000 + offset_ps) begin
      fail("write cut by a ring reset was not finished");
    end
    c_quiet(10);
    if (c_accesses[3] != base + 2) begin
      fail($sformatf("ring reset: %0d accesses, expected 2", c_accesses[3] - base));
    end
  endtask

  task automatic c_both_reset_at(input int offset_ps);
    logic [55:0] words [$];
    int          base [8];
    longint      sent;
    for (int s = 0; s < 8; s++) begin
      base[s] = c_accesses[s];
    end
    ring_send(ring_word(0, 0, 1, 0, 6, 8'h30, 32'h7000_0000 + offset_ps), sent);
    #(offset_ps);
    c_rst_n      = 1'b0;
    c_ring_rst_n = 1'b0;
    wait (c_slice_rst_n[6] == 1'b0);
    for (int s = 0; s < 8; s++) begin
      base[s] = c_accesses[s];
    end
    #27000;
    c_rst_n      = 1'b1;
    c_ring_rst_n = 1'b1;
    c_out_words.delete();
    c_out_cycles.delete();
    repeat (3) @(posedge ring_clk);
    ring_send(ring_word(0, 0, 0, 0, 6, 8'h31, 0), sent);
    ring_collect(100, words);
    c_check_after_reset("both resets", words, 8'h30, 8'h31, 0, 0);
    c_quiet(10);
    for (int s = 0; s < 8; s++) begin
      if (c_accesses[s] != base[s] + ((s == 6) ? 1 : 0)) begin
        fail("register access made up or repeated after both resets");
      end
    end
  endtask

  task automatic c_tests();
    logic [55:0] word;
    logic [31:0] rdata;
    bit          found;
    longint      sent;
    longint      out_cycle;
    longint      drive_times [30];

    // POWER-UP: BOTH RESETS
    for (int s = 0; s < 8; s++) begin
      c_latency[s] = 3 + s;
    end
    #100000;
    c_rst_n      = 1'b1;
    c_ring_rst_n = 1'b1;
    if (!c_seq_clear_seen) begin
      fail("seq_clear not raised while both resets were asserted");
    end
    c_quiet(8);

    // SLICE AND TOP REGISTERS
    for (int s = 0; s < 8; s++) begin
      ring_access(1, s, 8'h10 + s, 32'hA000_0000 + s, 0, rdata);
    end
    for (int s = 0; s < 8; s++) begin
      ring_access(0, s, 8'h10 + s, 0, 0, rdata);
      if (rdata != 32'hA000_0000 + s) begin
        fail($sformatf("slice %0d read 0x%08h", s, rdata));
      end
    end
    ring_access(1, 8, 0, 32'hFFFF_FFEA, 0, rdata);
    if (c_node_id != 6'h2A) begin
      fail("NODE_ID write did not reach node_id");
    end
    ring_access(0, 8, 0, 0, 0, rdata);
    if (rdata != 32'h2A) begin
      fail("NODE_ID read back");
    end
    repeat (5) begin
      @(posedge clk);
      #1;
      c_drop_pulse <= 1'b1;
      @(posedge clk);
      #1;
      c_drop_pulse <= 1'b0;
    end
    repeat (7) begin
      @(posedge clk);
      #1;
      c_flit_pulse <= 1'b1;
    end
    @(posedge clk);
    #1;
    c_flit_pulse <= 1'b0;
    ring_access(0, 8, 1, 0, 0, rdata);
    if (rdata != 32'd5) begin
      fail($sformatf("EJ_DROP_COUNT read %0d", rdata));
    end
    ring_access(0, 8, 2, 0, 0, rdata);
    if (rdata != 32'd7) begin
      fail($sformatf("INJ_FLIT_COUNT read %0d", rdata));
    end
    ring_access(1, 8, 1, 0, 0, rdata);
    ring_access(0, 8, 1, 0, 0, rdata);
    if (rdata != 32'd0) begin
      fail("EJ_DROP_COUNT not cleared by a write");
    end
    ring_access(0, 8, 9, 0, 0, rdata);
    if (rdata != 32'd0) begin
      fail("unused top address does not read zero");
    end
    ring_access(0, 9, 0, 32'h1234, 1, rdata);
    ring_access(1, 15, 0, 32'h1234, 1, rdata);

    // BUSY ANSWER WHILE A TRANSFER IS OPEN
    c_latency[4] = 300;
    c_quiet(2);
    ring_send(ring_word(0, 0, 0, 0, 4, 8'h14, 0), sent);
    repeat (2) @(posedge ring_clk);
    ring_send(ring_word(0, 0, 1, 0, 2, 8'h15, 32'hBEEF), sent);
    ring_response(10, word, found);
    if (!found || word != ring_word(0, 1, 1, 3, 2, 8'h15, 32'hBEEF)) begin
      fail("no busy answer while a transfer is open");
    end else if (c_out_cycles.size() > 0) begin
      fail("extra words during the busy answer");
    end
    ring_response(200, word, found);
    if (!found || word != ring_word(0, 1, 0, 0, 4, 8'h14, 32'hA000_0004)) begin
      fail("open transfer did not finish after a busy answer");
    end
    c_latency[4] = 7;

    // FORWARDING, AND THE RESPONSE WAITS FOR A FREE CYCLE
    // Each word leaves one cycle after its capture, so it is seen three edges after the edge
    // that drove it. The response goes in the first cycle after the run.
    c_quiet(2);
    ring_send(ring_word(0, 0, 0, 0, 1, 8'h11, 0), sent);
    for (int k = 0; k < 30; k++) begin
      @(posedge ring_clk);
      #1;
      drive_times[k] = $time - 1;
      c_in_valid <= 1'b1;
      c_in_data  <= (k == 10) ? ring_word(4, 1, 0, 1, 5, k, 32'hC000_0000 + k)
                              : ring_word(3, 0, k % 2, 0, 7, k, 32'hC000_0000 + k);
    end
    @(posedge ring_clk);
    #1;
    c_in_valid <= 1'b0;
    c_in_data  <= '0;
    repeat (8) @(posedge ring_clk);
    if (c_out_words.size() != 31) begin
      fail($sformatf("%0d words out of the forwarding run, expected 31", c_out_words.size()));
    end else begin
      for (int k = 0; k < 30; k++) begin
        word = (k == 10) ? ring_word(4, 1, 0, 1, 5, k, 32'hC000_0000 + k)
                         : ring_word(2, 0, k % 2, 0, 7, k, 32'hC000_0000 + k);
        if (c_out_words[k] != word) begin
          fail($sformatf("forwarded word %0d changed", k));
        end
        if (c_out_cycles[k] != drive_times[k] + 15000) begin
          fail($sformatf("forwarded word %0d seen at %0d ps, driven at %0d ps", k, c_out_cycles[k], drive_times[k]));
        end
      end
      if (c_out_words[30] != ring_word(0, 1, 0, 0, 1, 8'h11, 32'hA000_0001)) begin
        fail("response after the forwarding run");
      end
      out_cycle = c_out_cycles[30];
      if (out_cycle != c_out_cycles[29] + 5000) begin
        fail($sformatf("response seen at %0d ps, not in the first free cycle", out_cycle));
      end
    end
    c_quiet(2);

    // MESH RESET ALONE, SWEPT OVER THE TRANSFER
    c_seq_clear_seen = 0;
    for (int offset = 0; offset < 45000; offset += 1900) begin
      c_mesh_reset_at(offset);
    end
    if (c_seq_clear_seen) begin
      fail("seq_clear raised by a mesh reset alone");
    end

    // RING RESET ALONE, SWEPT OVER THE TRANSFER
    for (int offset = 0; offset < 45000; offset += 2300) begin
      c_ring_reset_at(offset);
    end
    if (c_seq_clear_seen) begin
      fail("seq_clear raised by a ring reset alone");
    end

    // BOTH RESETS TOGETHER
    for (int offset = 0; offset < 45000; offset += 4100) begin
      c_both_reset_at(offset);
    end
    if (!c_seq_clear_seen) begin
      fail("seq_clear not raised by both resets");
    end
  endtask

  // ===========================================================================
  // SEQUENCE
  // ===========================================================================

  bit flits_done = 0;
  bit ring_done  = 0;

  initial begin
    a_tests();
    b_tests();
    flits_done = 1;
  end

  initial begin
    c_tests();
    ring_done = 1;
  end

  initial begin
    wait (flits_done && ring_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #80000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
