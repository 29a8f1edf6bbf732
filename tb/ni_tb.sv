`timescale 1ns/1ps
module ni_tb;
  import ni_tb_pkg::*;
  import ni_ref_model_pkg::*;
  import ni_core_model_pkg::*;
  import ni_router_model_pkg::*;
  import ni_ring_master_pkg::*;

  // CLOCKS AND RESETS
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS  = 1.7321;   // keeps the two clocks from sharing edges
  localparam int  OWN_NODE       = 37;

  real  period_ns = 0.8889;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // ROUTER PORT
  logic         rt_inj_valid;
  logic         rt_inj_vc;
  logic [143:0] rt_inj_flit;
  logic [1:0]   rt_inj_credit = '0;
  logic         rt_ej_valid   = 1'b0;
  logic         rt_ej_vc      = 1'b0;
  logic [143:0] rt_ej_flit    = '0;
  logic [1:0]   rt_ej_credit;

  // CORE PORTS
  logic [7:0]   core_mrd_req_valid;
  logic [7:0]   core_mrd_req_ready = '0;
  logic [27:0]  core_mrd_req_addr [8];
  logic [7:0]   core_mrd_rsp_valid = '0;
  logic [7:0]   core_mrd_rsp_ready;
  logic [127:0] core_mrd_rsp_data [8];
  logic [7:0]   core_mwr_valid;
  logic [7:0]   core_mwr_ready = '0;
  logic [27:0]  core_mwr_addr [8];
  logic [127:0] core_mwr_data [8];
  logic [15:0]  core_mwr_strb [8];
  logic [7:0]   core_dsc_post_valid = '0;
  logic [7:0]   core_dsc_post_ready;
  logic [63:0]  core_dsc_post_data [8];
  logic [7:0]   core_dsc_cpl_valid;
  logic [7:0]   core_dsc_cpl_ready = '0;
  logic [63:0]  core_dsc_cpl_data [8];
  logic [7:0]   core_irq;

  // RING AND TEST PORTS
  logic         ring_in_valid = 1'b0;
  logic [55:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [55:0]  ring_out_data;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [18:0]  scan_in   = '0;
  logic [18:0]  scan_out;

  initial begin
    for (int c = 0; c < 8; c++) begin
      core_mrd_rsp_data[c]  = '0;
      core_dsc_post_data[c] = '0;
    end
  end

`define NI_CORE_PORTS(N) \
    .core``N``_mrd_req_valid  (core_mrd_req_valid[N]), \
    .core``N``_mrd_req_ready  (core_mrd_req_ready[N]), \
    .core``N``_mrd_req_addr   (core_mrd_req_addr[N]), \
    .core``N``_mrd_rsp_valid  (core_mrd_rsp_valid[N]), \
    .core``N``_mrd_rsp_ready  (core_mrd_rsp_ready[N]), \
    .core``N``_mrd_rsp_data   (core_mrd_rsp_data[N]), \
    .core``N``_mwr_valid      (core_mwr_valid[N]), \
    .core``N``_mwr_ready      (core_mwr_ready[N]), \
    .core``N``_mwr_addr       (core_mwr_addr[N]), \
    .core``N``_mwr_data       (core_mwr_data[N]), \
    .core``N``_mwr_strb       (core_mwr_strb[N]), \
    .core``N``_dsc_post_valid (core_dsc_post_valid[N]), \
    .core``N``_dsc_post_ready (core_dsc_post_ready[N]), \
    .core``N``_dsc_post_data  (core_dsc_post_data[N]), \
    .core``N``_dsc_cpl_valid  (core_dsc_cpl_valid[N]), \
    .core``N``_dsc_cpl_ready  (core_dsc_cpl_ready[N]), \
    .core``N``_dsc_cpl_data   (core_dsc_cpl_data[N]), \
    .core``N``_irq            (core_irq[N])

  ni_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rt_inj_valid   (rt_inj_valid),
    .rt_inj_vc      (rt_inj_vc),
    .rt_inj_flit    (rt_inj_flit),
    .rt_inj_credit  (rt_inj_credit),
    .rt_ej_valid    (rt_ej_valid),
    .rt_ej_vc       (rt_ej_vc),
    .rt_ej_flit     (rt_ej_flit),
    .rt_ej_credit   (rt_ej_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    `NI_CORE_PORTS(0),
    `NI_CORE_PORTS(1),
    `NI_CORE_PORTS(2),
    `NI_CORE_PORTS(3),
    `NI_CORE_PORTS(4),
    `NI_CORE_PORTS(5),
    `NI_CORE_PORTS(6),
    `NI_CORE_PORTS(7)
  );

`undef NI_CORE_PORTS

  // RTL ASSERTIONS
  // Some runs start the flops from random values, so the design's assertions stay off until its reset has
  // surely been applied: eight clk and four ring_clk edges into the power-up pulse, which lasts 28.4 ns.
  initial begin
    $assertoff(0, dut);
    fork
      repeat (8) @(posedge clk);
      repeat (4) @(posedge ring_clk);
    join
    $asserton(0, dut);
  end

  // MODELS
  ni_ref_model    reference;
  ni_core_model   core [8];
  ni_router_model router;
  ni_ring_master  ring;
  ni_rng          rng;
  bit             models_ready;
  string          test_name;
  longint unsigned seed;
  longint         watchdog_cycles = 200000;
  int             ej_credit_delay;   // router's part of the eject credit loop, +ej_credit_delay

  // reset bookkeeping, in clk cycles and ring_clk cycles
  longint         rst_fall_cycle;
  longint         rst_rise_cycle = -1000;
  longint         ring_fall_cycle;
  longint         ring_rise_cycle = -1000;
  int             router_offset;

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) ni_tb_pkg::cycle = ni_tb_pkg::cycle + 1;

  // MESH CYCLE
  // Everything on clk is sampled and driven at the falling edge, half a cycle clear of the DUT's flops.
  // The internal reset follows rst_n through the synchronizer and the reset tree, so outputs are judged
  // from the eighth edge after it falls.
  function automatic bit mesh_quiet_window();
    if (!rst_n) return cycle >= rst_fall_cycle + 8;
    return cycle <= rst_rise_cycle + 3;
  endfunction

  always @(negedge clk) begin
    if (models_ready) mesh_step();
  end

  function automatic void mesh_step();
    ni_rt_out_t   ro;
    ni_rt_in_t    ri;
    ni_core_out_t co;
    ni_core_in_t  ci;

    if (mesh_quiet_window()) begin
      if (rt_inj_valid || rt_ej_credit != 0 || core_mrd_req_valid != 0 || core_mrd_rsp_ready != 0 ||
          core_mwr_valid != 0 || core_dsc_post_ready != 0 || core_dsc_cpl_valid != 0)
        tb_error($sformatf("valid or ready output high in the mesh reset: inj %0d credit %b rd %b rsp %b wr %b post %b cpl %b",
                           rt_inj_valid, rt_ej_credit, core_mrd_req_valid, core_mrd_rsp_ready, core_mwr_valid,
                           core_dsc_post_ready, core_dsc_cpl_valid));
    end

    ro.inj_valid = rt_inj_valid;
    ro.inj_vc    = rt_inj_vc;
    ro.inj_flit  = rt_inj_flit;
    ro.ej_credit = rt_ej_credit;
    if (!rst_n || cycle <= rst_rise_cycle + 3) begin
      ro.inj_valid = 0;
      ro.ej_credit = '0;
    end
    router.step(ro, ri);
    rt_inj_credit = ri.inj_credit;
    rt_ej_valid   = ri.ej_valid;
    rt_ej_vc      = ri.ej_vc;
    rt_ej_flit    = ri.ej_flit;

    for (int c = 0; c < 8; c++) begin
      co.mrd_req_valid  = core_mrd_req_valid[c];
      co.mrd_req_addr   = core_mrd_req_addr[c];
      co.mrd_rsp_ready  = core_mrd_rsp_ready[c];
      co.mwr_valid      = core_mwr_valid[c];
      co.mwr_addr       = core_mwr_addr[c];
      co.mwr_data       = core_mwr_data[c];
      co.mwr_strb       = core_mwr_strb[c];
      co.dsc_post_ready = core_dsc_post_ready[c];
      co.dsc_cpl_valid  = core_dsc_cpl_valid[c];
      co.dsc_cpl_data   = core_dsc_cpl_data[c];
      co.irq            = core_irq[c];
      core[c].step(co, rst_n, ci);
      core_mrd_req_ready[c]  = ci.mrd_req_ready;
      core_mrd_rsp_valid[c]  = ci.mrd_rsp_valid;
      core_mrd_rsp_data[c]   = ci.mrd_rsp_data;
      core_mwr_ready[c]      = ci.mwr_ready;
      core_dsc_post_valid[c] = ci.dsc_post_valid;
      core_dsc_post_data[c]  = ci.dsc_post_data;
      core_dsc_cpl_ready[c]  = ci.dsc_cpl_ready;
    end
    if (!rst_n) begin
      core_dsc_post_valid = '0;
      core_mrd_rsp_valid  = '0;
    end

    reference.tick();
    if (errors >= error_limit) finish_bench();
    if (cycle > watchdog_cycles) begin
      tb_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  endfunction

  // RING CYCLE
  always @(negedge ring_clk) begin
    bit        in_valid;
    bit [55:0] in_data;
    if (models_ready) begin
      if (ring_out_valid && ((!ring_rst_n && ring.ring_cycle >= ring_fall_cycle + 4) ||
                             (ring_rst_n && ring.ring_cycle <= ring_rise_cycle + 3)))
        tb_error("ring_out_valid high in the ring reset");
      ring.step(ring_out_valid && ring_rst_n, ring_out_data, in_valid, in_data);
      ring_in_valid = in_valid && ring_rst_n;
      ring_in_data  = in_data;
    end
  end

  // FINISH
  bit finishing;

  function automatic int total_reads();
    int n;
    n = 0;
    foreach (core[c]) n += core[c].reads;
    return n;
  endfunction

  function automatic int total_writes();
    int n;
    n = 0;
    foreach (core[c]) n += core[c].writes;
    return n;
  endfunction

  function automatic void finish_bench();
    if (finishing) return;
    finishing = 1;
    $display("summary: test %s, %0d cycles, %0d send completions, %0d notifications, %0d block data packets, %0d refusals, %0d errors",
             test_name, cycle, reference.send_completions, reference.notifications, reference.block_data_packets,
             reference.refusals, errors);
    $display("counts: %0d control packets injected, %0d duplicate grants, %0d loopback and %0d remote data packets, %0d reads, %0d writes",
             reference.block_control_packets, reference.duplicate_grants, router.loopback_packets,
             router.remote_data_packets, total_reads(), total_writes());
    $display("eager: %0d packets injected, %0d ejected, block answers %0d grants %0d refuses %0d rejects",
             reference.block_eager_packets, router.ej_eager_packets, reference.eager_grants, reference.eager_refusals,
             reference.eager_rejects);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // WAITS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  // RING ACCESSES
  task automatic ring_wait(int id, int limit, output bit got);
    longint start;
    start = ring.ring_cycle;
    got   = 0;
    while (!ring.done[id] && ring.ring_cycle < start + limit) @(negedge ring_clk);
    got = ring.done[id];
  endtask

  task automatic ring_access(bit write, int target, int register_address, int unsigned data, output int status,
                             output int unsigned rdata);
    int id;
    bit got;
    id = ring.issue(write, target, register_address, data, 0);
    ring_wait(id, 400, got);
    if (!got) begin
      tb_error($sformatf("ring access to target %0d register %h got no response", target, register_address));
      finish_bench();
    end
    status = ring.status[id];
    rdata  = ring.rdata[id];
  endtask

  task automatic ring_write(int target, int register_address, int unsigned data);
    int status;
    int unsigned rdata;
    ring_access(1, target, register_address, data, status, rdata);
    if (status != RING_OK)
      tb_error($sformatf("ring write to target %0d register %h ended with status %0d", target, register_address, status));
  endtask

  task automatic ring_read(int target, int register_address, output int unsigned value);
    int status;
    ring_access(0, target, register_address, 0, status, value);
    if (status != RING_OK)
      tb_error($sformatf("ring read of target %0d register %h ended with status %0d", target, register_address, status));
  endtask

  task automatic expect_register(int target, int register_address, int unsigned value, string what);
    int unsigned got;
    ring_read(target, register_address, got);
    if (got != value)
      tb_error($sformatf("%s: target %0d register %h reads %h, expected %h", what, target, register_address, got, value));
  endtask

  // SLICE REGISTERS
  int unsigned chan_cache [8][4];

  task automatic set_register(int c, int register_address, int unsigned value);
    ring_write(c, register_address, value);
    if (register_address == REG_REQ_TIMEOUT) reference.req_timeout[c] = int'(value & 12'hfff);
    if (register_address == REG_RETRY_DELAY) reference.retry_delay[c] = int'(value & 12'hfff);
  endtask

  task automatic set_chan_register(int c, int register_address, int unsigned value);
    int k;
    k = register_address - REG_CHAN_INDEX;
    if (chan_cache[c][k] == value) return;
    ring_write(c, register_address, value);
    chan_cache[c][k] = value;
  endtask

  function automatic void registers_reset();
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 4; k++) chan_cache[c][k] = 0;
  endfunction

  task automatic set_node(int node);
    ring_write(TOP_TARGET, REG_NODE_ID, node);
    reference.own_node = node;
  endtask

  // CHANNELS
  longint write_space [8];
  int     channels_of [8][$];

  task automatic open_channel(int c, int index, int size, int misalign, int wp = 0);
    longint base;
    base = ((write_space[c] + 255) & ~longint'(255)) + misalign;
    write_space[c] = base + size + 512;
    set_chan_register(c, REG_CHAN_INDEX, index);
    set_chan_register(c, REG_CHAN_BASE, int'(base));
    set_chan_register(c, REG_CHAN_SIZE, size);
    set_chan_register(c, REG_CHAN_WP, wp);
    ring_write(c, REG_CHAN_CMD, CMD_WRITE);
    void'(reference.program_channel(c, index, base, size, wp));
    if (!(index inside {channels_of[c]})) channels_of[c].push_back(index);
  endtask

  task automatic channel_command(int c, int index, int command, int size);
    set_chan_register(c, REG_CHAN_INDEX, index);
    if (command == CMD_SET_SIZE) set_chan_register(c, REG_CHAN_SIZE, size);
    reference.channel_command_open(c, index, command, size);
    ring_write(c, REG_CHAN_CMD, command);
    reference.channel_command_done(c, index, command, size);
  endtask

  // MESSAGES
  function automatic int remote_node();
    int n;
    do n = rng.range(1, 63); while (n == OWN_NODE || n == reference.own_node);
    return n;
  endfunction

  function automatic ni_message make_send(int c, int dst_node, int dst_core, int index, int vc, int len, int tag);
    ni_message m;
    m           = reference.new_message();
    m.from_core = 1;
    m.src_node  = reference.own_node;
    m.src_core  = c;
    m.dst_node  = dst_node;
    m.dst_core  = dst_core;
    m.channel   = index;
    m.vc        = vc;
    m.len       = len;
    m.tag       = tag;
    m.addr      = 16 * longint'(rng.range('h1000, 'h7fff0));
    return m;
  endfunction

  function automatic ni_message try_post(int c, int dst_node, int dst_core, int index, int vc, int len, int reserved);
    ni_message m;
    int tag;
    tag = core[c].allocate_tag();
    if (tag < 0) return null;
    m = make_send(c, dst_node, dst_core, index, vc, len, tag);
    m.reserved_bits = reserved;
    core[c].post_queue.push_back(m);
    return m;
  endfunction

  task automatic post_send(int c, int dst_node, int dst_core, int index, int vc, int len, output ni_message m);
    m = try_post(c, dst_node, dst_core, index, vc, len, 0);
    while (m == null) begin
      @(posedge clk);
      m = try_post(c, dst_node, dst_core, index, vc, len, 0);
    end
  endtask

  function automatic ni_message remote_send(int src_node, int src_core, int dst_core, int index, int vc, int len,
                                            int delay = 1, bit force_request = 0);
    ni_message m;
    m          = reference.new_message();
    m.force_request = force_request;
    m.src_node = src_node;
    m.src_core = src_core;
    m.dst_node = reference.own_node;
    m.dst_core = dst_core;
    m.channel  = index;
    m.vc       = vc;
    m.len      = len;
    router.send_remote(m, delay);
    return m;
  endfunction

  function automatic int pick_length(int low, int high);
    if (low == high) return low;
    case (rng.range(0, 3))
      0: return rng.range(1, 64);
      1: return rng.range(low, high);
      2: return 64 * rng.range(1, (high + 63) / 64);
      default: return rng.range(low, high);
    endcase
  endfunction

  // TRAFFIC
  int     gen_post_percent    = 50;
  int     gen_local_percent   = 40;
  int     gen_max_tags        = 6;
  int     gen_len_min         = 1;
  int     gen_len_max         = 1024;
  int     gen_remote_per_core = 3;
  int     gen_remote_len_min  = 1;
  int     gen_remote_len_max  = 1024;
  int     gen_bad_percent     = 0;
  int     gen_vc              = -1;
  bit [7:0] gen_send_cores    = 8'hff;
  bit [7:0] gen_recv_cores    = 8'hff;
  bit     gen_running;
  ni_message remote_active [8][$];

  function automatic void generate_cycle();
    for (int c = 0; c < 8; c++) begin
      if (gen_send_cores[c] && core[c].post_queue.size() < 2 && core[c].tags_in_use() < gen_max_tags &&
          rng.chance(gen_post_percent)) begin
        int vc, len, dst_node, dst_core, index, reserved;
        vc       = gen_vc >= 0 ? gen_vc : rng.range(0, 1);
        len      = pick_length(gen_len_min, gen_len_max);
        reserved = rng.chance(gen_bad_percent) ? rng.range(1, 3) : 0;
        if (rng.chance(gen_local_percent)) begin
          dst_node = reference.own_node;
          dst_core = rng.range(0, 7);
          while (channels_of[dst_core].size() == 0) dst_core = rng.range(0, 7);
          index = channels_of[dst_core][rng.range(0, channels_of[dst_core].size() - 1)];
        end else begin
          dst_node = remote_node();
          dst_core = rng.range(0, 7);
          index    = rng.range(0, 255);
        end
        void'(try_post(c, dst_node, dst_core, index, vc, len, reserved));
      end
    end
    for (int d = 0; d < 8; d++) begin
      ni_message keep[$];
      if (!gen_recv_cores[d] || channels_of[d].size() == 0) continue;
      foreach (remote_active[d][k])
        if (!remote_active[d][k].notified && !remote_active[d][k].abandoned) keep.push_back(remote_active[d][k]);
      remote_active[d] = keep;
      if (remote_active[d].size() < gen_remote_per_core) begin
        ni_message m;
        int vc;
        vc = gen_vc >= 0 ? gen_vc : rng.range(0, 1);
        m  = remote_send(remote_node(), rng.range(0, 7), d, channels_of[d][rng.range(0, channels_of[d].size() - 1)],
                         vc, pick_length(gen_remote_len_min, gen_remote_len_max));
        remote_active[d].push_back(m);
      end
    end
  endfunction

  bit gen_stop;

  task automatic run_traffic(int cycles);
    gen_running = 1;
    gen_stop    = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (gen_stop) break;
      generate_cycle();
    end
    gen_running = 0;
  endtask

  task automatic stop_traffic();
    gen_stop = 1;
    while (gen_running) @(posedge clk);
  endtask

  function automatic bit traffic_quiet();
    for (int c = 0; c < 8; c++) if (core[c].post_queue.size() != 0 || core[c].posting != null) return 0;
    return reference.outstanding() == 0 && router.queued_packets() == 0 && router.waiting_remote() == 0;
  endfunction

  task automatic drain(int limit);
    longint start;
    int calm;
    start = cycle;
    calm  = 0;
    while (cycle < start + limit && calm < 100) begin
      @(posedge clk);
      calm = traffic_quiet() ? calm + 1 : 0;
    end
    if (calm < 100) begin
      tb_error($sformatf("traffic did not drain within %0d cycles: %0d completions outstanding, %0d packets in the mesh, %0d remote senders waiting",
                         limit, reference.outstanding(), router.queued_packets(), router.waiting_remote()));
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 64; t++)
          if (reference.tags[c][t] != null) $display("  outstanding: core %0d tag %0d %s", c, t, reference.tags[c][t].name());
        foreach (reference.notify_expect[c][i])
          if (!reference.notify_expect[c][i].optional_notify)
            $display("  not notified: core %0d %s status %0d granted %0d at %0d", c, reference.notify_expect[c][i].name(),
                     reference.notify_expect[c][i].expect_status, reference.notify_expect[c][i].granted,
                     reference.notify_expect[c][i].grant_cycle);
      end
    end
    for (int v = 0; v < 2; v++)
      if (rst_n && router.ej_credits[v] + router.ej_credits_incoming[v] != EJ_DEPTH)
        tb_error($sformatf("router holds %0d eject credits on vc %0d after the drain, not %0d", router.ej_credits[v],
                           v, EJ_DEPTH));
  endtask

  task automatic check_flit_counter();
    int unsigned value;
    ring_read(TOP_TARGET, REG_INJ_FLIT_COUNT, value);
    if (value != 32'(router.inj_flits - inj_flits_at_reset))
      tb_error($sformatf("INJ_FLIT_COUNT %0d, router saw %0d flits", value, router.inj_flits - inj_flits_at_reset));
  endtask

  // RESETS
  longint inj_flits_at_reset;

  function automatic real mesh_reset_ns();
    real clocks;
    clocks = 32.0 * period_ns;
    return clocks > 4.0 * RING_PERIOD_NS ? clocks : 4.0 * RING_PERIOD_NS;
  endfunction

  function automatic real ring_reset_ns();
    real clocks;
    clocks = 8.0 * period_ns;
    return clocks > 4.0 * RING_PERIOD_NS ? clocks : 4.0 * RING_PERIOD_NS;
  endfunction

  function automatic void mesh_reset_assert(bit both);
    rst_n          = 1'b0;
    rst_fall_cycle = cycle;
    router.reset_assert(64'h7fffffffffffffff, both);
    if (both) reference.both_reset();
    else reference.mesh_reset();
    for (int c = 0; c < 8; c++) begin
      core[c].reset();
      remote_active[c].delete();
      channels_of[c].delete();
    end
    registers_reset();
    inj_flits_at_reset = router.inj_flits;
  endfunction

  function automatic void mesh_reset_release();
    rst_n          = 1'b1;
    rst_rise_cycle = cycle;
    router.block_rise(cycle);
    router.release_cycle = cycle + router_offset;
  endfunction

  function automatic void ring_reset_assert();
    ring_rst_n      = 1'b0;
    ring_fall_cycle = ring.ring_cycle;
    ring.reset_assert();
  endfunction

  function automatic void ring_reset_release();
    ring_rst_n      = 1'b1;
    ring_rise_cycle = ring.ring_cycle;
    ring.reset_release();
  endfunction

  // rst_n alone at its minimum length, from a random point within the clk cycle
  task automatic pulse_mesh_reset(int offset);
    #(period_ns * real'(rng.range(1, 97)) / 100.0);
    router_offset = offset;
    mesh_reset_assert(0);
    #(mesh_reset_ns());
    mesh_reset_release();
  endtask

  task automatic pulse_ring_reset();
    ring_reset_assert();
    #(ring_reset_ns());
    ring_reset_release();
  endtask

  task automatic pulse_both_resets(int offset);
    #(period_ns * real'(rng.range(1, 97)) / 100.0);
    router_offset = offset;
    mesh_reset_assert(1);
    ring_reset_assert();
    #(mesh_reset_ns());
    ring_reset_release();
    mesh_reset_release();
  endtask

  // Waits out the ring node's own reset release before the first access.
  task automatic wait_ring_ready();
    while (ring.ring_cycle <= ring_rise_cycle + 3) @(negedge ring_clk);
  endtask

  task automatic power_up(int node);
    router_offset = rng.range(-16, 16);
    rst_fall_cycle  = 0;
    ring_fall_cycle = 0;
    #(mesh_reset_ns() + 0.3);
    ring_reset_release();
    mesh_reset_release();
    wait_ring_ready();
    set_node(node);
    while (cycle < rst_rise_cycle + 3 + CREDIT_START_DELAY + 20) @(posedge clk);
  endtask

  // STANDARD SET-UP
  task automatic open_all_channels(int size);
    for (int c = 0; c < 8; c++) begin
      open_channel(c, 1, size, (7 * c) % 64);
      open_channel(c, 2, size, (c * 16 + 3) % 64);
    end
  endtask

  // FIGURES
  function automatic real rate(longint flits, longint cycles);
    return real'(flits) / real'(cycles);
  endfunction

  // TESTS
  // TEST: WORKLOAD
  task automatic test_workload();
    longint inj_start, ej_start, inj_data_start, ej_data_start, window_start;
    real inj_rate, ej_rate, inj_data_rate, ej_data_rate, window_start_ns;
    int window;
    watchdog_cycles = 40000;
    power_up(OWN_NODE);
    open_all_channels(200000);
    for (int c = 0; c < 8; c++) begin
      core[c].read_latency_min  = 2;
      core[c].read_latency_max  = 14;
      core[c].cpl_ready_percent = 70;
    end
    router.refuse_percent = 3;
    router.reject_percent = 2;
    router.mesh_delay_max = 30;
    gen_post_percent      = 60;
    gen_local_percent     = 35;
    gen_max_tags          = 8;
    gen_len_max           = 2048;
    gen_remote_per_core   = 4;
    gen_remote_len_max    = 2048;
    gen_bad_percent       = 1;
    window                = 4000;
    fork
      run_traffic(1500 + window);
    join_none
    wait_cycles(1500);
    inj_start       = router.inj_flits;
    ej_start        = router.ej_flits;
    inj_data_start  = router.inj_data_flits;
    ej_data_start   = router.ej_data_flits;
    window_start    = cycle;
    window_start_ns = $realtime;
    wait_cycles(window);
    inj_rate      = rate(router.inj_flits - inj_start, cycle - window_start);
    ej_rate       = rate(router.ej_flits - ej_start, cycle - window_start);
    inj_data_rate = rate(router.inj_data_flits - inj_data_start, cycle - window_start);
    ej_data_rate  = rate(router.ej_data_flits - ej_data_start, cycle - window_start);
    $display("FIGURE inject_flits_per_cycle %.4f", inj_rate);
    $display("FIGURE eject_flits_per_cycle %.4f", ej_rate);
    $display("FIGURE inject_data_flits_per_cycle %.4f", inj_data_rate);
    $display("FIGURE eject_data_flits_per_cycle %.4f", ej_data_rate);
    $display("FIGURE workload_window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE workload_window_end_ns %0d", longint'($realtime));
    stop_traffic();
    if (inj_rate < 1.0) tb_error($sformatf("inject rate %.4f flits per cycle, below one", inj_rate));
    if (ej_rate < 1.0) tb_error($sformatf("eject rate %.4f flits per cycle, below one", ej_rate));
    drain(25000);
    check_flit_counter();
    reference.final_check();
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    watchdog_cycles = 30000;
    power_up(OWN_NODE);
    open_channel(0, 1, 60000, 0);
    open_channel(1, 1, 60000, 7);
    open_channel(2, 1, 60000, 16);
    open_channel(3, 1, 60000, 63);
    reference.latency_tracking = 1;
    router.mesh_delay_min  = 1;
    router.mesh_delay_max  = 1;
    router.reply_delay_min = 1;
    router.reply_delay_max = 1;
    router.reorder_window  = 1;
    router.packet_spacing  = 60;
    for (int k = 0; k < 40; k++) begin
      ni_message m;
      int len;
      len = k < 32 ? rng.range(1, 64) : rng.range(65, 256);
      if (k % 8 == 0) len = 64;
      m = remote_send(remote_node(), rng.range(0, 7), k % 4, 1, rng.range(0, 1), len);
      for (int w = 0; w < 3000 && !m.notified; w++) @(posedge clk);
      if (!m.notified) tb_error($sformatf("latency run: %s never notified", m.name()));
      wait_cycles(20);
    end
    $display("FIGURE eject_latency_cycles %0d", reference.latency_max);
    $display("note: eject latency %0d cycles over %0d data packets and %0d cycles over %0d eager packets",
             reference.latency_max_kind[0], reference.latency_samples_kind[0], reference.latency_max_kind[1],
             reference.latency_samples_kind[1]);
    if (reference.latency_samples < 40)
      tb_error($sformatf("latency run measured only %0d packets", reference.latency_samples));
    if (reference.latency_samples_kind[1] < 24 || reference.latency_samples_kind[0] < 8)
      tb_error($sformatf("latency run measured %0d eager and %0d data packets, expected at least 24 and 8",
                         reference.latency_samples_kind[1], reference.latency_samples_kind[0]));
    if (reference.latency_max > 20)
      tb_error($sformatf("eject latency %0d cycles, above 20", reference.latency_max));
    drain(5000);
    reference.final_check();
  endtask

  // TEST: SINGLE SLICE
  task automatic test_single_slice();
    ni_message first, second;
    longint inj_start, ej_start, window_start;
    real inj_rate, ej_rate;
    int s, vc;
    watchdog_cycles = 40000;
    if (!$value$plusargs("slice=%d", s)) s = 5;
    vc = 1;
    power_up(OWN_NODE);
    open_channel(s, 1, 250000, 5);
    core[s].read_latency_min = 14;
    core[s].read_latency_max = 14;
    router.mesh_delay_min  = 2;
    router.mesh_delay_max  = 4;
    router.reply_delay_min = 2;
    router.reply_delay_max = 4;
    router.reorder_window  = 1;
    for (int k = 0; k < 3; k++) void'(remote_send(remote_node(), k, s, 1, vc, 16384));
    post_send(s, remote_node(), 3, 9, vc, 16384, first);
    post_send(s, remote_node(), 4, 9, vc, 16384, second);
    for (int w = 0; w < 4000 && first.packets_seen < 16; w++) @(posedge clk);
    if (first.packets_seen < 16) tb_error("single slice: the first message is not flowing");
    inj_start                = router.inj_flits_vc[vc];
    ej_start                 = router.ej_flits_vc[vc];
    router.ej_return_min[vc] = 1000000;
    window_start             = cycle;
    wait_cycles(1000);
    inj_rate = rate(router.inj_flits_vc[vc] - inj_start, cycle - window_start);
    ej_rate  = rate(router.ej_flits_vc[vc] - ej_start, cycle - window_start);
    $display("FIGURE slice_inject_flits_per_cycle %.4f", inj_rate);
    $display("FIGURE slice_eject_flits_per_cycle %.4f", ej_rate);
    $display("FIGURE eject_credit_block_cycles %0d", router.ej_return_min[vc]);
    $display("FIGURE eject_credit_loop_cycles %0d", router.ej_return_min[vc] + router.ej_credit_delay);
    if (inj_rate < 1.0) tb_error($sformatf("slice %0d injects %.4f flits per cycle on vc %0d, below one", s, inj_rate, vc));
    if (ej_rate < 1.0)
      tb_error($sformatf("slice %0d takes %.4f flits per cycle on vc %0d, below one, with the router's eject credit delay at %0d",
                         s, ej_rate, vc, router.ej_credit_delay));
    drain(20000);
    single_slice_stream(s, vc);
    two_packet_stream(s, vc, 128, 1, TWO_PACKET_LIMIT);
    two_packet_stream(s, vc, 65, 1, TWO_PACKET_LIMIT);
    two_packet_stream(s, vc, 128, ROUND_TRIP_REPLY, ROUND_TRIP_FLOOR);
    two_packet_stream(s, vc, 65, ROUND_TRIP_REPLY, ROUND_TRIP_FLOOR);
    two_packet_stream(s, vc, 192, ROUND_TRIP_REPLY, TWO_PACKET_LIMIT);
    check_flit_counter();
    reference.final_check();
  endtask

  // A stream of long messages turns the admission window over while the reader is busy with granted
  // data. Each 2048-byte message is 160 data flits and one request flit, so one flit per cycle gives
  // 0.9938 data flits per cycle (interface, Core ports, and specification, Admission cost and
  // throughput). The limit leaves room for a packet cut at each end of the window.
  localparam int  STREAM_MESSAGES = 24;
  localparam int  STREAM_LENGTH   = 2048;
  localparam int  STREAM_WINDOW   = 2500;
  localparam real STREAM_LIMIT    = 0.99;

  task automatic single_slice_stream(int s, int vc);
    ni_message stream[$];
    longint data_start, flits_start, window_start, cycles;
    real data_rate;

    // post together
    for (int k = 0; k < STREAM_MESSAGES; k++) begin
      ni_message m;
      post_send(s, remote_node(), rng.range(0, 7), rng.range(0, 255), vc, STREAM_LENGTH, m);
      stream.push_back(m);
    end

    // measure once the window has turned over
    for (int w = 0; w < 4000 && stream[4].packets_seen == 0; w++) @(posedge clk);
    if (stream[4].packets_seen == 0) begin
      tb_error("single slice stream: the fifth message has not started");
      return;
    end
    data_start   = router.inj_data_flits;
    flits_start  = router.inj_flits_vc[vc];
    window_start = cycle;
    wait_cycles(STREAM_WINDOW);
    cycles    = cycle - window_start;
    data_rate = rate(router.inj_data_flits - data_start, cycles);
    $display("FIGURE slice_stream_inject_flits_per_cycle %.4f", rate(router.inj_flits_vc[vc] - flits_start, cycles));
    $display("FIGURE slice_stream_inject_data_flits_per_cycle %.4f", data_rate);
    if (stream[STREAM_MESSAGES - 1].all_sent)
      tb_error("single slice stream: the last message was sent inside the window");
    if (data_rate < STREAM_LIMIT)
      tb_error($sformatf("single slice stream: slice %0d injects %.4f data flits per cycle of %0d-byte messages, below %.2f",
                         s, data_rate, STREAM_LENGTH, STREAM_LIMIT));

    // every message completed
    foreach (stream[k])
      for (int w = 0; w < 4000 && !stream[k].send_completed; w++) @(posedge clk);
    foreach (stream[k])
      if (!stream[k].send_completed) tb_error($sformatf("single slice stream: %s not completed", stream[k].name()));
    drain(5000);
  endtask

  // A stream of messages of len bytes at a read latency of 14, each request granted on rt_ej_flit
  // reply cycles after it was on rt_inj_flit. A two-packet message is one request and ten data flits,
  // so the admission window must turn over as fast as the slice reads, and full rate gives 0.9091 data
  // flits per cycle. The window opens on a clock edge once the stream runs and counts exactly
  // TWO_PACKET_WINDOW cycles while the slice is still fed, so a stream without gaps reads 1.0000.
  //
  // With the grant one cycle after the request, two-packet messages run at full rate. With the grant
  // ROUND_TRIP_REPLY cycles after it, which an idle block of this design gives across one cycle of link,
  // a window slot turns every R + 5P + 8 cycles with R about 34 (specification, Admission cost and
  // throughput), so four two-packet messages carry 44 flits in about 52 cycles: the lone slice's
  // shortfall from one flit per cycle is a listed miss, and ROUND_TRIP_FLOOR only guards the figure
  // against a loss. Three-packet messages reach full rate at that round trip.
  localparam int  TWO_PACKET_BACKLOG = 16;     // tags posted and not yet completed
  localparam int  TWO_PACKET_WARMUP  = 12;     // send completions before the window opens
  localparam int  TWO_PACKET_WINDOW  = 1000;
  localparam real TWO_PACKET_LIMIT   = 0.99;
  localparam int  ROUND_TRIP_REPLY   = 20;
  localparam real ROUND_TRIP_FLOOR   = 0.83;

  task automatic two_packet_stream(int s, int vc, int len, int reply, real rate_limit);
    ni_message stream[$];
    string name;
    longint completions_start, flits_start, data_start, requests_start, limit, answer_max;
    int window_cycles, requests;
    bit window_open;
    real flit_rate;

    name = reply == 1 ? $sformatf("two_packet_%0d", len) : $sformatf("round_trip_%0d_%0d", reply, len);
    core[s].read_latency_min   = 14;
    core[s].read_latency_max   = 14;
    core[s].read_ready_percent = 100;
    core[s].cpl_ready_percent  = 100;
    router.credit_delay    = 1;
    router.reply_delay_min = reply;
    router.reply_delay_max = reply;
    router.refuse_percent  = 0;
    router.reject_percent  = 0;
    router.drop_percent    = 0;

    // feed the slice until the window closes
    completions_start = reference.send_completions;
    window_open       = 0;
    window_cycles     = 0;
    limit             = cycle + 4000;
    while (window_cycles < TWO_PACKET_WINDOW && cycle < limit) begin
      if (core[s].post_queue.size() == 0 && core[s].tags_in_use() < TWO_PACKET_BACKLOG) begin
        ni_message m;
        m = try_post(s, remote_node(), rng.range(0, 7), rng.range(0, 255), vc, len, 0);
        if (m != null) stream.push_back(m);
      end
      @(posedge clk);
      if (window_open) begin
        window_cycles++;
      end else if (reference.send_completions - completions_start >= TWO_PACKET_WARMUP) begin
        flits_start    = router.inj_flits;
        data_start     = router.inj_data_flits;
        requests_start = router.inj_request_flits;
        window_open    = 1;
      end
    end
    if (window_cycles < TWO_PACKET_WINDOW) begin
      tb_error($sformatf("%s: the stream did not run %0d cycles, %0d messages posted", name, TWO_PACKET_WINDOW,
                         stream.size()));
      return;
    end

    // rates over the window
    flit_rate = rate(router.inj_flits - flits_start, window_cycles);
    requests  = int'(router.inj_request_flits - requests_start);
    $display("FIGURE %s_inject_flits_per_cycle %.4f", name, flit_rate);
    $display("FIGURE %s_inject_data_flits_per_cycle %.4f", name, rate(router.inj_data_flits - data_start, window_cycles));
    if (requests > 0)
      $display("FIGURE %s_inject_cycles_per_message %.2f", name, real'(window_cycles) / real'(requests));
    if (flit_rate < rate_limit)
      tb_error($sformatf("%s: slice %0d injects %.4f flits per cycle of %0d-byte messages, below %.2f", name, s,
                         flit_rate, len, rate_limit));

    // every message completed
    foreach (stream[k])
      for (int w = 0; w < 2000 && !stream[k].send_completed; w++) @(posedge clk);
    answer_max = 0;
    foreach (stream[k]) begin
      if (!stream[k].send_completed) tb_error($sformatf("%s: %s not completed", name, stream[k].name()));
      else if (stream[k].request_cycles.size() != 0 && stream[k].answer_cycle - stream[k].request_cycles[0] > answer_max)
        answer_max = stream[k].answer_cycle - stream[k].request_cycles[0];
    end
    $display("note: %s: %0d messages, grants at most %0d cycles after their requests", name, stream.size(), answer_max);
    drain(3000);
  endtask

  // TEST: DATA RATE
  // 64-byte messages at full offered load, from every slice to remote receivers, then with remote
  // senders writing to every slice as well, and last from one slice alone. Data figures count the
  // flits of data packets only.
  task automatic data_rate_phase(string name, bit [7:0] receivers, real inject_limit, real eject_limit,
                                 bit requests_allowed);
    longint inj_start, ej_start, inj_data_start, ej_data_start, inj_packets_start, ej_packets_start, request_start;
    longint window_start, cycles;
    real inj_data_rate, ej_data_rate;
    int window;
    window         = 3000;
    gen_recv_cores = receivers;
    fork
      run_traffic(1000 + window);
    join_none
    wait_cycles(1000);
    inj_start         = router.inj_flits;
    ej_start          = router.ej_flits;
    inj_data_start    = router.inj_data_flits;
    ej_data_start     = router.ej_data_flits;
    inj_packets_start = router.inj_data_packets;
    ej_packets_start  = router.ej_data_packets;
    request_start     = router.inj_request_flits;
    window_start      = cycle;
    wait_cycles(window);
    cycles = cycle - window_start;
    inj_data_rate = rate(router.inj_data_flits - inj_data_start, cycles);
    ej_data_rate  = rate(router.ej_data_flits - ej_data_start, cycles);
    $display("FIGURE %s_inject_flits_per_cycle %.4f", name, rate(router.inj_flits - inj_start, cycles));
    $display("FIGURE %s_inject_data_flits_per_cycle %.4f", name, rate(router.inj_data_flits - inj_data_start, cycles));
    $display("FIGURE %s_inject_data_packets_per_cycle %.4f", name,
             rate(router.inj_data_packets - inj_packets_start, cycles));
    $display("FIGURE %s_eject_flits_per_cycle %.4f", name, rate(router.ej_flits - ej_start, cycles));
    $display("FIGURE %s_eject_data_flits_per_cycle %.4f", name, rate(router.ej_data_flits - ej_data_start, cycles));
    $display("FIGURE %s_eject_data_packets_per_cycle %.4f", name,
             rate(router.ej_data_packets - ej_packets_start, cycles));
    $display("FIGURE %s_inject_request_flits %0d", name, router.inj_request_flits - request_start);
    $display("FIGURE %s_inject_cycles_per_data_packet %.2f", name,
             real'(cycles) / real'(router.inj_data_packets - inj_packets_start));
    if (inj_data_rate < inject_limit)
      tb_error($sformatf("%s: %.4f injected data flits per cycle, below %.2f", name, inj_data_rate, inject_limit));
    if (ej_data_rate < eject_limit)
      tb_error($sformatf("%s: %.4f ejected data flits per cycle, below %.2f", name, ej_data_rate, eject_limit));
    if (!requests_allowed && router.inj_request_flits != request_start)
      tb_error($sformatf("%s: %0d request flits injected in the window, where 64-byte messages go eagerly", name,
                         router.inj_request_flits - request_start));
    stop_traffic();
    drain(10000);
  endtask

  // The span runs from the first eager head at the inject pins to the last data tail, both cycles counted,
  // so it is 5 cycles a message at the port's rate.
  task automatic lone_slice_burst(int s, int vc, int messages);
    ni_message burst[$];
    longint first_head, last_tail, limit;
    int tails;
    bit open;

    // post together
    first_head = -1;
    tails      = 0;
    open       = 0;
    for (int k = 0; k < messages; k++) begin
      ni_message m;
      post_send(s, remote_node(), rng.range(0, 7), rng.range(0, 255), vc, 64, m);
      burst.push_back(m);
    end

    // watch the inject pins
    limit = cycle + 100 * messages;
    while (tails < messages && cycle < limit) begin
      @(negedge clk);
      if (rt_inj_valid && rt_inj_vc == vc) begin
        if (rt_inj_flit[143] && rt_inj_flit[127:124] == 4'(KIND_EAGER)) begin
          if (first_head < 0) first_head = cycle;
          open = 1;
        end
        if (open && rt_inj_flit[142]) begin
          last_tail = cycle;
          open      = 0;
          tails++;
        end
      end
    end
    if (tails < messages) begin
      tb_error($sformatf("lone_slice: %0d of %0d eager packets of the burst left slice %0d", tails, messages, s));
      return;
    end

    // every message answered
    foreach (burst[k])
      for (int w = 0; w < 2000 && !burst[k].send_completed; w++) @(posedge clk);
    foreach (burst[k])
      if (!burst[k].send_completed) tb_error($sformatf("lone_slice: burst %s not completed", burst[k].name()));
    $display("FIGURE lone_slice_burst_messages %0d", messages);
    $display("FIGURE lone_slice_burst_cycles %0d", last_tail - first_head + 1);
  endtask

  // One slice sends alone, one way. Its core answers reads after one cycle, and the far end answers each
  // eager packet one cycle after its tail reaches the router, so the slice's admission window of 4 sets
  // the rate and the port does not. The window gives one message every 8 cycles here, and one slot fewer
  // would fall below the limit of 0.50 data flits per cycle.
  task automatic lone_slice_phase(int s, real inject_limit);
    int vc;
    vc = 0;
    core[s].read_latency_min = 1;
    core[s].read_latency_max = 1;
    router.reply_delay_min   = 1;
    router.reply_delay_max   = 1;
    gen_send_cores           = 8'(1 << s);
    gen_vc                   = vc;
    data_rate_phase("lone_slice", 8'h00, inject_limit, 0.0, 0);
    lone_slice_burst(s, vc, 16);
    drain(2000);
  endtask

  task automatic data_rate_phases();
    watchdog_cycles = cycle + 35000;
    for (int c = 0; c < 8; c++) begin
      channels_of[c].delete();
      open_channel(c, 20, 200000, (5 * c) % 64);
      open_channel(c, 21, 200000, (c * 16 + 9) % 64);
      core[c].read_latency_min  = 2;
      core[c].read_latency_max  = 14;
      core[c].cpl_ready_percent = 100;
    end
    router.mesh_delay_min  = 2;
    router.mesh_delay_max  = 20;
    router.reply_delay_min = 2;
    router.reply_delay_max = 12;
    router.reorder_window  = 4;
    gen_post_percent       = 100;
    gen_local_percent      = 0;
    gen_max_tags           = 16;
    gen_len_min            = 64;
    gen_len_max            = 64;
    gen_remote_per_core    = 6;
    gen_remote_len_min     = 64;
    gen_remote_len_max     = 64;
    gen_bad_percent        = 0;
    gen_vc                 = -1;
    gen_send_cores         = 8'hff;
    data_rate_phase("one_way", 8'h00, 0.98, 0.0, 0);
    data_rate_phase("both_ways", 8'hff, 0.82, 0.82, 1);
    lone_slice_phase(0, 0.50);
    check_flit_counter();
    reference.final_check();
  endtask

  task automatic test_data_rate();
    watchdog_cycles = 30000;
    power_up(OWN_NODE);
    data_rate_phases();
  endtask

  // TEST: OUT OF ORDER
  task automatic test_ooo();
    ni_message first, second;
    int order[$];
    int tag;
    watchdog_cycles = 30000;
    power_up(OWN_NODE);
    // Mesh delays of up to 80 cycles each way, behind reordered data, pass the round trip that the reset
    // value of REQ_TIMEOUT allows, and an eager message asked for again too early is admitted twice.
    for (int c = 0; c < 8; c++) set_register(c, REG_REQ_TIMEOUT, 4095);
    open_channel(2, 3, 100000, 9);
    open_channel(4, 3, 100000, 30);

    // one tag, two messages, packets arriving A0 B1 A1 B0
    tag = 17;
    core[6].tag_busy[tag] = 1;
    first = make_send(6, OWN_NODE, 2, 3, 0, 128, tag);
    router.hold_on      = 1;
    router.hold_core    = 2;
    router.hold_channel = 3;
    core[6].post_queue.push_back(first);
    for (int w = 0; w < 3000 && !first.send_completed; w++) @(posedge clk);
    if (!first.send_completed || core[6].tag_busy[tag]) tb_error("ooo: the first message did not complete its send");
    core[6].tag_busy[tag] = 1;
    second = make_send(6, OWN_NODE, 2, 3, 0, 128, tag);
    core[6].post_queue.push_back(second);
    for (int w = 0; w < 3000 && !(second.send_completed && router.held.size() == 4); w++) @(posedge clk);
    if (router.held.size() != 4) tb_error($sformatf("ooo: %0d packets held, expected 4", router.held.size()));
    else begin
      for (int k = 0; k < 4; k++) begin
        ni_message want;
        int index;
        want  = k % 2 == 0 ? first : second;
        index = (k == 1 || k == 2) ? 1 : 0;
        foreach (router.held[h])
          if (router.held[h].msg == want && router.held[h].header.pkt_index == index) order.push_back(h);
      end
      if (order.size() != 4) tb_error("ooo: held packets are not the two messages' four");
      else router.release_held(order);
    end
    for (int w = 0; w < 3000 && !(first.notified && second.notified); w++) @(posedge clk);
    if (!first.notified || !second.notified) tb_error("ooo: the two messages sharing a tag were not both notified");

    // interleaved messages on one channel from many senders
    router.reorder_window = 8;
    router.mesh_delay_max = 80;
    gen_len_max           = 512;
    gen_remote_len_max    = 512;
    gen_local_percent     = 100;
    gen_remote_per_core   = 4;
    gen_recv_cores        = 8'b0001_0100;
    gen_bad_percent       = 3;
    run_traffic(3000);
    drain(20000);
    reference.final_check();
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    ni_message burst[$];
    ni_message sends[2];
    int pops_before, delivered;
    watchdog_cycles = 50000;
    power_up(OWN_NODE);
    open_all_channels(200000);
    for (int c = 0; c < 8; c++) begin
      core[c].read_latency_min   = 10;
      core[c].read_latency_max   = 40;
      core[c].read_ready_percent = 70;
      if (c % 2 == 1) begin
        core[c].write_ready_percent = 85;
        core[c].write_stall_max     = 64;
      end
      if (c % 4 == 0 || c == 6) core[c].cpl_ready_percent = 20;
      // An eager head waits for a reassembly slot behind the write stalls, so REQ_TIMEOUT is at its largest
      // to keep within the specification's rule.
      set_register(c, REG_REQ_TIMEOUT, 4095);
    end
    router.drop_percent   = 10;
    router.refuse_percent = 10;
    router.reject_percent = 5;
    gen_bad_percent       = 2;

    // A write port held not ready can keep an answer in the eject path for long, so only the spacing
    // of repeated requests is judged here.
    reference.answer_timing_check = 0;
    run_traffic(4000);
    drain(30000);

    // the last packet of a message arrives while core 2 holds mwr_ready low
    begin
      ni_message m;
      longint stall_end, arrived, last_write;
      m = remote_send(remote_node(), 3, 2, 1, 0, 128);
      for (int w = 0; w < 2000 && !m.granted; w++) @(posedge clk);
      core[2].stall_writes(60);
      stall_end = cycle + 60;
      arrived   = -1;
      for (int w = 0; w < 3000 && !m.notified; w++) begin
        @(posedge clk);
        if (arrived < 0 && m.packet_arrived.size() == 2 && m.packet_arrived[0] && m.packet_arrived[1]) arrived = cycle;
      end
      last_write = reference.last_write_cycle[2];
      if (!m.notified) tb_error("held write port: the message was never notified");
      else begin
        if (arrived < 0 || arrived >= stall_end)
          tb_error($sformatf("held write port: the last packet arrived at %0d, after the stall ended at %0d", arrived, stall_end));
        if (m.notify_cycle <= last_write || last_write < stall_end)
          tb_error($sformatf("held write port: notification popped at cycle %0d, last write beat at %0d, stall ended at %0d",
                             m.notify_cycle, last_write, stall_end));
      end
    end

    // completion queue overflow at core 3
    core[3].cpl_hold            = 1;
    core[3].write_ready_percent = 100;
    pops_before = core[3].pops;
    for (int k = 0; k < 80; k++) burst.push_back(remote_send(remote_node(), rng.range(0, 7), 3, 1, rng.range(0, 1), rng.range(1, 64)));
    for (int w = 0; w < 20000; w++) begin
      @(posedge clk);
      delivered = 0;
      foreach (burst[k]) if (burst[k].packet_arrived.size() != 0 && burst[k].packet_arrived[0]) delivered++;
      if (delivered == burst.size()) break;
    end
    if (delivered != burst.size()) tb_error($sformatf("overflow: only %0d of %0d packets delivered", delivered, burst.size()));
    wait_cycles(200);
    expect_register(3, REG_STATUS, 1, "STATUS.overflow after 80 notifications into a held queue");
    reference.overflow_allowed[3] = 1;

    // send completions wait for space in the full queue instead of being dropped
    // The router model drops a request at most twice, and each drop costs a REQ_TIMEOUT, so the wait
    // covers two repeats. A message that the far end rejects (5% here) sends no data and still posts
    // its completion.
    for (int k = 0; k < 2; k++) post_send(3, remote_node(), k, 9, k, 100, sends[k]);
    for (int w = 0; w < 2 * (4095 + REQUEST_QUEUE_SLACK) + 2000 &&
                    !((sends[0].all_sent || sends[0].reject_delivered) && (sends[1].all_sent || sends[1].reject_delivered)); w++)
      @(posedge clk);
    if (!((sends[0].all_sent || sends[0].reject_delivered) && (sends[1].all_sent || sends[1].reject_delivered)))
      tb_error($sformatf("full completion queue: %s and %s neither both sent nor rejected", sends[0].name(), sends[1].name()));
    wait_cycles(100);
    core[3].cpl_hold = 0;
    wait_cycles(400);
    if (core[3].pops - pops_before != QUEUE_ENTRIES + 2)
      tb_error($sformatf("core 3 popped %0d completions from a full queue with two sends waiting, not %0d",
                         core[3].pops - pops_before, QUEUE_ENTRIES + 2));
    ring_write(3, REG_STATUS, 1);
    expect_register(3, REG_STATUS, 0, "STATUS.overflow after its clear");
    drain(5000);

    // every slice in turn: a write stall of the cores' limit under a burst of one-packet messages
    // on both VCs, so that its eject FIFOs and flag queues and its drain queue hold several entries
    for (int c = 0; c < 8; c++) begin
      ni_message wave[$];
      core[c].write_ready_percent = 100;
      core[c].cpl_ready_percent   = 100;
      core[c].stall_writes(64);
      for (int k = 0; k < 24; k++) wave.push_back(remote_send(remote_node(), k % 8, c, 1, k % 2, 64, 0));
      for (int w = 0; w < 6000; w++) begin
        @(posedge clk);
        delivered = 0;
        foreach (wave[k]) if (wave[k].notified) delivered++;
        if (delivered == wave.size()) break;
      end
      if (delivered != wave.size())
        tb_error($sformatf("stalled slice %0d: only %0d of %0d messages notified", c, delivered, wave.size()));
    end
    drain(5000);

    // core 0 writes one beat in 8 cycles while ten five-packet messages arrive on both VCs, so every
    // reassembly slot is taken and heads of both VCs wait for the next slot that frees
    begin
      ni_message flood[$];
      bit both_stalled;
      core[0].throttle_writes(8, 1500);
      for (int k = 0; k < 10; k++) flood.push_back(remote_send(remote_node(), k % 8, 0, 1, k % 2, 320, 0));
      for (int w = 0; w < 6000; w++) begin
        @(posedge clk);
        if (router.ej_credits[0] == 0 && router.ej_credits[1] == 0) both_stalled = 1;
        delivered = 0;
        foreach (flood[k]) if (flood[k].notified) delivered++;
        if (delivered == flood.size()) break;
      end
      if (delivered != flood.size())
        tb_error($sformatf("slots full at core 0: only %0d of %0d messages notified", delivered, flood.size()));
      if (!both_stalled) tb_error("slots full at core 0: the eject link never ran out of credits on both VCs");
    end
    drain(5000);
    check_flit_counter();
    reference.final_check();
  endtask

  // TEST: CREDIT STARVATION
  task automatic test_credit_starve();
    longint vc0_start, vc1_start;
    watchdog_cycles = 40000;
    power_up(OWN_NODE);
    open_all_channels(200000);
    reference.retry_timing_check  = 0;
    reference.answer_timing_check = 0;
    router.credit_delay = 6;
    // Withheld credits hold answers in the block for hundreds of cycles, and an eager message asked for
    // again in that time could be admitted twice, so REQ_TIMEOUT is at its largest.
    for (int c = 0; c < 8; c++) set_register(c, REG_REQ_TIMEOUT, 4095);
    fork
      run_traffic(5000);
    join_none

    // router input buffer full on one VC, slow on the other
    router.drain_stop[0]    = 1;
    router.drain_percent[1] = 10;
    wait_cycles(500);
    router.drain_stop[0]    = 0;
    wait_cycles(300);
    router.drain_percent[1] = 100;
    router.drain_stop[1]    = 1;
    wait_cycles(400);
    router.drain_stop[1]    = 0;

    // the router sends eject flits rarely, then not at all on VC 1
    router.idle_percent = 70;
    wait_cycles(800);
    router.idle_percent = 0;
    router.ej_stop[1]   = 1;
    wait_cycles(300);
    router.ej_stop[1]   = 0;
    stop_traffic();
    drain(30000);

    // a write port held not ready stalls only its own VC
    gen_recv_cores = '0;
    for (int k = 0; k < 3; k++) void'(remote_send(remote_node(), k, 4, 1, 0, 4096));
    for (int k = 0; k < 6; k++) void'(remote_send(remote_node(), k, k % 4, 2, 1, 4096));
    wait_cycles(100);
    core[4].throttle_writes(65, 1500);
    wait_cycles(700);
    vc0_start = router.ej_flits_vc[0];
    vc1_start = router.ej_flits_vc[1];
    wait_cycles(300);
    if (router.ej_flits_vc[1] - vc1_start < 270 || router.ej_flits_vc[0] - vc0_start > 30)
      tb_error($sformatf("with core 4 writing one beat in 65 cycles, %0d VC 0 and %0d VC 1 flits were ejected in 300 cycles",
                         router.ej_flits_vc[0] - vc0_start, router.ej_flits_vc[1] - vc1_start));
    drain(20000);
    check_flit_counter();
    reference.final_check();
  endtask

  // ALIGNED RING ACCESSES
  realtime clk_rise_last;
  realtime clk_rise_prev;
  longint  ring_align_ps = -1;

  always @(posedge clk) begin
    clk_rise_prev = clk_rise_last;
    clk_rise_last = $realtime;
  end

  // The word is driven on a ring_clk falling edge at one fixed phase to clk. Both clocks have whole-picosecond
  // periods, so from that phase the access crosses into the mesh domain in the same cycle every time.
  task automatic issue_aligned(bit write, int target, int register_address, int unsigned data, output int id,
                               output longint drive_cycle);
    longint period_ps, phase_ps;
    int k;
    for (k = 0; k < 1000; k++) begin
      @(negedge ring_clk);
      #0.001;
      period_ps = longint'((clk_rise_last - clk_rise_prev) * 1000.0);
      phase_ps  = longint'(($realtime - 0.001 + RING_PERIOD_NS - clk_rise_last) * 1000.0) % period_ps;
      if (ring_align_ps < 0) ring_align_ps = phase_ps;
      if (ring.send_queue.size() == 0 && phase_ps >= ring_align_ps - 2 && phase_ps <= ring_align_ps + 2) break;
    end
    if (k == 1000) tb_error("no ring_clk edge at the aligned phase within 1000 ring cycles");
    id = ring.issue(write, target, register_address, data, 0);
    @(negedge ring_clk);
    #0.001;
    drive_cycle = cycle;
    if (ring.sent_cycle[id] < 0) tb_error("aligned ring access was not driven on the chosen edge");
  endtask

  // CHANNEL COMMAND RACES
  // A remote request reaches the eject pins a chosen number of cycles after an aligned CHAN_CMD word, so a
  // scan in single cycles finds the first request ordered behind the command and the ones just after it.
  localparam int RACE_CORE  = 1;
  localparam int RACE_INDEX = 20;
  localparam int RACE_SIZE  = 4096;

  task automatic race_settle();
    for (int w = 0; w < 4000; w++) begin
      bit answered;
      @(posedge clk);
      answered = 1;
      for (int c = 0; c < 8; c++) if (reference.unanswered[c].size() != 0) answered = 0;
      if (w > 30 && answered && router.queued_packets() == 0 && reference.outstanding() == 0) return;
    end
    tb_error("channel race: traffic did not settle");
  endtask

  task automatic read_channel(int c, int index, output int unsigned base, output int unsigned size,
                              output int unsigned wp, output int unsigned enable);
    set_chan_register(c, REG_CHAN_INDEX, index);
    ring_write(c, REG_CHAN_CMD, CMD_READ);
    ring_read(c, REG_CHAN_BASE, base);
    ring_read(c, REG_CHAN_SIZE, size);
    ring_read(c, REG_CHAN_WP, wp);
    ring_read(c, REG_CHAN_CMD, enable);
    chan_cache[c][1] = base;
    chan_cache[c][2] = size;
    chan_cache[c][3] = wp;
  endtask

  function automatic longint fresh_base(int c, int size, int misalign);
    longint base;
    base = ((write_space[c] + 255) & ~longint'(255)) + misalign;
    write_space[c] = base + size + 512;
    return base;
  endfunction

  task automatic race_wait(ni_message m, int id, string what);
    bit got;
    ring_wait(id, 400, got);
    if (!got) tb_error($sformatf("%s: CHAN_CMD got no ring response", what));
    for (int w = 0; w < 2000 && !m.notified; w++) @(posedge clk);
    if (!m.notified) tb_error($sformatf("%s: %s was never notified", what, m.name()));
  endtask

  // Write command on a disabled channel (wp 256) that sets wp 0, and a request of 100 bytes d cycles behind.
  task automatic race_write_trial(int d, output bit after);
    ni_message m;
    ni_channel ch;
    longint new_base, drive;
    int id;
    int unsigned base, size, wp, enable;
    open_channel(RACE_CORE, RACE_INDEX, RACE_SIZE, 3, 256);
    channel_command(RACE_CORE, RACE_INDEX, CMD_DISABLE, 0);
    new_base = fresh_base(RACE_CORE, RACE_SIZE, 9);
    set_chan_register(RACE_CORE, REG_CHAN_BASE, int'(new_base));
    set_chan_register(RACE_CORE, REG_CHAN_WP, 0);
    ch = reference.program_channel(RACE_CORE, RACE_INDEX, new_base, RACE_SIZE, 0);
    ch.prev_enabled    = 0;
    ch.cmd_issue_cycle = cycle;
    ch.cmd_done_cycle  = -1;
    issue_aligned(1, RACE_CORE, REG_CHAN_CMD, CMD_WRITE, id, drive);
    m = remote_send(remote_node(), 2, RACE_CORE, RACE_INDEX, 0, 100, d);
    race_wait(m, id, "write race");
    ch.cmd_done_cycle = cycle;
    race_settle();
    read_channel(RACE_CORE, RACE_INDEX, base, size, wp, enable);
    after = m.granted;
    if (m.granted) begin
      if (m.notify_offset != 0 || wp != 100)
        tb_error($sformatf("write race, request %0d cycles behind: granted at offset %0d with wp %0d read back, expected 0 and 100",
                           d, m.notify_offset, wp));
    end else if (m.rejected && m.reject_status == STATUS_DISABLED) begin
      if (m.notify_offset != 256 || wp != 0)
        tb_error($sformatf("write race, request %0d cycles behind: rejected at offset %0d with wp %0d read back, expected 256 and 0",
                           d, m.notify_offset, wp));
    end else begin
      tb_error($sformatf("write race, request %0d cycles behind: neither granted nor rejected as disabled", d));
    end
    if (base != 32'(new_base) || size != RACE_SIZE || enable != 1)
      tb_error($sformatf("write race, request %0d cycles behind: entry reads base %h size %0d enable %0d, expected %h %0d 1",
                         d, base, size, enable, new_base, RACE_SIZE));
  endtask

  // Disable command on an enabled channel, and a request of 100 bytes, or an eager packet of len bytes,
  // d cycles behind.
  task automatic race_disable_trial(int d, output bit after, input int len = 100);
    ni_message m;
    longint drive;
    int id;
    int unsigned base, size, wp, enable;
    open_channel(RACE_CORE, RACE_INDEX, RACE_SIZE, 3, 0);
    reference.channel_command_open(RACE_CORE, RACE_INDEX, CMD_DISABLE, 0);
    issue_aligned(1, RACE_CORE, REG_CHAN_CMD, CMD_DISABLE, id, drive);
    m = remote_send(remote_node(), 3, RACE_CORE, RACE_INDEX, 0, len, d);
    race_wait(m, id, "disable race");
    reference.channel_command_done(RACE_CORE, RACE_INDEX, CMD_DISABLE, 0);
    race_settle();
    read_channel(RACE_CORE, RACE_INDEX, base, size, wp, enable);
    after = !m.granted;
    if (m.granted) begin
      if (m.notify_offset != 0 || wp != len)
        tb_error($sformatf("disable race, %0d bytes %0d cycles behind: granted at offset %0d with wp %0d read back, expected 0 and %0d",
                           len, d, m.notify_offset, wp, len));
    end else if (!(m.rejected && m.reject_status == STATUS_DISABLED) || m.notify_offset != 0 || wp != 0) begin
      tb_error($sformatf("disable race, request %0d cycles behind: rejected %0d status %0d offset %0d wp %0d, expected status 1 at 0 and wp 0",
                         d, m.rejected, m.reject_status, m.notify_offset, wp));
    end
    if (enable != 0) tb_error($sformatf("disable race, request %0d cycles behind: channel still enabled", d));
  endtask

  // Request of 100 bytes d cycles behind a set-size command word, and one of 60 bytes at second cycles.
  task automatic race_set_size_trial(int d, int second);
    ni_message first_request, second_request;
    longint drive;
    int id;
    int unsigned base, size, wp, enable;
    open_channel(RACE_CORE, RACE_INDEX, RACE_SIZE, 3, 0);
    set_chan_register(RACE_CORE, REG_CHAN_SIZE, 2048);
    reference.channel_command_open(RACE_CORE, RACE_INDEX, CMD_SET_SIZE, 2048);
    issue_aligned(1, RACE_CORE, REG_CHAN_CMD, CMD_SET_SIZE, id, drive);
    first_request  = remote_send(remote_node(), 4, RACE_CORE, RACE_INDEX, 0, 100, d);
    second_request = remote_send(remote_node(), 5, RACE_CORE, RACE_INDEX, 0, 60, second);
    race_wait(first_request, id, "set-size race");
    reference.channel_command_done(RACE_CORE, RACE_INDEX, CMD_SET_SIZE, 2048);
    for (int w = 0; w < 2000 && !second_request.notified; w++) @(posedge clk);
    race_settle();
    read_channel(RACE_CORE, RACE_INDEX, base, size, wp, enable);
    if (!first_request.granted || !second_request.granted || first_request.notify_offset != 0 ||
        second_request.notify_offset != 100 || wp != 160 || size != 2048 || enable != 1)
      tb_error($sformatf("set-size race, requests %0d and %0d cycles behind: granted %0d %0d at offsets %0d %0d, entry wp %0d size %0d enable %0d, expected offsets 0 100, wp 160, size 2048",
                         d, second, first_request.granted, second_request.granted, first_request.notify_offset,
                         second_request.notify_offset, wp, size, enable));
  endtask

  task automatic test_channel_races();
    bit after, seen_before, seen_after;
    int low, high, mid, boundary, first_after;
    bit outcome[$];

    // write: find the first request ordered behind the command
    low  = 1;
    high = 200;
    race_write_trial(low, after);
    if (after) tb_error("write race: a request 1 cycle after the command word was ordered behind the command");
    race_write_trial(high, after);
    if (!after) tb_error("write race: a request 200 cycles after the command word was ordered ahead of it");
    while (high - low > 1) begin
      mid = (low + high) / 2;
      race_write_trial(mid, after);
      if (after) high = mid;
      else low = mid;
    end
    boundary = high;
    $display("note: the first request ordered behind an aligned CHAN_CMD is %0d cycles behind its ring word", boundary);
    for (int d = boundary + 1; d <= boundary + 3; d++) begin
      race_write_trial(d, after);
      if (!after) tb_error($sformatf("write race: request %0d cycles behind the command word was ordered ahead of it", d));
    end

    // disable on the same path: ordered the same way, so every request from the boundary on is rejected
    first_after = -1;
    for (int d = boundary - 2; d <= boundary + 3; d++) begin
      race_disable_trial(d, after);
      if (after && first_after < 0) first_after = d;
      if (!after && first_after >= 0)
        tb_error($sformatf("disable race: request %0d cycles behind was granted after one %0d cycles behind was rejected",
                           d, first_after));
    end
    if (first_after < 0 || first_after > boundary)
      tb_error($sformatf("disable race: first rejected request %0d cycles behind the command word, the write's boundary is %0d",
                         first_after, boundary));
    if (first_after == boundary - 2) tb_error("disable race: the scan never saw a request ordered ahead of the command");

    // set size with a request just ahead of it and one behind
    for (int d = boundary - 3; d <= boundary + 1; d++) race_set_size_trial(d, boundary + 4);
  endtask

  // Requests every third cycle to a channel with no room, and a CHAN_CMD read of it among them.
  task automatic test_command_starvation();
    int unsigned base, size, wp, enable;
    ni_message stream[$];
    int id, quiet_length, busy_length, node;
    bit got;
    open_channel(RACE_CORE, RACE_INDEX + 1, 0, 0, 0);
    set_chan_register(RACE_CORE, REG_CHAN_INDEX, RACE_INDEX + 1);
    id = ring.issue(1, RACE_CORE, REG_CHAN_CMD, CMD_READ, 0);
    ring_wait(id, 400, got);
    quiet_length = got ? int'(ring.done_cycle[id] - ring.sent_cycle[id]) : 0;
    node = remote_node();
    for (int k = 0; k < 150; k++)
      stream.push_back(remote_send(node, 6, RACE_CORE, RACE_INDEX + 1, k % 2, 64, 1 + 3 * k, 1));
    wait_cycles(60);
    id = ring.issue(1, RACE_CORE, REG_CHAN_CMD, CMD_READ, 0);
    ring_wait(id, 400, got);
    busy_length = got ? int'(ring.done_cycle[id] - ring.sent_cycle[id]) : 1000;
    $display("note: CHAN_CMD read took %0d ring cycles alone and %0d among requests every third cycle", quiet_length,
             busy_length);
    if (stream[$].request_delivered_cycle >= 0 && stream[$].request_delivered_cycle < cycle)
      tb_error("command starvation: the request stream ended before the command's response");
    if (!got || busy_length > quiet_length + 3)
      tb_error($sformatf("command starvation: CHAN_CMD read took %0d ring cycles among requests every third cycle, %0d alone",
                         busy_length, quiet_length));
    race_settle();
    foreach (stream[k])
      if (!stream[k].rejected || stream[k].reject_status != STATUS_OVER_LIMIT)
        tb_error($sformatf("command starvation: %s not rejected over the limit", stream[k].name()));
  endtask

  // TEST: CHANNEL REPROGRAMMING
  task automatic test_chan_reprogram();
    ni_channel ch;
    ni_message limit_tests[4];
    int order[$];
    int unsigned value;
    longint base;
    watchdog_cycles = 90000;
    power_up(OWN_NODE);
    open_channel(1, 7, 8192, 3);
    ch   = reference.channel[1][7];
    base = ch.base;
    gen_send_cores      = 8'b0000_1101;
    gen_local_percent   = 100;
    gen_len_min         = 16;
    gen_len_max         = 200;
    gen_recv_cores      = 8'b0000_0010;
    gen_remote_per_core = 6;
    gen_remote_len_min  = 16;
    gen_remote_len_max  = 200;
    fork
      run_traffic(6000);
    join_none
    wait_cycles(600);

    // shrink the limit under traffic, then write another channel of the slice, then grow it again
    channel_command(1, 7, CMD_SET_SIZE, ch.wp + 400);
    wait_cycles(800);
    open_channel(1, 8, 30000, 11);
    channels_of[1] = '{7};
    channel_command(1, 7, CMD_SET_SIZE, 200000);
    wait_cycles(800);

    // disable with messages open: their packets are held until after the command
    router.hold_on      = 1;
    router.hold_core    = 1;
    router.hold_channel = 7;
    wait_cycles(300);
    channel_command(1, 7, CMD_DISABLE, 0);
    wait_cycles(300);
    for (int k = router.held.size() - 1; k >= 0; k--) order.push_back(k);
    router.release_held(order);
    stop_traffic();
    drain(20000);

    // read the entry back
    set_chan_register(1, REG_CHAN_INDEX, 7);
    ring_write(1, REG_CHAN_CMD, CMD_READ);
    chan_cache[1][1] = 32'hffffffff;
    chan_cache[1][2] = 32'hffffffff;
    chan_cache[1][3] = 32'hffffffff;
    expect_register(1, REG_CHAN_BASE, 32'(base), "CHAN_BASE after a read command");
    expect_register(1, REG_CHAN_SIZE, 200000, "CHAN_SIZE after a read command");
    expect_register(1, REG_CHAN_WP, 32'(ch.wp), "CHAN_WP after a read command");
    expect_register(1, REG_CHAN_CMD, 0, "enable bit of a disabled channel");
    if (reference.status_seen[STATUS_OVER_LIMIT] == 0) tb_error("chan_reprogram: no request met the reduced limit");
    if (reference.status_seen[STATUS_DISABLED] == 0) tb_error("chan_reprogram: no request met the disabled channel");

    // one request at a time against a limit of 1300 bytes with 1000 already written
    open_channel(5, 40, 1300, 6, 1000);
    post_send(2, OWN_NODE, 5, 40, 0, 200, limit_tests[0]);
    drain(3000);
    post_send(2, OWN_NODE, 5, 40, 1, 101, limit_tests[1]);
    drain(3000);
    post_send(2, OWN_NODE, 5, 40, 0, 100, limit_tests[2]);
    drain(3000);
    post_send(2, OWN_NODE, 5, 99, 1, 10, limit_tests[3]);
    drain(3000);
    foreach (limit_tests[k]) begin
      int want;
      want = k == 1 ? STATUS_OVER_LIMIT : k == 3 ? STATUS_DISABLED : STATUS_OK;
      if (!limit_tests[k].notified || limit_tests[k].expect_status != want)
        tb_error($sformatf("%s was notified %0d with status %0d, expected status %0d", limit_tests[k].name(),
                           limit_tests[k].notified, limit_tests[k].expect_status, want));
    end
    set_chan_register(5, REG_CHAN_INDEX, 40);
    ring_write(5, REG_CHAN_CMD, CMD_READ);
    chan_cache[5][3] = 32'hffffffff;
    expect_register(5, REG_CHAN_WP, 1300, "CHAN_WP after filling the channel");

    // requests meeting write, disable and set-size commands, and a command among requests
    test_channel_races();
    test_command_starvation();
    drain(3000);
    reference.final_check();
  endtask

  // TEST: REGISTER RING
  task automatic test_ring();
    int unsigned value;
    int status, first, second;
    bit got;
    int masks[14];
    int resets[14];
    watchdog_cycles = 40000;
    power_up(OWN_NODE);
    masks  = '{32'h7f, 32'hffff, 32'hfff, 32'hfff, 32'hfff, 32'h1, 32'hffff, 32'hffffffff, 32'hff, 32'hfffffff,
               32'h3ffff, 32'h3ffff, 32'h1, 32'hffffffff};
    resets = '{1, 0, 1024, 512, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0};

    // reset values
    foreach (resets[a]) begin
      expect_register(0, a, resets[a], "slice register reset value");
      expect_register(7, a, resets[a], "slice register reset value");
    end
    expect_register(TOP_TARGET, REG_NODE_ID, OWN_NODE, "NODE_ID");
    expect_register(TOP_TARGET, REG_EJ_DROP_COUNT, 0, "EJ_DROP_COUNT reset value");
    expect_register(TOP_TARGET, REG_INJ_FLIT_COUNT, 0, "INJ_FLIT_COUNT reset value");

    // field widths of the read-write registers
    foreach (resets[a]) begin
      if (!(a inside {REG_IRQ_COUNT, REG_IRQ_TIMER, REG_MSG_TIMEOUT, REG_REQ_TIMEOUT, REG_RETRY_DELAY,
                      REG_CHAN_INDEX, REG_CHAN_BASE, REG_CHAN_SIZE, REG_CHAN_WP})) continue;
      ring_write(3, a, 32'hffffffff);
      expect_register(3, a, masks[a], "read-write field width");
      ring_write(3, a, 32'h5a5a5a5a);
      expect_register(3, a, 32'h5a5a5a5a & masks[a], "read-write pattern");
      ring_write(3, a, resets[a]);
    end
    ring_write(TOP_TARGET, REG_NODE_ID, 32'hffffffff);
    expect_register(TOP_TARGET, REG_NODE_ID, 32'h3f, "NODE_ID width");
    set_node(OWN_NODE);

    // read-only, clear on write and write-one-to-clear
    ring_write(2, REG_PKT_COUNT, 32'h12345678);
    expect_register(2, REG_PKT_COUNT, 0, "PKT_COUNT ignores writes");
    ring_write(2, REG_ERR_COUNT, 32'h1234);
    expect_register(2, REG_ERR_COUNT, 0, "ERR_COUNT after a write");
    ring_write(2, REG_EAGER_COUNT, 32'hffffffff);
    expect_register(2, REG_EAGER_COUNT, 0, "EAGER_COUNT after a write");
    ring_write(2, REG_STATUS, 32'hffffffff);
    expect_register(2, REG_STATUS, 0, "STATUS after writing ones");
    ring_write(TOP_TARGET, REG_INJ_FLIT_COUNT, 32'h55);
    expect_register(TOP_TARGET, REG_INJ_FLIT_COUNT, 0, "INJ_FLIT_COUNT ignores writes");

    // addresses with no register
    for (int k = 0; k < 4; k++) begin
      int a;
      a = k == 0 ? 'h0e : k == 1 ? 'h0f : k == 2 ? 'h40 : 'hff;
      ring_write(2, a, 32'hffffffff);
      expect_register(2, a, 0, "unused slice address");
    end
    ring_write(TOP_TARGET, 'h03, 32'hffffffff);
    expect_register(TOP_TARGET, 'h03, 0, "unused top address");
    expect_register(TOP_TARGET, 'h7f, 0, "unused top address");

    // decode errors
    for (int t = 9; t < 16; t++) begin
      ring_access(t % 2, t, 0, 32'h77, status, value);
      if (status != RING_DECODE) tb_error($sformatf("target %0d answered with status %0d, not a decode error", t, status));
    end

    // busy: a request reaching the node with a transfer open
    first  = ring.issue(0, 4, REG_RETRY_DELAY, 0, 0);
    second = ring.issue(0, 5, REG_IRQ_COUNT, 0, 0);
    ring_wait(first, 400, got);
    ring_wait(second, 400, got);
    if (!ring.done[first] || ring.status[first] != RING_OK || ring.rdata[first] != 16)
      tb_error("ring access with a second one behind it did not complete");
    if (!ring.done[second] || ring.status[second] != RING_BUSY)
      tb_error("a request behind an open transfer was not answered busy");
    else if (ring.done_cycle[second] > ring.sent_cycle[second] + 4)
      tb_error($sformatf("busy answer %0d ring cycles after the request", ring.done_cycle[second] - ring.sent_cycle[second]));

    // forwarding, with an access answered in a gap of the stream
    first = ring.issue(0, 6, REG_MSG_TIMEOUT, 0, 0);
    for (int k = 0; k < 30; k++) begin
      if (k % 3 == 2) ring.pass_through(make_ring_word(0, 1, k % 2, k % 4, k % 9, k, 32'hc0de0000 + k));
      else ring.pass_through(make_ring_word(1 + k, 0, k % 2, 0, k % 9, 2 * k, 32'hf00d0000 + k));
    end
    ring_wait(first, 400, got);
    if (!got || ring.status[first] != RING_OK || ring.rdata[first] != 1024)
      tb_error("ring access among forwarded words failed");
    for (int k = 0; k < 10; k++) ring.pass_through(make_ring_word(63 - k, 0, 1, 0, 2, k, k));
    wait_ring_cycles(20);
    if (ring.forwarded < 40) tb_error($sformatf("only %0d of 40 words forwarded", ring.forwarded));

    // channel read command copies the entry into the registers
    open_channel(5, 77, 3000, 21);
    set_chan_register(5, REG_CHAN_BASE, 0);
    set_chan_register(5, REG_CHAN_SIZE, 0);
    ring_write(5, REG_CHAN_CMD, CMD_READ);
    chan_cache[5][1] = 32'hffffffff;
    chan_cache[5][2] = 32'hffffffff;
    expect_register(5, REG_CHAN_BASE, 32'(reference.channel[5][77].base), "CHAN_BASE after a read command");
    expect_register(5, REG_CHAN_SIZE, 3000, "CHAN_SIZE after a read command");
    expect_register(5, REG_CHAN_CMD, 1, "enable bit of an enabled channel");
    set_chan_register(5, REG_CHAN_INDEX, 200);
    ring_write(5, REG_CHAN_CMD, CMD_READ);
    expect_register(5, REG_CHAN_CMD, 0, "enable bit of a channel never enabled");

    // a little traffic, then the counters
    open_channel(2, 1, 20000, 0);
    for (int k = 0; k < 3; k++) begin
      ni_message m;
      post_send(k, OWN_NODE, 2, 1, k % 2, k == 0 ? 48 : 100 + 50 * k, m);
      void'(remote_send(remote_node(), k, 2, 1, k % 2, 40 + 25 * k));
    end
    drain(8000);
    check_flit_counter();
    expect_register(TOP_TARGET, REG_EJ_DROP_COUNT, 0, "EJ_DROP_COUNT with no stray flits");
    ring_read(2, REG_PKT_COUNT, value);
    if (value[31:16] == 0) tb_error("PKT_COUNT of slice 2 counts no received packet");
    ring_read(1, REG_PKT_COUNT, value);
    if (value[15:0] == 0) tb_error("PKT_COUNT of slice 1 counts no sent packet");

    // every slice: no discard in good traffic, and a channel entry with every field bit used
    for (int c = 0; c < 8; c++) begin
      int unsigned base, size, wp;
      base = 32'h0a5c3e1 ^ (c << 20);
      size = 32'h3ffff ^ (c << 4);
      wp   = 32'h15555 ^ c;
      expect_register(c, REG_ERR_COUNT, 0, "ERR_COUNT after traffic with nothing discarded");
      expect_register(c, REG_EAGER_COUNT, 0, "EAGER_COUNT after traffic with nothing dropped or refused");
      set_chan_register(c, REG_CHAN_INDEX, 250);
      set_chan_register(c, REG_CHAN_BASE, base);
      set_chan_register(c, REG_CHAN_SIZE, size);
      set_chan_register(c, REG_CHAN_WP, wp);
      ring_write(c, REG_CHAN_CMD, CMD_WRITE);
      set_chan_register(c, REG_CHAN_BASE, 0);
      set_chan_register(c, REG_CHAN_SIZE, 0);
      set_chan_register(c, REG_CHAN_WP, 0);
      ring_write(c, REG_CHAN_CMD, CMD_READ);
      chan_cache[c][1] = base;
      chan_cache[c][2] = size;
      chan_cache[c][3] = wp;
      expect_register(c, REG_CHAN_BASE, base, "CHAN_BASE read back from the table");
      expect_register(c, REG_CHAN_SIZE, size, "CHAN_SIZE read back from the table");
      expect_register(c, REG_CHAN_WP, wp, "CHAN_WP read back from the table");
      expect_register(c, REG_CHAN_CMD, 1, "enable bit after a write command");
      ring_write(c, REG_CHAN_CMD, CMD_DISABLE);
    end
    reference.final_check();
  endtask

  // TEST: INTERRUPTS
  int irq_count_setting = 1;
  int irq_timer_setting = 0;
  int irq_remote_seen   = 0;

  // Completions that can be in core 0's queue: every post and received message gives at most one.
  function automatic int irq_possible();
    return core[0].posts + irq_remote_seen - core[0].pops;
  endfunction

  // The block's count takes a pop one cycle late, so irq may fall up to two cycles after the
  // pop that ends its condition; the check counts pops as of two cycles before.
  task automatic irq_monitor();
    int pops_delayed[2] = '{0, 0};
    int possible;
    forever begin
      @(negedge clk);
      possible = core[0].posts + irq_remote_seen - pops_delayed[1];
      if (irq_timer_setting == 0 && irq_count_setting != 0 && core_irq[0] && possible < irq_count_setting)
        tb_error($sformatf("irq high with at most %0d completions queued, IRQ_COUNT %0d", possible,
                           irq_count_setting));
      pops_delayed[1] = pops_delayed[0];
      pops_delayed[0] = core[0].pops;
    end
  endtask

  task automatic irq_post(output ni_message m);
    post_send(0, remote_node(), 1, 4, 0, 64, m);
    for (int w = 0; w < 2000 && !m.all_sent; w++) @(posedge clk);
    if (!m.all_sent) tb_error("irq: a message was not sent");
    wait_cycles(40);
  endtask

  task automatic irq_pop(int n);
    core[0].pop_budget = n;
    core[0].cpl_hold   = 0;
    for (int w = 0; w < 500 && core[0].pop_budget != 0; w++) @(posedge clk);
    core[0].cpl_hold = 1;
    if (core[0].pop_budget != 0) tb_error("irq: completions to pop were missing");
  endtask

  task automatic irq_expect(bit level, string what);
    if (core_irq[0] !== level) tb_error($sformatf("irq is %0d %s", core_irq[0], what));
  endtask

  // irq stays low until four cycles before IRQ_TIMER has run out and is high by six cycles after.
  task automatic irq_timer_window(longint start, int timer);
    while (cycle < start + timer - 4) begin
      if (core_irq[0]) begin
        tb_error($sformatf("irq high %0d cycles after the timer started, IRQ_TIMER %0d", cycle - start, timer));
        break;
      end
      @(posedge clk);
    end
    while (cycle < start + timer + 6 && !core_irq[0]) @(posedge clk);
    if (!core_irq[0]) tb_error($sformatf("irq still low %0d cycles after the timer started, IRQ_TIMER %0d", cycle - start, timer));
  endtask

  task automatic irq_falls(string what);
    for (int w = 0; w < 8 && core_irq[0]; w++) @(posedge clk);
    if (core_irq[0]) tb_error($sformatf("irq did not fall %s", what));
  endtask

  // Every slice at the reset values of IRQ_COUNT and IRQ_TIMER, 1 and 0: one send completion into the
  // empty queue raises irq two cycles before dsc_cpl_valid, and the pop that empties the queue takes it
  // down in the second cycle after that pop.
  task automatic irq_every_slice();
    ni_message sent [NUM_CORES];
    bit queued;
    for (int c = 0; c < NUM_CORES; c++) begin
      if (core_irq[c] || core_dsc_cpl_valid[c])
        tb_error($sformatf("irq in every slice: core %0d starts with irq %0d and dsc_cpl_valid %0d", c, core_irq[c],
                           core_dsc_cpl_valid[c]));
      core[c].cpl_hold = 1;
      post_send(c, remote_node(), 1, 4, c % 2, 64, sent[c]);
    end
    for (int w = 0; w < 2000 && !queued; w++) begin
      @(posedge clk);
      queued = 1;
      for (int c = 0; c < NUM_CORES; c++) if (!core_dsc_cpl_valid[c]) queued = 0;
    end
    if (!queued) tb_error("irq in every slice: a send completion never reached its core");
    wait_cycles(20);

    for (int c = 0; c < NUM_CORES; c++) begin
      if (!core_irq[c]) tb_error($sformatf("irq of core %0d low with one completion queued and IRQ_COUNT 1", c));
      else if (core[c].cpl_valid_rise_cycle - core[c].irq_rise_cycle != 2)
        tb_error($sformatf("irq of core %0d rose %0d cycles before dsc_cpl_valid on an empty queue, not 2", c,
                           core[c].cpl_valid_rise_cycle - core[c].irq_rise_cycle));
      core[c].pop_budget = 1;
      core[c].cpl_hold   = 0;
    end
    wait_cycles(20);

    for (int c = 0; c < NUM_CORES; c++) begin
      if (core[c].pop_budget != 0)
        tb_error($sformatf("irq in every slice: core %0d popped no completion", c));
      else if (core_irq[c] || core[c].irq_fall_cycle - core[c].pop_cycle != 2)
        tb_error($sformatf("irq of core %0d fell %0d cycles after the pop that emptied its queue, not 2", c,
                           core[c].irq_fall_cycle - core[c].pop_cycle));
      core[c].pop_budget = -1;
    end
  endtask

  task automatic test_irq();
    ni_message m;
    longint start;
    watchdog_cycles = 30000;
    power_up(OWN_NODE);
    open_channel(0, 1, 20000, 0);
    irq_every_slice();
    core[0].cpl_hold = 1;
    router.reply_delay_max = 4;
    fork
      irq_monitor();
    join_none

    // count trigger at its reset value of one
    irq_expect(0, "with an empty queue");
    irq_post(m);
    irq_expect(1, "with one completion queued and IRQ_COUNT 1");
    irq_pop(1);
    irq_falls("after the only completion was popped");

    // count trigger of three, the third a receive notification
    set_register(0, REG_IRQ_COUNT, 3);
    irq_count_setting = 3;
    irq_post(m);
    irq_post(m);
    irq_expect(0, "with two completions queued and IRQ_COUNT 3");
    m = remote_send(remote_node(), 2, 0, 1, 1, 40);
    for (int w = 0; w < 2000 && !(m.packet_arrived.size() != 0); w++) @(posedge clk);
    irq_remote_seen = 1;
    wait_cycles(40);
    irq_expect(1, "with three completions queued and IRQ_COUNT 3");
    irq_pop(1);
    irq_falls("when the queue fell below IRQ_COUNT");
    wait_cycles(50);
    irq_expect(0, "with two completions queued and IRQ_COUNT 3");
    irq_pop(2);

    // timer trigger alone
    irq_count_setting = 0;
    irq_timer_setting = 150;
    set_register(0, REG_IRQ_COUNT, 0);
    set_register(0, REG_IRQ_TIMER, 150);
    post_send(0, remote_node(), 1, 4, 0, 64, m);
    while (!core_dsc_cpl_valid[0]) @(posedge clk);
    irq_timer_window(cycle, 150);
    irq_post(m);
    start = cycle;
    irq_pop(1);
    irq_falls("after a pop restarted the timer");
    irq_timer_window(start, 150);
    irq_pop(1);
    irq_falls("after the queue became empty");
    wait_cycles(300);
    irq_expect(0, "with an empty queue and the timer stopped");

    // both triggers
    irq_count_setting = 2;
    irq_timer_setting = 300;
    set_register(0, REG_IRQ_COUNT, 2);
    set_register(0, REG_IRQ_TIMER, 300);
    post_send(0, remote_node(), 1, 4, 1, 64, m);
    while (!core_dsc_cpl_valid[0]) @(posedge clk);
    start = cycle;
    wait_cycles(100);
    irq_expect(0, "with one completion, IRQ_COUNT 2 and the timer running");
    irq_post(m);
    irq_expect(1, "with two completions and IRQ_COUNT 2");
    irq_pop(2);
    irq_falls("after both completions were popped");
    core[0].cpl_hold = 0;
    drain(5000);
    reference.final_check();
  endtask

  // TEST: MESH RESET
  task automatic ring_transfer_length(output int length);
    int id;
    bit got;
    id = ring.issue(0, TOP_TARGET, REG_NODE_ID, 0, 0);
    ring_wait(id, 400, got);
    length = got ? int'(ring.done_cycle[id] - ring.sent_cycle[id]) : 20;
  endtask

  task automatic test_reset_mesh();
    ni_message m;
    longint post_seen;
    int length, id, reads;
    bit got;
    watchdog_cycles = 60000;
    power_up(OWN_NODE);
    open_all_channels(200000);
    for (int c = 0; c < 8; c++) begin
      core[c].read_latency_min = 30;
      core[c].read_latency_max = 40;
    end
    fork
      run_traffic(20000);
    join_none
    wait_cycles(800);

    // full FIFOs and reads outstanding, then rst_n alone at its minimum length
    router.drain_stop[1] = 1;
    core[2].stall_writes(60);
    // VC 1 is held by the router for 300 of every 600 cycles, since a longer hold also stops admissions
    // on VC 0.
    for (int w = 0; w < 3000; w++) begin
      @(negedge clk);
      router.drain_stop[1] = (w % 600) < 300;
      #(period_ns * 0.05);
      reads = 0;
      for (int c = 0; c < 8; c++) reads += core[c].outstanding;
      if (router.eject_mid_packet() && router.inject_mid_packet() && reads > 0 && w > 40) break;
    end
    gen_stop = 1;
    if (!router.eject_mid_packet() || !router.inject_mid_packet() || reads == 0)
      tb_error("reset_mesh: no cut packet or no read outstanding at the reset");

    // asserted within this half cycle, so the packets seen open are the ones cut
    #(period_ns * real'(rng.range(1, 40)) / 100.0);
    router_offset = rng.range(-16, 16);
    mesh_reset_assert(0);
    #(mesh_reset_ns());
    mesh_reset_release();
    router.drain_stop[1] = 0;

    // a descriptor waiting from the first cycle after the reset
    m = try_post(1, remote_node(), 2, 5, 0, 100, 0);
    while (core[1].posts == 0 && cycle < rst_rise_cycle + 40) @(posedge clk);
    post_seen = cycle;
    if (core[1].posts == 0) tb_error("descriptor not taken after the reset");
    for (int w = 0; w < 3000 && !m.send_completed; w++) @(posedge clk);
    if (!m.send_completed) tb_error("first message after the reset did not complete");
    wait_ring_cycles(2);
    expect_register(TOP_TARGET, REG_EJ_DROP_COUNT, router.stale_sent, "flits discarded before a head after the reset");
    if (router.stale_sent == 0) tb_error("reset_mesh: no eject flit followed the reset without a head");
    if (router.cut_packets == 0) tb_error("reset_mesh: no injected packet was cut by the reset");
    set_node(OWN_NODE);
    open_all_channels(200000);
    for (int c = 0; c < 8; c++) begin
      core[c].read_latency_min = 2;
      core[c].read_latency_max = 14;
    end
    run_traffic(1500);
    drain(20000);
    check_flit_counter();

    // router credit start-up offsets
    for (int k = 0; k < 3; k++) begin
      pulse_mesh_reset(k == 0 ? -16 : k == 1 ? 0 : 16);
      wait_cycles(50);
      set_node(OWN_NODE);
      open_channel(3, 1, 20000, 5);
      post_send(0, OWN_NODE, 3, 1, k % 2, 300, m);
      post_send(5, remote_node(), 1, 1, 1 - k % 2, 200, m);
      void'(remote_send(remote_node(), 1, 3, 1, k % 2, 200));
      drain(4000);
    end

    // rst_n asserted in each cycle of a ring transfer
    ring_transfer_length(length);
    for (int k = 0; k <= length + 1; k++) begin
      set_node(OWN_NODE);
      id = ring.issue(0, TOP_TARGET, REG_NODE_ID, 0, 0);
      while (ring.sent_cycle[id] < 0) @(negedge ring_clk);
      wait_ring_cycles(k);
      #(RING_PERIOD_NS * real'(rng.range(5, 95)) / 100.0);
      pulse_mesh_reset(rng.range(-16, 16));
      ring_wait(id, 400, got);
      if (!got) tb_error($sformatf("ring read open at a mesh reset %0d cycles in got no response", k));
      else if (!(ring.status[id] == RING_ABORT || (ring.status[id] == RING_OK && ring.rdata[id] == OWN_NODE)))
        tb_error($sformatf("ring read open at a mesh reset %0d cycles in: status %0d data %0d", k, ring.status[id],
                           ring.rdata[id]));
      wait_cycles(40);
    end

    // ring accesses issued as rst_n rises
    router_offset = 0;
    #(period_ns * 0.37);
    mesh_reset_assert(0);
    #(mesh_reset_ns());
    mesh_reset_release();
    id = ring.issue(0, 0, REG_IRQ_COUNT, 0, 0);
    ring_wait(id, 400, got);
    if (!got || !(ring.status[id] == RING_ABORT || (ring.status[id] == RING_OK && ring.rdata[id] == 1)))
      tb_error("ring read issued as rst_n rose did not end with status 2 or the reset value");
    expect_register(0, REG_IRQ_COUNT, 1, "IRQ_COUNT after the mesh reset");
    set_node(OWN_NODE);
    open_channel(4, 1, 20000, 0);
    post_send(7, OWN_NODE, 4, 1, 0, 150, m);
    drain(4000);

    // rst_n alone with core 6's request answered in the mesh, and the next post from the first cycles after it
    begin
      ni_message stale, fresh;
      int dst_node;
      router.reply_delay_min = 40;
      router.reply_delay_max = 40;
      dst_node = remote_node();
      post_send(6, dst_node, 2, 9, 0, 100, stale);
      for (int w = 0; w < 2000 && stale.request_cycles.size() == 0; w++) @(posedge clk);
      if (stale.request_cycles.size() == 0) tb_error("stale grant: core 6 sent no request");
      router_offset = 0;
      #(period_ns * 0.3);
      mesh_reset_assert(0);
      #(mesh_reset_ns());
      mesh_reset_release();
      fresh = try_post(6, dst_node, 2, 9, 0, 100, 0);
      for (int w = 0; w < 3000 && !fresh.send_completed; w++) @(posedge clk);
      router.reply_delay_min = 2;
      router.reply_delay_max = 12;
      if (!fresh.send_completed) tb_error("stale grant: the message posted after the reset did not complete");
      if (!stale.grant_delivered || stale.answer_cycle <= rst_rise_cycle + 3)
        tb_error("stale grant: the grant of the dropped request did not reach the block after its reset");
      else if (fresh.grant_delivered && fresh.answer_cycle <= stale.answer_cycle)
        tb_error("stale grant: the new message's own grant arrived first");
      if (fresh.request_cycles.size() != 0 && fresh.seq == stale.seq)
        tb_error($sformatf("stale grant: core 6 reused seq %0d after rst_n alone", fresh.seq));
      if (stale.packets_seen != 0)
        tb_error($sformatf("stale grant: %0d data packets sent for the dropped seq %0d", stale.packets_seen, stale.seq));
      set_node(OWN_NODE);
      drain(3000);
    end
    reference.final_check();
  endtask

  // TEST: RING RESET
  task automatic test_reset_ring();
    int length, id;
    int unsigned value, old_value;
    bit got;
    watchdog_cycles = 60000;
    power_up(OWN_NODE);
    open_all_channels(200000);
    set_register(4, REG_IRQ_TIMER, 77);
    fork
      run_traffic(3000);
    join_none
    wait_cycles(500);

    // ring reset alone in mid-traffic, with an access open
    id = ring.issue(0, 6, REG_RETRY_DELAY, 0, 0);
    wait_ring_cycles(2);
    pulse_ring_reset();
    wait_ring_ready();
    expect_register(TOP_TARGET, REG_NODE_ID, OWN_NODE, "NODE_ID through a ring reset");
    expect_register(4, REG_IRQ_TIMER, 77, "IRQ_TIMER through a ring reset");

    // ring reset in each cycle of a ring transfer
    ring_transfer_length(length);
    old_value = 77;
    for (int k = 0; k <= length + 1; k++) begin
      id = ring.issue(1, 4, REG_IRQ_TIMER, 200 + k, 0);
      while (ring.sent_cycle[id] < 0) @(negedge ring_clk);
      wait_ring_cycles(k);
      #(RING_PERIOD_NS * real'(rng.range(5, 95)) / 100.0);
      pulse_ring_reset();
      wait_ring_ready();
      ring_read(4, REG_IRQ_TIMER, value);
      if (value != old_value && value != 200 + k)
        tb_error($sformatf("IRQ_TIMER %0d after a ring reset %0d cycles into its write, expected %0d or %0d", value, k,
                           old_value, 200 + k));
      wait_cycles(60);
      ring_read(4, REG_IRQ_TIMER, value);
      if (value != old_value && value != 200 + k)
        tb_error($sformatf("IRQ_TIMER %0d later, expected %0d or %0d", value, old_value, 200 + k));
      old_value = value;
    end
    stop_traffic();
    drain(20000);
    check_flit_counter();

    // both resets together from a running state
    fork
      run_traffic(2000);
    join_none
    wait_cycles(rng.range(300, 700));
    stop_traffic();
    pulse_both_resets(rng.range(-16, 16));
    wait_ring_ready();
    expect_register(2, REG_IRQ_COUNT, 1, "IRQ_COUNT after both resets");
    expect_register(TOP_TARGET, REG_NODE_ID, 0, "NODE_ID after both resets");
    set_node(OWN_NODE);
    open_all_channels(200000);
    run_traffic(1500);
    drain(20000);
    check_flit_counter();
    reference.final_check();
  endtask

  // ADMISSION CASES
  // Two requests for a channel with room for one message reach the pins in consecutive cycles.
  task automatic admission_pair(int index, int second_vc);
    ni_message first, second, early, late;
    int unsigned base, size, wp, enable;
    open_channel(6, index, 100, 5);
    first  = remote_send(remote_node(), 1, 6, index, 0, 64, 5, 1);
    second = remote_send(remote_node(), 2, 6, index, second_vc, 64, 5, 1);
    for (int w = 0; w < 3000 && !(first.notified && second.notified); w++) @(posedge clk);
    early = first.request_delivered_cycle <= second.request_delivered_cycle ? first : second;
    late  = early == first ? second : first;
    if (late.request_delivered_cycle - early.request_delivered_cycle != 1)
      tb_error($sformatf("request pair: requests reached the pins %0d cycles apart, not 1",
                         late.request_delivered_cycle - early.request_delivered_cycle));
    if (!early.granted || early.notify_offset != 0)
      tb_error($sformatf("request pair on vc 0 and %0d: the first was granted %0d at offset %0d", second_vc,
                         early.granted, early.notify_offset));
    if (!late.rejected || late.reject_status != STATUS_OVER_LIMIT)
      tb_error($sformatf("request pair on vc 0 and %0d: the second, one cycle behind, was granted %0d, rejected %0d with status %0d, not rejected with status 2",
                         second_vc, late.granted, late.rejected, late.reject_status));
    read_channel(6, index, base, size, wp, enable);
    if (wp != 64) tb_error($sformatf("request pair: wp %0d after one 64-byte grant", wp));
  endtask

  // Entry timeouts are checked at core 0.
  localparam int TIMEOUT_CORE = 0;

  // A granted message whose sender sends no data.
  function automatic ni_message silent_message(int src_core, int dst_core = TIMEOUT_CORE, int index = 10);
    ni_message m;
    m = reference.new_message();
    m.src_node        = remote_node();
    m.src_core        = src_core;
    m.dst_node        = OWN_NODE;
    m.dst_core        = dst_core;
    m.channel         = index;
    m.vc              = 1;
    m.len             = 64;
    m.withheld_packet = 0;
    m.force_request   = 1;
    router.send_remote(m);
    return m;
  endfunction

  // The entry closes between 65 and 132 cycles after it opened. It opens after its request reaches the pins
  // and before the grant leaves them, and the notification is popped at most 8 cycles after the close.
  task automatic admission_msg_timeout();
    ni_message m;
    longint written;
    set_register(TIMEOUT_CORE, REG_MSG_TIMEOUT, 1);
    m = silent_message(0);
    for (int w = 0; w < 2000 && !m.notified; w++) @(posedge clk);
    if (!m.notified) tb_error("MSG_TIMEOUT 1: an entry with no data was never closed");
    else if (m.notify_cycle - m.request_delivered_cycle < 65 || m.notify_cycle - m.grant_cycle > 140)
      tb_error($sformatf("MSG_TIMEOUT 1: entry closed %0d cycles after its request and %0d after its grant, expected at least 65 and at most 140",
                         m.notify_cycle - m.request_delivered_cycle, m.notify_cycle - m.grant_cycle));

    set_register(TIMEOUT_CORE, REG_MSG_TIMEOUT, 0);
    m = silent_message(1);
    for (int w = 0; w < 2000 && !m.granted; w++) @(posedge clk);
    wait_cycles(400);
    if (m.notified) tb_error($sformatf("MSG_TIMEOUT 0: entry closed %0d cycles after its grant", m.notify_cycle - m.grant_cycle));
    set_register(TIMEOUT_CORE, REG_MSG_TIMEOUT, 1);
    written = cycle;
    for (int w = 0; w < 2000 && !m.notified; w++) @(posedge clk);
    if (!m.notified || m.notify_cycle - written > 64 + 140)
      tb_error($sformatf("MSG_TIMEOUT set from 0 to 1: open entry closed %0d, %0d cycles after the write", m.notified,
                         m.notify_cycle - written));
    set_register(TIMEOUT_CORE, REG_MSG_TIMEOUT, 1024);
  endtask

  int race_trials;
  int race_discards;

  // A one-packet message whose packet is let into the mesh a chosen number of cycles after its grant, with
  // MSG_TIMEOUT 1. Each request starts on a multiple of 64 cycles with the table empty, so the entry
  // closes at the same point in every trial.
  task automatic race_trial(int delay, output int status);
    ni_message m;
    longint release_at;
    while (cycle % 64 != 0) @(posedge clk);
    m = reference.new_message();
    m.src_node        = remote_node();
    m.src_core        = race_trials % 8;
    m.dst_node        = OWN_NODE;
    m.dst_core        = TIMEOUT_CORE;
    m.channel         = 10;
    m.vc              = 0;
    m.len             = 64;
    m.withheld_packet = 0;
    m.timeout_race    = 1;
    m.force_request   = 1;
    race_trials++;
    router.send_remote(m);
    for (int w = 0; w < 1000 && !m.granted; w++) @(posedge clk);
    if (!m.granted) tb_error($sformatf("timeout race: %s was not granted", m.name()));
    release_at = m.grant_cycle + delay;
    while (cycle < release_at) @(posedge clk);
    router.release_withheld(m);
    for (int w = 0; w < 1000 && !m.notified; w++) @(posedge clk);
    wait_cycles(40);
    status = m.notified ? m.expect_status : -1;
    if (!m.notified) tb_error($sformatf("timeout race, packet %0d cycles after the grant: never notified", delay));
    if (status == STATUS_TIMEOUT) race_discards++;
  endtask

  // A packet looked up before its entry times out is written and completes the message (status 0). One
  // that comes later is discarded and counted, and the entry closes with status 3. The search finds the
  // first delay that comes too late, and the delays just before it are tried one by one, since a close
  // that misses a packet in the pipeline shows at one delay only.
  task automatic admission_timeout_race();
    int status, low, high, mid;
    set_register(TIMEOUT_CORE, REG_MSG_TIMEOUT, 1);
    ring_write(TIMEOUT_CORE, REG_ERR_COUNT, 0);
    race_discards = 0;
    low  = 0;
    high = 3 * 64;
    race_trial(low, status);
    if (status != STATUS_OK) tb_error($sformatf("timeout race: packet sent with the grant ended with status %0d", status));
    race_trial(high, status);
    if (status != STATUS_TIMEOUT) tb_error($sformatf("timeout race: packet sent %0d cycles after the grant ended with status %0d", high, status));
    while (high - low > 1) begin
      mid = (low + high) / 2;
      race_trial(mid, status);
      if (status == STATUS_TIMEOUT) high = mid;
      else low = mid;
    end
    for (int d = high - 4; d <= high + 1; d++) begin
      race_trial(d, status);
      if (status != (d < high ? STATUS_OK : STATUS_TIMEOUT))
        tb_error($sformatf("timeout race: packet sent %0d cycles after the grant ended with status %0d, first late delay %0d",
                           d, status, high));
    end
    $display("note: with MSG_TIMEOUT 1 the packet of a one-packet message is discarded when sent %0d or more cycles after its grant", high);
    expect_register(TIMEOUT_CORE, REG_ERR_COUNT, race_discards, "ERR_COUNT after the timeout race, one per entry closed with status 3");
    set_register(TIMEOUT_CORE, REG_MSG_TIMEOUT, 1024);
  endtask

  // First attempts of a message at the pins: its eager head, if any, then its requests.
  function automatic void attempt_cycles(ni_message m, ref longint attempts[$]);
    attempts.delete();
    if (m.eager_packets > 0) attempts.push_back(m.eager_cycle);
    foreach (m.request_cycles[k]) attempts.push_back(m.request_cycles[k]);
  endfunction

  // Descriptors posted back to back by core 4, three of them with reserved bits set. Numbers are taken at
  // least 5 cycles apart, which the requests of long messages show at the pins. Eager packets leave once
  // their data is read, so only their numbering is checked.
  task automatic admission_seq_spacing(int len);
    ni_message burst[$];
    ni_message previous;
    int node;
    bit done;
    router.reject_percent = 100;
    node = remote_node();
    for (int k = 0; k < 10; k++) begin
      ni_message m;
      m = try_post(4, node, 3, 7, 0, len, (k == 2 || k == 4 || k == 5) ? 1 : 0);
      if (m == null) tb_error("sequence spacing: no free tag");
      else burst.push_back(m);
    end
    for (int w = 0; w < 4000 && !done; w++) begin
      @(posedge clk);
      done = 1;
      foreach (burst[k]) if (!burst[k].send_completed) done = 0;
    end
    router.reject_percent = 0;
    if (!done) tb_error("sequence spacing: not every descriptor completed");
    previous = null;
    foreach (burst[k]) begin
      ni_message m;
      longint attempts[$];
      m = burst[k];
      attempt_cycles(m, attempts);
      if (m.reserved_bits != 0) begin
        if (attempts.size() != 0) tb_error($sformatf("sequence spacing: a bad descriptor was sent, %s", m.name()));
        continue;
      end
      if (attempts.size() == 0) begin
        tb_error($sformatf("sequence spacing: nothing sent for %s", m.name()));
        continue;
      end
      if (previous != null) begin
        longint previous_attempts[$];
        attempt_cycles(previous, previous_attempts);
        if (m.seq != ((previous.seq + 1) & 16'hffff))
          tb_error($sformatf("sequence spacing: seq %0d follows seq %0d in posting order", m.seq, previous.seq));
        if (!m.eager() && attempts[0] - previous_attempts[0] < 5)
          tb_error($sformatf("sequence spacing: core 4 requests of seq %0d and %0d left %0d cycles apart, under 5",
                             previous.seq, m.seq, attempts[0] - previous_attempts[0]));
      end
      previous = m;
    end
  endtask

  // A remote receiver answers core 3's request or eager packet a chosen number of cycles after the packet's
  // tail left the pins.
  localparam int TIMEOUT_TEST = 96;

  task automatic timeout_trial(int len, int delay, output bit repeated);
    ni_message m;
    longint attempts[$];
    longint sent;
    router.reply_delay_min = delay;
    router.reply_delay_max = delay;
    post_send(3, remote_node(), 1, 9, 0, len, m);
    for (int w = 0; w < 3000 && m.eager_packets + m.request_cycles.size() == 0; w++) @(posedge clk);
    attempt_cycles(m, attempts);
    if (attempts.size() == 0) begin
      tb_error("request timeout: nothing sent");
      return;
    end
    while (cycle < attempts[0] + TIMEOUT_TEST + 60 || !m.send_completed) begin
      @(posedge clk);
      if (cycle > attempts[0] + 3000) break;
    end
    wait_cycles(40);
    attempt_cycles(m, attempts);
    sent     = m.eager_packets > 0 ? m.tail_cycle : attempts[0];
    repeated = attempts.size() > 1;
    if (!m.send_completed) tb_error($sformatf("request timeout, answer after %0d cycles: no send completion", delay));
    if (m.answer_cycle - sent != delay)
      tb_error($sformatf("request timeout: answer reached the pins %0d cycles after the first attempt's tail, not %0d",
                         m.answer_cycle - sent, delay));
    // An eager head reaches the pins about 4 cycles later after its FIFO entry than a request does, because
    // the top starts a packet only once its tail is in the FIFO.
    if (repeated && attempts[1] - attempts[0] < TIMEOUT_TEST - (m.eager_packets > 0 ? 5 : 0))
      tb_error($sformatf("request timeout, answer after %0d cycles: request %0d cycles after the first attempt's head, REQ_TIMEOUT %0d",
                         delay, attempts[1] - attempts[0], TIMEOUT_TEST));
    if (attempts.size() > 2)
      tb_error($sformatf("request timeout, answer after %0d cycles: %0d attempts", delay, attempts.size()));
  endtask

  task automatic admission_request_timeout(int len);
    bit repeated;
    int low, high, mid;
    string what;
    what = len <= EAGER_MAX_BYTES ? "eager packet" : "request";
    set_register(3, REG_REQ_TIMEOUT, TIMEOUT_TEST);
    router.reject_percent = 100;
    low  = 1;
    high = TIMEOUT_TEST + 30;
    timeout_trial(len, low, repeated);
    if (repeated) tb_error($sformatf("request timeout: %s followed by a request with its answer 1 cycle after it", what));
    timeout_trial(len, high, repeated);
    if (!repeated) tb_error($sformatf("request timeout: no request after an %s answered %0d cycles later", what, high));
    while (high - low > 1) begin
      mid = (low + high) / 2;
      timeout_trial(len, mid, repeated);
      if (repeated) high = mid;
      else low = mid;
    end
    $display("note: with REQ_TIMEOUT %0d a request follows a %0d-byte %s when its answer reaches the pins %0d or more cycles after its tail",
             TIMEOUT_TEST, len, what, high);
    // the last answer in time, again, and the next ones
    timeout_trial(len, high - 1, repeated);
    if (repeated) tb_error($sformatf("request timeout: repeated with the answer %0d cycles after it, one before the timeout", high - 1));
    for (int d = high; d < high + 3; d++) begin
      timeout_trial(len, d, repeated);
      if (!repeated) tb_error($sformatf("request timeout: not repeated with the answer %0d cycles after it", d));
    end
    router.reject_percent  = 0;
    router.reply_delay_min = 2;
    router.reply_delay_max = 12;
    set_register(3, REG_REQ_TIMEOUT, 512);
  endtask

  // EVERY SLICE
  // The cases above load a few slices each, so the tables, counters and send windows of every slice are
  // taken through these. Each slice's channel 14 receives them.
  localparam int EVERY_SLICE_CHANNEL = 14;

  // Every entry of each slice's table, opened one at a time 80 cycles apart, so that the ages of entries
  // next to each other differ by one or two timeout ticks. Each entry closes in its own window whatever
  // the ages of the others, no sooner than MSG_TIMEOUT x 64 + 1 cycles after its request reached the pins
  // and no later than (MSG_TIMEOUT + 1) x 64 + 4 cycles after its grant left them, with 8 for the pop.
  localparam int STAGGER_TIMEOUT = 22;
  localparam int STAGGER_SPACING = 80;

  task automatic admission_staggered_timeouts();
    ni_message opened[$];
    bit notified;
    for (int c = 0; c < NUM_CORES; c++) set_register(c, REG_MSG_TIMEOUT, STAGGER_TIMEOUT);
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      for (int c = 0; c < NUM_CORES; c++) opened.push_back(silent_message((c + k) % 8, c, EVERY_SLICE_CHANNEL));
      wait_cycles(STAGGER_SPACING);
    end
    for (int w = 0; w < (STAGGER_TIMEOUT + 2) * 64 + 500 && !notified; w++) begin
      @(posedge clk);
      notified = 1;
      foreach (opened[i]) if (!opened[i].notified) notified = 0;
    end

    foreach (opened[i]) begin
      ni_message m;
      m = opened[i];
      if (!m.granted || !m.notified)
        tb_error($sformatf("staggered timeouts: core %0d, message %0d in opening order, granted %0d, closed %0d, %s", m.dst_core,
                           i / NUM_CORES, m.granted, m.notified, m.name()));
      else if (m.notify_cycle - m.request_delivered_cycle < STAGGER_TIMEOUT * 64 + 1 ||
               m.notify_cycle - m.grant_cycle > (STAGGER_TIMEOUT + 1) * 64 + 4 + 8)
        tb_error($sformatf("staggered timeouts: core %0d, message %0d in opening order, closed %0d cycles after its request and %0d after its grant, expected at least %0d and at most %0d, %s",
                           m.dst_core, i / NUM_CORES, m.notify_cycle - m.request_delivered_cycle, m.notify_cycle - m.grant_cycle,
                           STAGGER_TIMEOUT * 64 + 1, (STAGGER_TIMEOUT + 1) * 64 + 4 + 8, m.name()));
    end
    for (int c = 0; c < NUM_CORES; c++) set_register(c, REG_MSG_TIMEOUT, 1024);
  endtask

  // A full message table in each slice refuses an eager packet, which that slice counts in EAGER_COUNT.
  task automatic admission_full_tables();
    ni_message holders[$];
    ni_message all_holders[$];
    ni_message probe [NUM_CORES];
    bit answered;
    for (int c = 0; c < NUM_CORES; c++) begin
      holders.delete();
      hold_table(c, EVERY_SLICE_CHANNEL, holders);
      foreach (holders[k]) all_holders.push_back(holders[k]);
      ring_write(c, REG_EAGER_COUNT, 0);
    end
    for (int c = 0; c < NUM_CORES; c++) probe[c] = remote_send(remote_node(), c, c, EVERY_SLICE_CHANNEL, c % 2, 40);
    for (int w = 0; w < 2000 && !answered; w++) begin
      @(posedge clk);
      answered = 1;
      for (int c = 0; c < NUM_CORES; c++) if (probe[c].eager_answer < 0) answered = 0;
    end
    wait_cycles(20);

    for (int c = 0; c < NUM_CORES; c++) begin
      if (probe[c].eager_answer != KIND_REFUSE)
        tb_error($sformatf("full tables: the eager packet to core %0d was answered with kind %0d, not a refuse", c,
                           probe[c].eager_answer));
      expect_register(c, REG_EAGER_COUNT, 32'h0001_0000, "full tables: EAGER_COUNT after one eager packet refused");
    end
    release_table(all_holders);
    foreach (all_holders[k]) wait_notified(all_holders[k], 2000, "full tables, table hold");
    for (int c = 0; c < NUM_CORES; c++) wait_notified(probe[c], 2000, "full tables, refused eager message");
  endtask

  // Every core sends four messages that remote receivers reject, request-first and eager in turn, so
  // that each of its four admission slots holds one. Each has its data read before the reject, and each
  // must still end in one send completion with the reject's status.
  task automatic admission_rejected_sends();
    ni_message sends[$];
    bit done;
    router.reject_percent = 100;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < NUM_CORES; c++) begin
        ni_message m;
        post_send(c, remote_node(), 2 + k, 9, (c + k) % 2, k % 2 == 0 ? 200 : 48, m);
        sends.push_back(m);
      end
    end
    for (int w = 0; w < 4000 && !done; w++) begin
      @(posedge clk);
      done = 1;
      foreach (sends[k]) if (!sends[k].send_completed) done = 0;
    end
    router.reject_percent = 0;
    foreach (sends[k])
      if (!sends[k].send_completed || !sends[k].rejected)
        tb_error($sformatf("rejected sends: rejected %0d, send completed %0d, %s", sends[k].rejected,
                           sends[k].send_completed, sends[k].name()));
  endtask

  task automatic admission_every_slice();
    for (int c = 0; c < NUM_CORES; c++) open_channel(c, EVERY_SLICE_CHANNEL, 200000, 3 * c);
    admission_staggered_timeouts();
    drain(3000);
    admission_full_tables();
    drain(5000);
    admission_rejected_sends();
  endtask

  // TEST: ADMISSION
  task automatic test_admission();
    ni_message m, cut, headcut, tail_message, fake;
    ni_message crowd[$];
    int pairs;
    longint opened;
    watchdog_cycles = 80000;
    power_up(OWN_NODE);
    open_channel(6, 10, 200000, 13);
    router.remote_timeout     = 800;
    router.retry_min          = 20;
    router.retry_max          = 80;
    router.later_packet_delay = 300;
    router.reorder_window     = 8;

    // 49 remote senders and three of the block's own cores ask at once
    pairs = 0;
    for (int node = 1; node < 63 && pairs < 49; node++) begin
      if (node == OWN_NODE) continue;
      for (int c = 0; c < 8 && pairs < 49; c++) begin
        crowd.push_back(remote_send(node, c, 6, 10, 0, rng.range(65, 128)));
        pairs++;
      end
    end
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 2; k++) void'(try_post(c, OWN_NODE, 6, 10, 0, 100, 0));
    drain(30000);
    if (reference.refusals == 0) tb_error("admission: no request was refused");
    router.later_packet_delay = 0;

    // entry timeout with a packet missing
    open_channel(TIMEOUT_CORE, 10, 200000, 13);
    set_register(TIMEOUT_CORE, REG_MSG_TIMEOUT, 3);
    ring_write(TIMEOUT_CORE, REG_ERR_COUNT, 0);
    m = reference.new_message();
    m.src_node        = remote_node();
    m.src_core        = 3;
    m.dst_node        = OWN_NODE;
    m.dst_core        = TIMEOUT_CORE;
    m.channel         = 10;
    m.vc              = 0;
    m.len             = 128;
    m.withheld_packet = 1;
    router.send_remote(m);
    for (int w = 0; w < 4000 && !m.notified; w++) @(posedge clk);
    if (!m.notified) tb_error("admission: the message missing a packet was never closed");
    else if (m.notify_cycle - m.request_delivered_cycle < 3 * 64 + 1 || m.notify_cycle - m.grant_cycle > 4 * 64 + 4 + 8)
      tb_error($sformatf("MSG_TIMEOUT 3: entry closed %0d cycles after its request and %0d after its grant, expected at least 193 and at most 268",
                         m.notify_cycle - m.request_delivered_cycle, m.notify_cycle - m.grant_cycle));
    router.release_withheld(m);
    wait_cycles(150);
    expect_register(TIMEOUT_CORE, REG_ERR_COUNT, 1, "ERR_COUNT after a packet of a closed entry");
    set_register(TIMEOUT_CORE, REG_MSG_TIMEOUT, 1024);

    // a packet ended by an err tail, and one cut short by the next head
    cut = reference.new_message();
    cut.src_node   = remote_node();
    cut.src_core   = 1;
    cut.dst_node   = OWN_NODE;
    cut.dst_core   = 6;
    cut.channel    = 10;
    cut.vc         = 1;
    cut.len        = 128;
    cut.cut_packet = 1;
    router.send_remote(cut);
    headcut = reference.new_message();
    headcut.src_node       = remote_node();
    headcut.src_core       = 2;
    headcut.dst_node       = OWN_NODE;
    headcut.dst_core       = 6;
    headcut.channel        = 10;
    headcut.vc             = 0;
    headcut.len            = 128;
    headcut.headcut_packet = 0;
    router.send_remote(headcut);
    for (int w = 0; w < 3000 && !(headcut.data_queued && router.queued_packets() == 0); w++) @(posedge clk);
    tail_message = remote_send(remote_node(), 4, 6, 10, 0, 30);
    drain(6000);

    // a message whose header names another node is taken by dst_core all the same
    m = reference.new_message();
    m.src_node  = remote_node();
    m.src_core  = 6;
    m.dst_node  = (OWN_NODE + 1) % 64;
    m.dst_core  = 6;
    m.channel   = 10;
    m.vc        = 1;
    m.len       = 150;
    m.misrouted = 1;
    router.send_remote(m);
    drain(3000);
    if (!m.notified) tb_error("admission: a message naming another node was not delivered");

    // packets and headers that are discarded and counted
    ring_write(6, REG_ERR_COUNT, 0);
    fake = reference.new_message();
    fake.src_node = remote_node();
    fake.src_core = 5;
    fake.dst_node = OWN_NODE;
    fake.dst_core = 6;
    fake.channel  = 10;
    fake.vc       = 1;
    fake.len      = 64;
    fake.seq      = 4321;
    begin
      ni_packet p;
      ni_header_t h;
      p     = router.data_packet(fake, 0);
      p.due = cycle + 1;
      router.in_flight.push_back(p);
      h      = fake.header(KIND_REQUEST, 0);
      h.kind = 7;
      void'(router.control_packet(h, null, 0, 1));
    end
    wait_cycles(200);
    expect_register(6, REG_ERR_COUNT, 2, "ERR_COUNT after a packet with no entry and a header of unknown kind");
    drain(3000);

    // consecutive requests, entry timeout, sequence numbers and request timeout
    router.reorder_window = 4;
    admission_pair(11, 0);
    admission_pair(12, 1);
    admission_msg_timeout();
    drain(3000);
    admission_timeout_race();
    drain(3000);
    admission_seq_spacing(100);
    admission_seq_spacing(64);
    admission_request_timeout(100);
    admission_request_timeout(48);
    drain(3000);
    admission_every_slice();
    drain(5000);
    reference.final_check();
  endtask

  // TEST: EAGER
  // The cases send from core 5 to other slices of the block through the router model's loopback, so both
  // ends are the design's.
  localparam int EAGER_SENDER   = 5;
  localparam int EAGER_RECEIVER = 2;
  localparam int EARLY_RECEIVER = 3;

  task automatic wait_notified(ni_message m, int limit, string what);
    for (int w = 0; w < limit && !m.notified; w++) @(posedge clk);
    if (!m.notified) tb_error($sformatf("%s: %s was never notified", what, m.name()));
  endtask

  // The receiver's answer to an eager packet may leave the block after the notification is popped.
  task automatic wait_answered(ni_message m, int limit);
    for (int w = 0; w < limit && m.eager_answer < 0; w++) @(posedge clk);
  endtask

  task automatic clear_counts(int c);
    ring_write(c, REG_ERR_COUNT, 0);
    ring_write(c, REG_EAGER_COUNT, 0);
  endtask

  task automatic expect_counts(int c, int unsigned errs, int unsigned eager_count, string what);
    expect_register(c, REG_ERR_COUNT, errs, {what, ": ERR_COUNT"});
    expect_register(c, REG_EAGER_COUNT, eager_count, {what, ": EAGER_COUNT"});
  endtask

  function automatic ni_message remote_message(int dst_core, int index, int vc, int len);
    ni_message m;
    m          = reference.new_message();
    m.src_node = remote_node();
    m.src_core = rng.range(0, 7);
    m.dst_node = OWN_NODE;
    m.dst_core = dst_core;
    m.channel  = index;
    m.vc       = vc;
    m.len      = len;
    return m;
  endfunction

  // Granted remote messages of two packets whose second packets are withheld keep every message table
  // entry of core c open.
  task automatic hold_table(int c, int index, ref ni_message holders[$]);
    int granted;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      ni_message m;
      m = remote_message(c, index, k % 2, 128);
      m.withheld_packet = 1;
      router.send_remote(m);
      holders.push_back(m);
    end
    for (int w = 0; w < 3000; w++) begin
      @(posedge clk);
      granted = 0;
      foreach (holders[k]) if (holders[k].granted) granted++;
      if (granted == holders.size()) break;
    end
    if (granted != holders.size()) tb_error($sformatf("table hold: only %0d of %0d messages granted", granted, holders.size()));
    wait_cycles(100);
  endtask

  function automatic void release_table(ni_message holders[$]);
    foreach (holders[k]) begin
      holders[k].expect_status = STATUS_OK;
      router.release_withheld(holders[k]);
    end
  endfunction

  // Model counterexample eager_answer_dropped. The slice's VC 0 answers are held in its inject FIFO and
  // reply queue by withheld router credits, and requests are added until one is dropped, so the queue is
  // surely full when the two eager packets reach the front of the request queue.
  task automatic eager_answer_dropped();
    ni_message probes[$];
    ni_message to_disabled, to_enabled, damaged;
    int unsigned errs, eager_count, base, size, wp_before, wp_after, enable;
    int unanswered;
    longint delivered;
    open_channel(EAGER_RECEIVER, 30, 100000, 5);
    read_channel(EAGER_RECEIVER, 30, base, size, wp_before, enable);
    clear_counts(EAGER_RECEIVER);
    set_register(EAGER_SENDER, REG_REQ_TIMEOUT, 1500);
    router.remote_timeout = 1500;
    router.credit_hold[0] = 1;
    for (int k = 0; k < 48; k++) begin
      unanswered = 0;
      foreach (probes[i]) if (probes[i].requests_delivered > 0 && probes[i].replies == 0) unanswered++;
      if (unanswered >= 16) break;
      probes.push_back(remote_send(remote_node(), k % 8, EAGER_RECEIVER, 33, 0, 200));
      wait_cycles(10);
    end
    wait_cycles(30);
    ring_read(EAGER_RECEIVER, REG_ERR_COUNT, errs);
    ring_read(EAGER_RECEIVER, REG_EAGER_COUNT, eager_count);
    if (errs == 0) tb_error("answer dropped: no request was dropped, so the reply queue never filled");
    if (eager_count != 0) tb_error($sformatf("answer dropped: EAGER_COUNT %h before any eager packet", eager_count));

    post_send(EAGER_SENDER, OWN_NODE, EAGER_RECEIVER, 32, 1, 40, to_disabled);
    post_send(EAGER_SENDER, OWN_NODE, EAGER_RECEIVER, 30, 1, 64, to_enabled);
    for (int w = 0; w < 2000 && !(to_disabled.eager_delivered > 0 && to_enabled.eager_delivered > 0); w++) @(posedge clk);
    if (to_disabled.eager_delivered == 0 || to_enabled.eager_delivered == 0)
      tb_error("answer dropped: the eager packets did not reach the receiving slice");
    delivered = cycle;
    wait_cycles(60);
    expect_counts(EAGER_RECEIVER, errs + 2, 2, "answer dropped, two eager packets on a full reply queue");
    if (to_disabled.eager_answer >= 0 || to_enabled.eager_answer >= 0 || to_disabled.notified || to_enabled.notified)
      tb_error($sformatf("answer dropped: answers %0d %0d, notified %0d %0d for eager packets that met a full reply queue",
                         to_disabled.eager_answer, to_enabled.eager_answer, to_disabled.notified, to_enabled.notified));

    // err tail on the same full queue
    ring_read(EAGER_RECEIVER, REG_ERR_COUNT, errs);
    damaged = remote_message(EAGER_RECEIVER, 30, 1, 40);
    damaged.eager_cut = 1;
    router.send_remote(damaged);
    for (int w = 0; w < 2000 && damaged.eager_delivered == 0; w++) @(posedge clk);
    if (damaged.eager_delivered == 0) tb_error("answer dropped: the eager packet with an err tail did not reach the slice");
    wait_cycles(60);
    expect_register(EAGER_RECEIVER, REG_ERR_COUNT, errs + 2, "answer dropped: ERR_COUNT after an err tail on a full reply queue");
    if (damaged.eager_answer >= 0 || damaged.notified)
      tb_error($sformatf("answer dropped: answer %0d, notified %0d for an eager packet with an err tail on a full reply queue",
                         damaged.eager_answer, damaged.notified));
    while (cycle < delivered + 200) @(posedge clk);
    router.credit_hold[0] = 0;

    for (int w = 0; w < 6000 && !(to_disabled.notified && to_enabled.notified && to_disabled.send_completed &&
                                  to_enabled.send_completed); w++) @(posedge clk);
    for (int k = 0; k < 2; k++) begin
      ni_message m;
      m = k == 0 ? to_disabled : to_enabled;
      if (!m.notified || !m.send_completed || m.eager_packets != 1 || m.requests == 0 || m.notifications != 1)
        tb_error($sformatf("answer dropped: notified %0d, completed %0d, %0d eager packets, %0d requests, %0d notifications, %s",
                           m.notified, m.send_completed, m.eager_packets, m.requests, m.notifications, m.name()));
      else if (m.first_request_delivered < 0 || m.notify_cycle <= m.first_request_delivered)
        tb_error($sformatf("answer dropped: notification at %0d, before the request reached the slice at %0d, %s",
                           m.notify_cycle, m.first_request_delivered, m.name()));
    end
    if (to_disabled.expect_status != STATUS_DISABLED || !to_disabled.reject_delivered)
      tb_error($sformatf("answer dropped: notification status %0d for the disabled channel", to_disabled.expect_status));
    if (to_enabled.expect_status != STATUS_OK || to_enabled.packets_seen != 1)
      tb_error($sformatf("answer dropped: status %0d and %0d data packets for the enabled channel", to_enabled.expect_status,
                         to_enabled.packets_seen));
    wait_notified(damaged, 4000, "answer dropped, err tail");
    if (damaged.expect_status != STATUS_OK || damaged.notifications != 1 || damaged.requests == 0)
      tb_error($sformatf("answer dropped: %0d notifications with status %0d after %0d requests, %s", damaged.notifications,
                         damaged.expect_status, damaged.requests, damaged.name()));
    read_channel(EAGER_RECEIVER, 30, base, size, wp_after, enable);
    if (wp_after != wp_before + 64 + 40)
      tb_error($sformatf("answer dropped: wp %0d after a 64-byte and a 40-byte message on wp %0d", wp_after, wp_before));
    set_register(EAGER_SENDER, REG_REQ_TIMEOUT, 512);
    router.remote_timeout = 3000;
  endtask

  // Model counterexample eager_refuse_dropped. The sender's read latency is raised, so a completion posted
  // on the grant rather than after the re-read data packet would stand well before that packet's tail.
  task automatic eager_refuse();
    ni_message holders[$];
    ni_message m;
    int unsigned base, size, wp_before, wp_after, enable;
    int latency_min, latency_max;
    open_channel(EAGER_RECEIVER, 34, 100000, 3);
    hold_table(EAGER_RECEIVER, 34, holders);
    read_channel(EAGER_RECEIVER, 34, base, size, wp_before, enable);
    clear_counts(EAGER_RECEIVER);
    latency_min = core[EAGER_SENDER].read_latency_min;
    latency_max = core[EAGER_SENDER].read_latency_max;
    core[EAGER_SENDER].read_latency_min = 20;
    core[EAGER_SENDER].read_latency_max = 20;
    post_send(EAGER_SENDER, OWN_NODE, EAGER_RECEIVER, 34, 0, 48, m);
    for (int w = 0; w < 2000 && m.eager_answer < 0; w++) @(posedge clk);
    if (m.eager_answer != KIND_REFUSE) tb_error($sformatf("refuse: the eager packet on a full table was answered with kind %0d", m.eager_answer));
    while (cycle < m.eager_cycle + 500) @(posedge clk);
    if (m.send_completed) tb_error("refuse: send completion of a refused eager message before its request was granted");
    release_table(holders);
    for (int w = 0; w < 4000 && !(m.notified && m.send_completed); w++) @(posedge clk);
    core[EAGER_SENDER].read_latency_min = latency_min;
    core[EAGER_SENDER].read_latency_max = latency_max;
    expect_register(EAGER_RECEIVER, REG_EAGER_COUNT, 32'h0001_0000, "refuse: EAGER_COUNT after one eager packet refused");
    read_channel(EAGER_RECEIVER, 34, base, size, wp_after, enable);
    if (!m.notified || !m.send_completed || m.notifications != 1 || m.expect_status != STATUS_OK)
      tb_error($sformatf("refuse: notified %0d (%0d times, status %0d), completed %0d, %s", m.notified, m.notifications,
                         m.expect_status, m.send_completed, m.name()));
    if (m.eager_packets != 1 || m.packets_seen != 1 || m.requests == 0)
      tb_error($sformatf("refuse: %0d eager packets, %0d data packets and %0d requests, expected 1, 1 and some, %s",
                         m.eager_packets, m.packets_seen, m.requests, m.name()));
    else if (m.answer_cycle <= m.request_cycles[0] || m.send_completion_cycle < m.answer_cycle ||
             m.send_completion_cycle + 10 < m.tail_cycle)
      tb_error($sformatf("refuse: first request at %0d, its grant at %0d, send completion popped at %0d, data tail at the pins at %0d",
                         m.request_cycles[0], m.answer_cycle, m.send_completion_cycle, m.tail_cycle));
    if (wp_after != wp_before + 48)
      tb_error($sformatf("refuse: wp %0d after one 48-byte message on wp %0d", wp_after, wp_before));
  endtask

  // Model counterexample eager_early_retry. The receiving core takes one write beat in 65 cycles until
  // every reassembly slot holds a packet and no other head waits, so the eager head waits for a slot.
  task automatic eager_early_retry(int timeout, bit enabled);
    ni_message fill[$];
    ni_message m;
    int unsigned base, size, wp, enable;
    int arrived, drained, writes_start, index;
    string what;
    what  = $sformatf("early retry on the %s channel, REQ_TIMEOUT %0d", enabled ? "enabled" : "disabled", timeout);
    index = enabled ? 40 : 41;
    open_channel(EARLY_RECEIVER, 40, 200000, 0);
    core[EARLY_RECEIVER].write_ready_percent = 100;
    core[EARLY_RECEIVER].throttle_writes(65, 30000);
    writes_start = core[EARLY_RECEIVER].writes;
    for (int k = 0; k < 9; k++) fill.push_back(remote_send(remote_node(), k % 8, EARLY_RECEIVER, 40, k % 2, 256, 1));
    for (int w = 0; w < 6000; w++) begin
      @(posedge clk);
      arrived = 0;
      foreach (fill[k]) foreach (fill[k].packet_arrived[i]) arrived += fill[k].packet_arrived[i];
      drained = (core[EARLY_RECEIVER].writes - writes_start) / 4;
      if (arrived == 36 && arrived - drained <= 32) break;
    end
    if (arrived != 36 || arrived - drained != 32)
      tb_error($sformatf("%s: %0d packets arrived and %0d written, so the 32 slots were not all held", what, arrived, drained));

    set_register(EAGER_SENDER, REG_REQ_TIMEOUT, timeout);
    post_send(EAGER_SENDER, OWN_NODE, EARLY_RECEIVER, index, 0, 64, m);
    for (int w = 0; w < 3000 && !(m.grant_delivered || m.reject_delivered); w++) @(posedge clk);
    core[EARLY_RECEIVER].throttle_end();
    for (int w = 0; w < 6000 && !(m.notified && m.send_completed); w++) @(posedge clk);
    foreach (fill[k]) wait_notified(fill[k], 3000, what);
    wait_cycles(200);
    set_register(EAGER_SENDER, REG_REQ_TIMEOUT, 512);
    if (m.requests != 0)
      tb_error($sformatf("%s: request %0d cycles after the eager head, before the answer reached the sender",
                         what, m.request_cycles[0] - m.eager_cycle));
    if (!m.notified || m.notifications != 1 || !m.send_completed)
      tb_error($sformatf("%s: %0d notifications, send completed %0d, %s", what, m.notifications, m.send_completed, m.name()));
    if (m.expect_status != (enabled ? STATUS_OK : STATUS_DISABLED))
      tb_error($sformatf("%s: notification status %0d", what, m.expect_status));
    if (enabled) begin
      read_channel(EARLY_RECEIVER, 40, base, size, wp, enable);
      if (wp != 9 * 256 + 64) tb_error($sformatf("%s: wp %0d, expected %0d", what, wp, 9 * 256 + 64));
    end
  endtask

  // An eager packet over the channel's limit from a core and from a remote sender, then one that fits exactly.
  task automatic eager_over_limit();
    ni_message local_send, remote, fits;
    open_channel(EAGER_RECEIVER, 35, 100, 0, 60);
    post_send(EAGER_SENDER, OWN_NODE, EAGER_RECEIVER, 35, 1, 41, local_send);
    remote = remote_send(remote_node(), 2, EAGER_RECEIVER, 35, 0, 64);
    wait_notified(local_send, 2000, "over limit");
    wait_notified(remote, 2000, "over limit");
    wait_answered(local_send, 500);
    wait_answered(remote, 500);
    for (int w = 0; w < 1000 && !local_send.send_completed; w++) @(posedge clk);
    for (int k = 0; k < 2; k++) begin
      ni_message m;
      m = k == 0 ? local_send : remote;
      if (m.eager_answer != KIND_REJECT || m.expect_status != STATUS_OVER_LIMIT || m.notify_offset != 60)
        tb_error($sformatf("over limit: answer kind %0d, notification status %0d at offset %0d, %s", m.eager_answer,
                           m.expect_status, m.notify_offset, m.name()));
    end
    if (!local_send.send_completed || local_send.reject_status != STATUS_OVER_LIMIT)
      tb_error("over limit: the core's send did not complete with status 2");
    post_send(EAGER_SENDER, OWN_NODE, EAGER_RECEIVER, 35, 0, 40, fits);
    wait_notified(fits, 2000, "exact fit");
    if (fits.expect_status != STATUS_OK || fits.notify_offset != 60)
      tb_error($sformatf("exact fit: status %0d at offset %0d, expected 0 at 60", fits.expect_status, fits.notify_offset));
  endtask

  // An eager packet and a request for a channel with room for one of them reach the pins in consecutive cycles.
  task automatic eager_pair(int index, int eager_vc);
    ni_message eager, request, winner, loser;
    int unsigned base, size, wp, enable;
    longint apart;
    open_channel(EAGER_RECEIVER, index, 100, 5);
    eager   = remote_send(remote_node(), 1, EAGER_RECEIVER, index, eager_vc, 64, 5);
    request = remote_send(remote_node(), 2, EAGER_RECEIVER, index, 1 - eager_vc, 65, 5);
    wait_notified(eager, 3000, "eager pair");
    wait_notified(request, 3000, "eager pair");
    apart = eager.request_delivered_cycle - request.request_delivered_cycle;
    if (apart != 1 && apart != -1)
      tb_error($sformatf("eager pair: the eager head and the request reached the pins %0d cycles apart, not 1", apart));
    winner = eager.granted ? eager : request;
    loser  = eager.granted ? request : eager;
    if (eager.granted == request.granted || winner.notify_offset != 0 || !loser.rejected ||
        loser.reject_status != STATUS_OVER_LIMIT)
      tb_error($sformatf("eager pair: granted %0d and %0d, the winner at offset %0d, the other rejected %0d with status %0d",
                         eager.granted, request.granted, winner.notify_offset, loser.rejected, loser.reject_status));
    read_channel(EAGER_RECEIVER, index, base, size, wp, enable);
    if (wp != winner.len) tb_error($sformatf("eager pair: wp %0d after granting %0d bytes", wp, winner.len));
  endtask

  // Eager packets of 60 bytes a chosen number of cycles behind an aligned disable command.
  task automatic eager_command_race();
    bit after;
    int low, high, mid, first_after;
    low  = 1;
    high = 200;
    race_disable_trial(low, after, 60);
    if (after) tb_error("eager race: an eager packet 1 cycle after the disable command was ordered behind it");
    race_disable_trial(high, after, 60);
    if (!after) tb_error("eager race: an eager packet 200 cycles after the disable command was ordered ahead of it");
    while (high - low > 1) begin
      mid = (low + high) / 2;
      race_disable_trial(mid, after, 60);
      if (after) high = mid;
      else low = mid;
    end
    $display("note: the first eager packet ordered behind an aligned disable command is %0d cycles behind its ring word", high);
    first_after = -1;
    for (int d = high - 2; d <= high + 2; d++) begin
      race_disable_trial(d, after, 60);
      if (after && first_after < 0) first_after = d;
      if (!after && first_after >= 0)
        tb_error($sformatf("eager race: granted %0d cycles behind after one %0d cycles behind was rejected", d, first_after));
    end
  endtask

  // An eager packet with an err tail, granted, and one refused on a full table.
  task automatic eager_err_tails();
    ni_message cut, refused;
    ni_message holders[$];
    clear_counts(EAGER_RECEIVER);
    cut = remote_message(EAGER_RECEIVER, 36, 1, 64);
    cut.eager_cut = 1;
    router.send_remote(cut);
    wait_notified(cut, 2000, "err tail after a grant");
    wait_answered(cut, 500);
    if (cut.eager_answer != KIND_GRANT || cut.expect_status != STATUS_PKT_ERROR)
      tb_error($sformatf("err tail after a grant: answer kind %0d, notification status %0d", cut.eager_answer, cut.expect_status));
    wait_cycles(20);
    expect_counts(EAGER_RECEIVER, 1, 0, "err tail after a grant");

    open_channel(EAGER_RECEIVER, 39, 100000, 0);
    hold_table(EAGER_RECEIVER, 39, holders);
    clear_counts(EAGER_RECEIVER);
    refused = remote_message(EAGER_RECEIVER, 39, 0, 40);
    refused.eager_cut = 1;
    router.send_remote(refused);
    for (int w = 0; w < 2000 && refused.eager_answer < 0; w++) @(posedge clk);
    if (refused.eager_answer != KIND_REFUSE)
      tb_error($sformatf("err tail after a refuse: answer kind %0d on a full table", refused.eager_answer));
    wait_cycles(100);
    expect_counts(EAGER_RECEIVER, 1, 32'h0001_0000, "err tail after a refuse");
    release_table(holders);
    wait_notified(refused, 4000, "err tail after a refuse");
    if (refused.expect_status != STATUS_OK || refused.notifications != 1)
      tb_error($sformatf("err tail after a refuse: %0d notifications, status %0d after the request's data", refused.notifications,
                         refused.expect_status));
    foreach (holders[k]) wait_notified(holders[k], 2000, "table hold");
  endtask

  // Malformed eager packets are discarded and counted and get no answer. The reference model has no
  // message for their keys, so any answer is an error.
  task automatic eager_malformed();
    ni_message m;
    clear_counts(EAGER_RECEIVER);
    for (int k = 0; k < 4; k++) begin
      ni_message fake;
      ni_header_t h;
      bit [143:0] flits[$];
      fake = remote_message(EAGER_RECEIVER, 36, k % 2, 64);
      fake.seq = 1000 + k;
      h = fake.header(KIND_EAGER, 0);
      case (k)
        1: h.len_m1    = 99;
        2: h.pkt_index = 1;
        3: h.pkt_bytes = 10;
        default: ;
      endcase
      if (k == 0) begin
        flits.push_back(make_flit(1, 1, 0, pack_header(h)));
      end else begin
        flits.push_back(make_flit(1, 0, 0, pack_header(h)));
        for (int beat = 0; beat < 4; beat++) flits.push_back(make_flit(0, beat == 3, 0, fake.payload(0, beat)));
      end
      void'(router.raw_packet(h, null, fake.vc, flits, 1));
      wait_cycles(30);
    end
    wait_cycles(100);
    expect_counts(EAGER_RECEIVER, 4, 0, "four malformed eager packets");
    m = remote_send(remote_node(), 1, EAGER_RECEIVER, 36, 0, 33);
    wait_notified(m, 2000, "eager packet after malformed ones");
  endtask

  // An eager packet with the key of an open entry is refused and counted, and the entry is left as it was.
  // With an err tail it is counted once more for the tail.
  task automatic eager_open_key(bit damaged);
    ni_message m;
    ni_packet p;
    int unsigned base, size, wp_before, wp_after, enable;
    string what;
    what = damaged ? "eager packet with an err tail and the key of an open entry" :
                     "eager packet with the key of an open entry";
    read_channel(EAGER_RECEIVER, 36, base, size, wp_before, enable);
    clear_counts(EAGER_RECEIVER);
    m = remote_message(EAGER_RECEIVER, 36, 0, 64);
    m.force_request   = 1;
    m.withheld_packet = 0;
    router.send_remote(m);
    for (int w = 0; w < 2000 && !m.granted; w++) @(posedge clk);
    if (!m.granted) tb_error("open key: the request was not granted");
    m.open_key_probe = 1;
    m.eager_cut      = damaged;
    p     = router.eager_packet(m);
    p.due = cycle + 1;
    router.in_flight.push_back(p);
    for (int w = 0; w < 1000 && m.open_key_probe; w++) @(posedge clk);
    if (m.open_key_probe) tb_error($sformatf("open key: no refuse for an %s", what));
    wait_cycles(30);
    expect_counts(EAGER_RECEIVER, damaged ? 2 : 1, 0, what);
    m.expect_status = STATUS_OK;
    router.release_withheld(m);
    wait_notified(m, 2000, "open key");
    read_channel(EAGER_RECEIVER, 36, base, size, wp_after, enable);
    if (wp_after != wp_before + 64 || m.notifications != 1 || m.expect_status != STATUS_OK)
      tb_error($sformatf("open key: wp %0d on %0d, %0d notifications with status %0d", wp_after, wp_before, m.notifications,
                         m.expect_status));
  endtask

  // A remote eager packet cut by the receiving block's mesh reset: its sender asks again after its timeout and
  // is rejected, since the reset disabled the channel.
  task automatic eager_receiver_reset();
    ni_message m;
    bit cut;
    open_channel(EAGER_RECEIVER, 37, 100000, 0);
    m = remote_message(EAGER_RECEIVER, 37, 1, 64);
    m.survives_reset = 1;
    router.send_remote(m);
    for (int w = 0; w < 2000 && !cut; w++) begin
      @(negedge clk);
      #(period_ns * 0.05);
      cut = router.ej_active[1] != null && router.ej_active[1].msg == m && router.ej_pos[1] >= 1 && router.ej_pos[1] <= 3;
    end
    if (!cut) tb_error("receiver reset: the eager packet was never caught in mid-ejection");
    router_offset = rng.range(-16, 16);
    mesh_reset_assert(0);
    #(mesh_reset_ns());
    mesh_reset_release();
    wait_cycles(60);
    set_node(OWN_NODE);
    m.retry_due = cycle + 200;
    wait_notified(m, 3000, "receiver reset");
    wait_cycles(20);
    if (m.eager_answer >= 0 || m.requests == 0 || !m.rejected || m.reject_status != STATUS_DISABLED ||
        m.notifications != 1 || m.waiting_reply)
      tb_error($sformatf("receiver reset: eager answer %0d, %0d requests, rejected %0d status %0d, %0d notifications, waiting %0d",
                         m.eager_answer, m.requests, m.rejected, m.reject_status, m.notifications, m.waiting_reply));
    expect_register(TOP_TARGET, REG_EJ_DROP_COUNT, router.stale_sent, "receiver reset: flits discarded before a head");
  endtask

  // The sending block's mesh reset while its eager packet awaits a remote grant: the grant comes after the
  // reset and is discarded, and nothing more is sent for the dropped message.
  task automatic eager_sender_reset();
    ni_message stale, fresh;
    int dst_node;
    router.reply_delay_min = 60;
    router.reply_delay_max = 60;
    dst_node = remote_node();
    post_send(EAGER_SENDER, dst_node, 2, 9, 1, 50, stale);
    for (int w = 0; w < 2000 && stale.eager_packets == 0; w++) @(posedge clk);
    if (stale.eager_packets == 0) tb_error("sender reset: no eager packet");
    router_offset = 0;
    #(period_ns * 0.3);
    mesh_reset_assert(0);
    #(mesh_reset_ns());
    mesh_reset_release();
    fresh = try_post(EAGER_SENDER, dst_node, 2, 9, 1, 50, 0);
    for (int w = 0; w < 3000 && !fresh.send_completed; w++) @(posedge clk);
    router.reply_delay_min = 2;
    router.reply_delay_max = 12;
    if (!fresh.send_completed) tb_error("sender reset: the message posted after the reset did not complete");
    if (!stale.grant_delivered || stale.answer_cycle <= rst_rise_cycle + 3)
      tb_error("sender reset: the grant of the dropped eager packet did not reach the block after its reset");
    if (fresh.seq == stale.seq) tb_error($sformatf("sender reset: seq %0d used again after rst_n alone", fresh.seq));
    if (stale.send_completed || stale.requests != 0 || stale.packets_seen != 0 || stale.eager_packets != 1)
      tb_error($sformatf("sender reset: the dropped message completed %0d, sent %0d requests, %0d data and %0d eager packets",
                         stale.send_completed, stale.requests, stale.packets_seen, stale.eager_packets));
    set_node(OWN_NODE);
  endtask

  task automatic eager_cases();
    int timeout;
    watchdog_cycles = cycle + 80000;
    // A run with +eager_timeout=N repeats the early retry on the disabled channel at that REQ_TIMEOUT alone.
    if ($value$plusargs("eager_timeout=%d", timeout)) begin
      eager_early_retry(timeout, 0);
      drain(10000);
      reference.final_check();
      return;
    end
    open_channel(EAGER_RECEIVER, 36, 100000, 9);
    eager_malformed();
    eager_open_key(0);
    eager_open_key(1);
    eager_err_tails();
    eager_over_limit();
    eager_pair(38, 0);
    eager_pair(42, 1);
    drain(5000);
    eager_refuse();
    drain(5000);
    eager_answer_dropped();
    drain(8000);
    // 223 cycles of block stages, T_mesh 20 + 12, W_recv 34 + 14 x 65 and W_send 34
    eager_early_retry(1233, 0);
    eager_early_retry(1233, 1);
    drain(5000);
    eager_command_race();
    drain(5000);
    eager_receiver_reset();
    drain(5000);
    eager_sender_reset();
    drain(5000);
    check_flit_counter();
    reference.final_check();
  endtask

  task automatic test_eager();
    power_up(OWN_NODE);
    eager_cases();
  endtask

  // Distinct remote nodes, for senders that must not share a source.
  function automatic int sender_node(int k);
    return k + 1 < reference.own_node ? k + 1 : k + 2;
  endfunction

  // TEST: MANY TO ONE
  // Every slice and 16 remote senders send 256-byte messages to one slice at once, so its message table
  // is full for most of the run while every sender holds several messages in its window.
  localparam int CROWD_RECEIVER   = 3;
  localparam int CROWD_PER_SLICE  = 10;
  localparam int CROWD_REMOTE     = 16;
  localparam int CROWD_LEN        = 256;

  task automatic many_to_one_case();
    ni_message crowd[$];
    int done, packets, limit;
    longint start;
    watchdog_cycles = cycle + 30000;

    // The latency run times one packet at a time per core, which this crowd breaks on purpose
    reference.latency_tracking = 0;

    // fixed short latencies
    router.packet_spacing  = 0;
    router.reorder_window  = 4;
    router.mesh_delay_min  = 2;
    router.mesh_delay_max  = 2;
    router.reply_delay_min = 2;
    router.reply_delay_max = 2;
    for (int c = 0; c < NUM_CORES; c++) begin
      core[c].read_latency_min = 2;
      core[c].read_latency_max = 2;
    end
    open_channel(CROWD_RECEIVER, 1, 65536, 0);
    open_channel(CROWD_RECEIVER, 2, 65536, 0);

    // all senders at once
    start = cycle;
    for (int c = 0; c < NUM_CORES; c++)
      for (int k = 0; k < CROWD_PER_SLICE; k++)
        crowd.push_back(try_post(c, reference.own_node, CROWD_RECEIVER, 1 + (k / 2) % 2, k % 2, CROWD_LEN, 0));
    for (int k = 0; k < CROWD_REMOTE; k++)
      crowd.push_back(remote_send(sender_node(k), k % 8, CROWD_RECEIVER, 1 + k % 2, (k / 2) % 2,
                                  CROWD_LEN));
    foreach (crowd[k])
      if (crowd[k] == null) begin
        tb_error("many to one: a slice had no free tag for its messages");
        return;
      end

    // Each packet holds the eject link for five cycles, in which the receiver writes its four beats, so
    // twice the link time plus the admission round trips bounds the run.
    packets = crowd.size() * CROWD_LEN / 64;
    limit   = 2 * 5 * packets + 2000;
    for (int w = 0; w < limit; w++) begin
      @(posedge clk);
      done = 0;
      foreach (crowd[k]) if (crowd[k].notified && (!crowd[k].from_core || crowd[k].send_completed)) done++;
      if (done == crowd.size()) break;
    end
    tb_note($sformatf("many to one: %0d of %0d messages done after %0d cycles", done, crowd.size(), cycle - start));
    if (done != crowd.size()) begin
      done = 0;
      foreach (crowd[k]) if (crowd[k].notified) done++;
      tb_error($sformatf("many to one: %0d of %0d messages notified within %0d cycles", done, crowd.size(), limit));
    end
    foreach (crowd[k]) begin
      if (crowd[k].notified && crowd[k].expect_status != STATUS_OK)
        tb_error($sformatf("many to one: %s notified with status %0d", crowd[k].name(), crowd[k].expect_status));
      if (crowd[k].from_core && crowd[k].send_completed && crowd[k].reject_delivered)
        tb_error($sformatf("many to one: %s completed with status %0d", crowd[k].name(), crowd[k].reject_status));
    end
    drain(10000);
    reference.final_check();
  endtask

  task automatic test_many_to_one();
    power_up(OWN_NODE);
    many_to_one_case();
  endtask

  // TEST: REQUEST BURST
  // Requests from distinct remote senders reach a slice whose inject side is idle in consecutive cycles
  // on one VC, so only the reply queue's depth stands between them and a drop.
  localparam int BURST_RECEIVER = 6;

  task automatic request_burst(int count);
    ni_message burst[$];
    int unsigned errs_before;
    int granted;
    string what;
    what = $sformatf("burst of %0d requests", count);
    ring_read(BURST_RECEIVER, REG_ERR_COUNT, errs_before);

    // one VC, channels 0 to 3 in turn
    for (int k = 0; k < count; k++)
      burst.push_back(remote_send(sender_node(k), k % 8, BURST_RECEIVER, k % 4, 0, 128, 4));
    for (int w = 0; w < 1000; w++) begin
      @(posedge clk);
      granted = 0;
      foreach (burst[k]) if (burst[k].granted) granted++;
      if (granted == count) break;
    end

    for (int k = 1; k < count && k < EJ_DEPTH; k++)
      if (burst[k].first_request_delivered != burst[0].first_request_delivered + k)
        tb_error($sformatf("%s: request %0d arrived at cycle %0d, not %0d cycles after the first at %0d", what, k,
                           burst[k].first_request_delivered, k, burst[0].first_request_delivered));
    if (granted != count) tb_error($sformatf("%s: only %0d granted", what, granted));
    foreach (burst[k])
      if (burst[k].requests != 1 || burst[k].requests_delivered != 1 || burst[k].refusals != 0)
        tb_error($sformatf("%s: %s took %0d requests and %0d refusals", what, burst[k].name(), burst[k].requests,
                           burst[k].refusals));
    expect_register(BURST_RECEIVER, REG_ERR_COUNT, errs_before, what);
    drain(5000);
  endtask

  task automatic request_burst_cases();
    watchdog_cycles = cycle + 20000;
    router.mesh_delay_min  = 2;
    router.mesh_delay_max  = 2;
    router.reorder_window  = 1;
    for (int k = 0; k < 4; k++) open_channel(BURST_RECEIVER, k, 65536, 0);
    drain(5000);
    request_burst(6);
    request_burst(10);
    reference.final_check();
  endtask

  task automatic test_request_burst();
    power_up(OWN_NODE);
    request_burst_cases();
  endtask

  // TEST: INJECT ROUND ROBIN
  // Every slice streams 1 KiB messages on one VC while one slice also sends grants. The port watch judges
  // each start against the slices whose last packet left a later packet of the same message behind it,
  // since with one-cycle reads that packet's head is at its FIFO front a few cycles after the tail.
  localparam int ROUND_VC       = 0;
  localparam int ROUND_GRANTER  = 4;
  localparam int ROUND_MESSAGES = 3;
  localparam int ROUND_MARGIN   = 12;   // port cycles from a tail until the next head counts as waiting

  bit     round_watch;
  int     round_last_slice [2] = '{-1, -1};
  longint round_last_start [2];
  int     round_open_slice [2] = '{-1, -1};
  bit     round_open_more  [2];
  bit     round_waiting    [2][8];
  longint round_tail       [2][8];
  int     round_judged;
  int     round_skips;

  function automatic bit round_head_waits(int v, int j);
    return round_waiting[v][j] && round_tail[v][j] + ROUND_MARGIN <= round_last_start[v];
  endfunction

  function automatic void round_observe();
    ni_header_t h;
    int v, s;
    bit judged;
    if (!rt_inj_valid) return;
    v = int'(rt_inj_vc);

    // packet start
    if (rt_inj_flit[143]) begin
      h = unpack_header(rt_inj_flit[127:0]);
      s = h.src_core;
      if (round_last_slice[v] >= 0) begin
        judged = 0;
        for (int step = 1; step < NUM_CORES; step++) begin
          int j;
          j = (round_last_slice[v] + step) % NUM_CORES;
          if (j == s) break;
          if (round_head_waits(v, j)) begin
            judged = 1;
            round_skips++;
            tb_error($sformatf("inject vc %0d: slice %0d started after slice %0d while slice %0d's head waited since cycle %0d",
                               v, s, round_last_slice[v], j, round_tail[v][j]));
            break;
          end
        end
        for (int j = 0; j < NUM_CORES; j++) if (j != s && round_head_waits(v, j)) judged = 1;
        if (judged) round_judged++;
      end
      round_last_slice[v] = s;
      round_last_start[v] = cycle;
      round_waiting[v][s] = 0;
      round_open_slice[v] = s;
      round_open_more[v]  = h.kind == KIND_DATA && h.pkt_index + 1 < (h.len_m1 + 64) / 64;
    end

    // packet end
    if (rt_inj_flit[142] && round_open_slice[v] >= 0) begin
      round_waiting[v][round_open_slice[v]] = round_open_more[v];
      round_tail[v][round_open_slice[v]]    = cycle;
      round_open_slice[v] = -1;
    end
  endfunction

  always @(negedge clk) begin
    if (round_watch && rst_n) round_observe();
  end

  task automatic round_robin_case();
    ni_message streams[$];
    int sent, grants;
    longint start;
    watchdog_cycles = cycle + 30000;

    // one-cycle reads and credits
    router.credit_delay = 1;
    router.drain_percent[ROUND_VC] = 100;
    for (int c = 0; c < NUM_CORES; c++) begin
      core[c].read_latency_min   = 1;
      core[c].read_latency_max   = 1;
      core[c].read_ready_percent = 100;
    end
    open_channel(ROUND_GRANTER, 1, 200000, 0);
    drain(5000);

    round_judged = 0;
    round_skips  = 0;
    round_watch  = 1;
    start        = cycle;
    for (int c = 0; c < NUM_CORES; c++)
      for (int k = 0; k < ROUND_MESSAGES; k++)
        streams.push_back(try_post(c, remote_node(), rng.range(0, 7), rng.range(0, 255), ROUND_VC, 1024, 0));

    // requests to the granting slice while the streams run
    grants = 0;
    do begin
      wait_cycles(rng.range(20, 40));
      void'(remote_send(remote_node(), rng.range(0, 7), ROUND_GRANTER, 1, ROUND_VC, 128));
      grants++;
      sent = 0;
      foreach (streams[k]) if (streams[k] != null && streams[k].all_sent) sent++;
    end while (sent < streams.size() && cycle < start + 8000);
    round_watch = 0;

    tb_note($sformatf("inject round robin: %0d starts judged, %0d requests to slice %0d, %0d cycles", round_judged,
                      grants, ROUND_GRANTER, cycle - start));
    if (sent < streams.size()) tb_error($sformatf("inject round robin: only %0d of %0d messages sent", sent, streams.size()));
    if (round_judged < 200)
      tb_error($sformatf("inject round robin: only %0d starts had a waiting head to judge against", round_judged));
    drain(10000);
    reference.final_check();
  endtask

  task automatic test_inject_round_robin();
    power_up(OWN_NODE);
    round_robin_case();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "single_slice":   test_single_slice();
      "ooo":            test_ooo();
      "backpressure":   test_backpressure();
      "credit_starve":  test_credit_starve();
      "chan_reprogram": test_chan_reprogram();
      "ring":           test_ring();
      "irq":            test_irq();
      "reset_mesh":     test_reset_mesh();
      "reset_ring":     test_reset_ring();
      "admission":      test_admission();
      "data_rate":      test_data_rate();
      "eager":          test_eager();
      "many_to_one":    test_many_to_one();
      "request_burst":  test_request_burst();
      "inject_round_robin": test_inject_round_robin();
      default:          tb_error($sformatf("no test named %s", test_name));
    endcase

    // Sign-off takes at most twelve bench runs, so the data-rate phases, the eager cases and the three
    // admission and arbiter cases below can follow another test's own checks.
    if (test_name != "data_rate" && $test$plusargs("data_rate")) data_rate_phases();
    if (test_name != "eager" && $test$plusargs("eager")) eager_cases();
    if (test_name != "many_to_one" && $test$plusargs("many_to_one")) many_to_one_case();
    if (test_name != "request_burst" && $test$plusargs("request_burst")) request_burst_cases();
    if (test_name != "inject_round_robin" && $test$plusargs("inject_round_robin")) round_robin_case();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose   = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    rng       = new(seed);
    reference = new();
    router    = new(reference, seed);
    if ($value$plusargs("ej_credit_delay=%d", ej_credit_delay)) begin
      if (ej_credit_delay < 1) tb_error($sformatf("ej_credit_delay %0d, the router needs at least one cycle", ej_credit_delay));
      else router.ej_credit_delay = ej_credit_delay;
    end
    ring      = new();
    for (int c = 0; c < 8; c++) begin
      core[c]        = new(c, reference, seed);
      write_space[c] = 28'h8000000 + 28'h0800000 * c;
      // a faulty core, for showing that payload checks see a buffer changed under a send
      core[c].rewrite_at_read = $test$plusargs("core_rewrites_buffer");
    end
    models_ready = 1;
    run_test();
    finish_bench();
  end

endmodule
