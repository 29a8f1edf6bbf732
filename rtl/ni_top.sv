// Network interface top: eight slices, inject arbitration, eject steering and the ring node.
module ni_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,         // bits 16 to 18 feed the top's own chains, stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out,

  // ROUTER
  output logic         rt_inj_valid,
  output logic         rt_inj_vc,
  output logic [143:0] rt_inj_flit,
  input  logic [1:0]   rt_inj_credit,
  input  logic         rt_ej_valid,
  input  logic         rt_ej_vc,
  input  logic [143:0] rt_ej_flit,
  output logic [1:0]   rt_ej_credit,

  // RING
  input  logic         ring_in_valid,
  input  logic [55:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [55:0]  ring_out_data,

  // CORE 0
  output logic         core0_mrd_req_valid,
  input  logic         core0_mrd_req_ready,
  output logic [27:0]  core0_mrd_req_addr,
  input  logic         core0_mrd_rsp_valid,
  output logic         core0_mrd_rsp_ready,
  input  logic [127:0] core0_mrd_rsp_data,
  output logic         core0_mwr_valid,
  input  logic         core0_mwr_ready,
  output logic [27:0]  core0_mwr_addr,
  output logic [127:0] core0_mwr_data,
  output logic [15:0]  core0_mwr_strb,
  input  logic         core0_dsc_post_valid,
  output logic         core0_dsc_post_ready,
  input  logic [63:0]  core0_dsc_post_data,
  output logic         core0_dsc_cpl_valid,
  input  logic         core0_dsc_cpl_ready,
  output logic [63:0]  core0_dsc_cpl_data,
  output logic         core0_irq,

  // CORE 1
  output logic         core1_mrd_req_valid,
  input  logic         core1_mrd_req_ready,
  output logic [27:0]  core1_mrd_req_addr,
  input  logic         core1_mrd_rsp_valid,
  output logic         core1_mrd_rsp_ready,
  input  logic [127:0] core1_mrd_rsp_data,
  output logic         core1_mwr_valid,
  input  logic         core1_mwr_ready,
  output logic [27:0]  core1_mwr_addr,
  output logic [127:0] core1_mwr_data,
  output logic [15:0]  core1_mwr_strb,
  input  logic         core1_dsc_post_valid,
  output logic         core1_dsc_post_ready,
  input  logic [63:0]  core1_dsc_post_data,
  output logic         core1_dsc_cpl_valid,
  input  logic         core1_dsc_cpl_ready,
  output logic [63:0]  core1_dsc_cpl_data,
  output logic         core1_irq,

  // CORE 2
  output logic         core2_mrd_req_valid,
  input  logic         core2_mrd_req_ready,
  output logic [27:0]  core2_mrd_req_addr,
  input  logic         core2_mrd_rsp_valid,
  output logic         core2_mrd_rsp_ready,
  input  logic [127:0] core2_mrd_rsp_data,
  output logic         core2_mwr_valid,
  input  logic         core2_mwr_ready,
  output logic [27:0]  core2_mwr_addr,
  output logic [127:0] core2_mwr_data,
  output logic [15:0]  core2_mwr_strb,
  input  logic         core2_dsc_post_valid,
  output logic         core2_dsc_post_ready,
  input  logic [63:0]  core2_dsc_post_data,
  output logic         core2_dsc_cpl_valid,
  input  logic         core2_dsc_cpl_ready,
  output logic [63:0]  core2_dsc_cpl_data,
  output logic         core2_irq,

  // CORE 3
  output logic         core3_mrd_req_valid,
  input  logic         core3_mrd_req_ready,
  output logic [27:0]  core3_mrd_req_addr,
  input  logic         core3_mrd_rsp_valid,
  output logic         core3_mrd_rsp_ready,
  input  logic [127:0] core3_mrd_rsp_data,
  output logic         core3_mwr_valid,
  input  logic         core3_mwr_ready,
  output logic [27:0]  core3_mwr_addr,
  output logic [127:0] core3_mwr_data,
  output logic [15:0]  core3_mwr_strb,
  input  logic         core3_dsc_post_valid,
  output logic         core3_dsc_post_ready,
  input  logic [63:0]  core3_dsc_post_data,
  output logic         core3_dsc_cpl_valid,
  input  logic         core3_dsc_cpl_ready,
  output logic [63:0]  core3_dsc_cpl_data,
  output logic         core3_irq,

  // CORE 4
  output logic         core4_mrd_req_valid,
  input  logic         core4_mrd_req_ready,
  output logic [27:0]  core4_mrd_req_addr,
  input  logic         core4_mrd_rsp_valid,
  output logic         core4_mrd_rsp_ready,
  input  logic [127:0] core4_mrd_rsp_data,
  output logic         core4_mwr_valid,
  input  logic         core4_mwr_ready,
  output logic [27:0]  core4_mwr_addr,
  output logic [127:0] core4_mwr_data,
  output logic [15:0]  core4_mwr_strb,
  input  logic         core4_dsc_post_valid,
  output logic         core4_dsc_post_ready,
  input  logic [63:0]  core4_dsc_post_data,
  output logic         core4_dsc_cpl_valid,
  input  logic         core4_dsc_cpl_ready,
  output logic [63:0]  core4_dsc_cpl_data,
  output logic         core4_irq,

  // CORE 5
  output logic         core5_mrd_req_valid,
  input  logic         core5_mrd_req_ready,
  output logic [27:0]  core5_mrd_req_addr,
  input  logic         core5_mrd_rsp_valid,
  output logic         core5_mrd_rsp_ready,
  input  logic [127:0] core5_mrd_rsp_data,
  output logic         core5_mwr_valid,
  input  logic         core5_mwr_ready,
  output logic [27:0]  core5_mwr_addr,
  output logic [127:0] core5_mwr_data,
  output logic [15:0]  core5_mwr_strb,
  input  logic         core5_dsc_post_valid,
  output logic         core5_dsc_post_ready,
  input  logic [63:0]  core5_dsc_post_data,
  output logic         core5_dsc_cpl_valid,
  input  logic         core5_dsc_cpl_ready,
  output logic [63:0]  core5_dsc_cpl_data,
  output logic         core5_irq,

  // CORE 6
  output logic         core6_mrd_req_valid,
  input  logic         core6_mrd_req_ready,
  output logic [27:0]  core6_mrd_req_addr,
  input  logic         core6_mrd_rsp_valid,
  output logic         core6_mrd_rsp_ready,
  input  logic [127:0] core6_mrd_rsp_data,
  output logic         core6_mwr_valid,
  input  logic         core6_mwr_ready,
  output logic [27:0]  core6_mwr_addr,
  output logic [127:0] core6_mwr_data,
  output logic [15:0]  core6_mwr_strb,
  input  logic         core6_dsc_post_valid,
  output logic         core6_dsc_post_ready,
  input  logic [63:0]  core6_dsc_post_data,
  output logic         core6_dsc_cpl_valid,
  input  logic         core6_dsc_cpl_ready,
  output logic [63:0]  core6_dsc_cpl_data,
  output logic         core6_irq,

  // CORE 7
  output logic         core7_mrd_req_valid,
  input  logic         core7_mrd_req_ready,
  output logic [27:0]  core7_mrd_req_addr,
  input  logic         core7_mrd_rsp_valid,
  output logic         core7_mrd_rsp_ready,
  input  logic [127:0] core7_mrd_rsp_data,
  output logic         core7_mwr_valid,
  input  logic         core7_mwr_ready,
  output logic [27:0]  core7_mwr_addr,
  output logic [127:0] core7_mwr_data,
  output logic [15:0]  core7_mwr_strb,
  input  logic         core7_dsc_post_valid,
  output logic         core7_dsc_post_ready,
  input  logic [63:0]  core7_dsc_post_data,
  output logic         core7_dsc_cpl_valid,
  input  logic         core7_dsc_cpl_ready,
  output logic [63:0]  core7_dsc_cpl_data,
  output logic         core7_irq
);

  logic                test_enable;

  logic                rst_north;
  logic                rst_centre;
  logic                rst_south;
  logic [7:0]          slice_rst_n;
  logic [7:0]          seq_clear;
  logic                ring_rst;
  logic                mesh_rst_ring;

  logic [15:0]         inj_push;
  logic [15:0]         inj_push_tail;
  logic [7:0]          inj_pop;
  logic [7:0]          inj_pop_vc;
  logic [7:0][143:0]   inj_flit;
  logic                grant_valid;
  logic                grant_vc;
  logic                grant_south;
  logic [1:0]          router_credit;

  logic [3:0]          ej_valid_west;
  logic [3:0]          ej_vc_west;
  logic [143:0]        ej_flit_west;
  logic [3:0]          ej_valid_east;
  logic [3:0]          ej_vc_east;
  logic [143:0]        ej_flit_east;
  logic [15:0]         ej_credit;
  logic                drop_pulse;

  logic                bus_req_valid;
  logic                bus_req_write;
  logic [3:0]          bus_req_target;
  logic [7:0]          bus_req_addr;
  logic [31:0]         bus_req_wdata;
  logic                bus_rsp_valid;
  logic                bus_rsp_error;
  logic [31:0]         bus_rsp_rdata;
  logic [7:0]          reg_req_valid;
  logic                reg_req_write;
  logic [7:0]          reg_req_addr;
  logic [31:0]         reg_req_wdata;
  logic [7:0]          reg_rsp_valid;
  logic [7:0][31:0]    reg_rsp_rdata;
  logic [5:0]          node_id;

  // TEST
  assign test_enable     = test_mode | scan_en;
  assign scan_out[18:16] = 3'b000;

  // CORE ADDRESS BITS 3:0
  // Beats are 16-byte aligned. The slices have no pins for these bits, so the top ties them low.
  assign core0_mrd_req_addr[3:0] = 4'h0;
  assign core0_mwr_addr[3:0]     = 4'h0;
  assign core1_mrd_req_addr[3:0] = 4'h0;
  assign core1_mwr_addr[3:0]     = 4'h0;
  assign core2_mrd_req_addr[3:0] = 4'h0;
  assign core2_mwr_addr[3:0]     = 4'h0;
  assign core3_mrd_req_addr[3:0] = 4'h0;
  assign core3_mwr_addr[3:0]     = 4'h0;
  assign core4_mrd_req_addr[3:0] = 4'h0;
  assign core4_mwr_addr[3:0]     = 4'h0;
  assign core5_mrd_req_addr[3:0] = 4'h0;
  assign core5_mwr_addr[3:0]     = 4'h0;
  assign core6_mrd_req_addr[3:0] = 4'h0;
  assign core6_mwr_addr[3:0]     = 4'h0;
  assign core7_mrd_req_addr[3:0] = 4'h0;
  assign core7_mwr_addr[3:0]     = 4'h0;

  // RESETS
  ni_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .rst_north    (rst_north),
    .rst_centre   (rst_centre),
    .rst_south    (rst_south),
    .slice_rst_n  (slice_rst_n),
    .seq_clear    (seq_clear),
    .ring_rst     (ring_rst),
    .mesh_rst_ring(mesh_rst_ring)
  );

  // INJECTION
  ni_top_inject u_inject (
    .clk          (clk),
    .rst          (rst_centre),
    .inj_push     (inj_push),
    .inj_push_tail(inj_push_tail),
    .inj_pop      (inj_pop),
    .inj_pop_vc   (inj_pop_vc),
    .router_credit(router_credit),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .grant_south  (grant_south)
  );

  ni_top_merge u_merge (
    .clk          (clk),
    .rst_centre   (rst_centre),
    .rst_north    (rst_north),
    .test_enable  (test_enable),
    .slice_flit   (inj_flit),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .grant_south  (grant_south),
    .rt_inj_valid (rt_inj_valid),
    .rt_inj_vc    (rt_inj_vc),
    .rt_inj_flit  (rt_inj_flit),
    .rt_inj_credit(rt_inj_credit),
    .router_credit(router_credit)
  );

  // EJECTION
  ni_top_eject u_eject (
    .clk          (clk),
    .rst          (rst_north),
    .test_enable  (test_enable),
    .rt_ej_valid  (rt_ej_valid),
    .rt_ej_vc     (rt_ej_vc),
    .rt_ej_flit   (rt_ej_flit),
    .rt_ej_credit (rt_ej_credit),
    .ej_valid_west(ej_valid_west),
    .ej_vc_west   (ej_vc_west),
    .ej_flit_west (ej_flit_west),
    .ej_valid_east(ej_valid_east),
    .ej_vc_east   (ej_vc_east),
    .ej_flit_east (ej_flit_east),
    .ej_credit    (ej_credit),
    .drop_pulse   (drop_pulse)
  );

  // REGISTER RING
  ni_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .mesh_rst_ring (mesh_rst_ring),
    .test_enable   (test_enable),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk           (clk),
    .rst           (rst_south),
    .bus_req_valid (bus_req_valid),
    .bus_req_write (bus_req_write),
    .bus_req_target(bus_req_target),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_error (bus_rsp_error),
    .bus_rsp_rdata (bus_rsp_rdata)
  );

  ni_top_regs u_regs (
    .clk           (clk),
    .rst           (rst_centre),
    .bus_req_valid (bus_req_valid),
    .bus_req_write (bus_req_write),
    .bus_req_target(bus_req_target),
    .bus_req_addr  (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_error (bus_rsp_error),
    .bus_rsp_rdata (bus_rsp_rdata),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata),
    .drop_pulse    (drop_pulse),
    .flit_pulse    (grant_valid),
    .node_id       (node_id)
  );

  // SLICES
  // West column 0 to 3 and east column 4 to 7, north to south.
  ni_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .seq_clear     (seq_clear[0]),
    .node_id       (node_id),
    .core_id       (3'd0),
    .inj_push      (inj_push[1:0]),
    .inj_push_tail (inj_push_tail[1:0]),
    .inj_pop       (inj_pop[0]),
    .inj_pop_vc    (inj_pop_vc[0]),
    .inj_flit      (inj_flit[0]),
    .ej_valid      (ej_valid_west[0]),
    .ej_vc         (ej_vc_west[0]),
    .ej_flit       (ej_flit_west),
    .ej_credit     (ej_credit[1:0]),
    .reg_req_valid (reg_req_valid[0]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[0]),
    .reg_rsp_rdata (reg_rsp_rdata[0]),
    .mrd_req_valid (core0_mrd_req_valid),
    .mrd_req_ready (core0_mrd_req_ready),
    .mrd_req_addr  (core0_mrd_req_addr[27:4]),
    .mrd_rsp_valid (core0_mrd_rsp_valid),
    .mrd_rsp_ready (core0_mrd_rsp_ready),
    .mrd_rsp_data  (core0_mrd_rsp_data),
    .mwr_valid     (core0_mwr_valid),
    .mwr_ready     (core0_mwr_ready),
    .mwr_addr      (core0_mwr_addr[27:4]),
    .mwr_data      (core0_mwr_data),
    .mwr_strb      (core0_mwr_strb),
    .dsc_post_valid(core0_dsc_post_valid),
    .dsc_post_ready(core0_dsc_post_ready),
    .dsc_post_data (core0_dsc_post_data),
    .dsc_cpl_valid (core0_dsc_cpl_valid),
    .dsc_cpl_ready (core0_dsc_cpl_ready),
    .dsc_cpl_data  (core0_dsc_cpl_data),
    .irq           (core0_irq)
  );

  ni_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .seq_clear     (seq_clear[1]),
    .node_id       (node_id),
    .core_id       (3'd1),
    .inj_push      (inj_push[3:2]),
    .inj_push_tail (inj_push_tail[3:2]),
    .inj_pop       (inj_pop[1]),
    .inj_pop_vc    (inj_pop_vc[1]),
    .inj_flit      (inj_flit[1]),
    .ej_valid      (ej_valid_west[1]),
    .ej_vc         (ej_vc_west[1]),
    .ej_flit       (ej_flit_west),
    .ej_credit     (ej_credit[3:2]),
    .reg_req_valid (reg_req_valid[1]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[1]),
    .reg_rsp_rdata (reg_rsp_rdata[1]),
    .mrd_req_valid (core1_mrd_req_valid),
    .mrd_req_ready (core1_mrd_req_ready),
    .mrd_req_addr  (core1_mrd_req_addr[27:4]),
    .mrd_rsp_valid (core1_mrd_rsp_valid),
    .mrd_rsp_ready (core1_mrd_rsp_ready),
    .mrd_rsp_data  (core1_mrd_rsp_data),
    .mwr_valid     (core1_mwr_valid),
    .mwr_ready     (core1_mwr_ready),
    .mwr_addr      (core1_mwr_addr[27:4]),
    .mwr_data      (core1_mwr_data),
    .mwr_strb      (core1_mwr_strb),
    .dsc_post_valid(core1_dsc_post_valid),
    .dsc_post_ready(core1_dsc_post_ready),
    .dsc_post_data (core1_dsc_post_data),
    .dsc_cpl_valid (core1_dsc_cpl_valid),
    .dsc_cpl_ready (core1_dsc_cpl_ready),
    .dsc_cpl_data  (core1_dsc_cpl_data),
    .irq           (core1_irq)
  );

  ni_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .seq_clear     (seq_clear[2]),
    .node_id       (node_id),
    .core_id       (3'd2),
    .inj_push      (inj_push[5:4]),
    .inj_push_tail (inj_push_tail[5:4]),
    .inj_pop       (inj_pop[2]),
    .inj_pop_vc    (inj_pop_vc[2]),
    .inj_flit      (inj_flit[2]),
    .ej_valid      (ej_valid_west[2]),
    .ej_vc         (ej_vc_west[2]),
    .ej_flit       (ej_flit_west),
    .ej_credit     (ej_credit[5:4]),
    .reg_req_valid (reg_req_valid[2]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[2]),
    .reg_rsp_rdata (reg_rsp_rdata[2]),
    .mrd_req_valid (core2_mrd_req_valid),
    .mrd_req_ready (core2_mrd_req_ready),
    .mrd_req_addr  (core2_mrd_req_addr[27:4]),
    .mrd_rsp_valid (core2_mrd_rsp_valid),
    .mrd_rsp_ready (core2_mrd_rsp_ready),
    .mrd_rsp_data  (core2_mrd_rsp_data),
    .mwr_valid     (core2_mwr_valid),
    .mwr_ready     (core2_mwr_ready),
    .mwr_addr      (core2_mwr_addr[27:4]),
    .mwr_data      (core2_mwr_data),
    .mwr_strb      (core2_mwr_strb),
    .dsc_post_valid(core2_dsc_post_valid),
    .dsc_post_ready(core2_dsc_post_ready),
    .dsc_post_data (core2_dsc_post_data),
    .dsc_cpl_valid (core2_dsc_cpl_valid),
    .dsc_cpl_ready (core2_dsc_cpl_ready),
    .dsc_cpl_data  (core2_dsc_cpl_data),
    .irq           (core2_irq)
  );

  ni_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .seq_clear     (seq_clear[3]),
    .node_id       (node_id),
    .core_id       (3'd3),
    .inj_push      (inj_push[7:6]),
    .inj_push_tail (inj_push_tail[7:6]),
    .inj_pop       (inj_pop[3]),
    .inj_pop_vc    (inj_pop_vc[3]),
    .inj_flit      (inj_flit[3]),
    .ej_valid      (ej_valid_west[3]),
    .ej_vc         (ej_vc_west[3]),
    .ej_flit       (ej_flit_west),
    .ej_credit     (ej_credit[7:6]),
    .reg_req_valid (reg_req_valid[3]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[3]),
    .reg_rsp_rdata (reg_rsp_rdata[3]),
    .mrd_req_valid (core3_mrd_req_valid),
    .mrd_req_ready (core3_mrd_req_ready),
    .mrd_req_addr  (core3_mrd_req_addr[27:4]),
    .mrd_rsp_valid (core3_mrd_rsp_valid),
    .mrd_rsp_ready (core3_mrd_rsp_ready),
    .mrd_rsp_data  (core3_mrd_rsp_data),
    .mwr_valid     (core3_mwr_valid),
    .mwr_ready     (core3_mwr_ready),
    .mwr_addr      (core3_mwr_addr[27:4]),
    .mwr_data      (core3_mwr_data),
    .mwr_strb      (core3_mwr_strb),
    .dsc_post_valid(core3_dsc_post_valid),
    .dsc_post_ready(core3_dsc_post_ready),
    .dsc_post_data (core3_dsc_post_data),
    .dsc_cpl_valid (core3_dsc_cpl_valid),
    .dsc_cpl_ready (core3_dsc_cpl_ready),
    .dsc_cpl_data  (core3_dsc_cpl_data),
    .irq           (core3_irq)
  );

  ni_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .seq_clear     (seq_clear[4]),
    .node_id       (node_id),
    .core_id       (3'd4),
    .inj_push      (inj_push[9:8]),
    .inj_push_tail (inj_push_tail[9:8]),
    .inj_pop       (inj_pop[4]),
    .inj_pop_vc    (inj_pop_vc[4]),
    .inj_flit      (inj_flit[4]),
    .ej_valid      (ej_valid_east[0]),
    .ej_vc         (ej_vc_east[0]),
    .ej_flit       (ej_flit_east),
    .ej_credit     (ej_credit[9:8]),
    .reg_req_valid (reg_req_valid[4]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[4]),
    .reg_rsp_rdata (reg_rsp_rdata[4]),
    .mrd_req_valid (core4_mrd_req_valid),
    .mrd_req_ready (core4_mrd_req_ready),
    .mrd_req_addr  (core4_mrd_req_addr[27:4]),
    .mrd_rsp_valid (core4_mrd_rsp_valid),
    .mrd_rsp_ready (core4_mrd_rsp_ready),
    .mrd_rsp_data  (core4_mrd_rsp_data),
    .mwr_valid     (core4_mwr_valid),
    .mwr_ready     (core4_mwr_ready),
    .mwr_addr      (core4_mwr_addr[27:4]),
    .mwr_data      (core4_mwr_data),
    .mwr_strb      (core4_mwr_strb),
    .dsc_post_valid(core4_dsc_post_valid),
    .dsc_post_ready(core4_dsc_post_ready),
    .dsc_post_data (core4_dsc_post_data),
    .dsc_cpl_valid (core4_dsc_cpl_valid),
    .dsc_cpl_ready (core4_dsc_cpl_ready),
    .dsc_cpl_data  (core4_dsc_cpl_data),
    .irq           (core4_irq)
  );

  ni_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .seq_clear     (seq_clear[5]),
    .node_id       (node_id),
    .core_id       (3'd5),
    .inj_push      (inj_push[11:10]),
    .inj_push_tail (inj_push_tail[11:10]),
    .inj_pop       (inj_pop[5]),
    .inj_pop_vc    (inj_pop_vc[5]),
    .inj_flit      (inj_flit[5]),
    .ej_valid      (ej_valid_east[1]),
    .ej_vc         (ej_vc_east[1]),
    .ej_flit       (ej_flit_east),
    .ej_credit     (ej_credit[11:10]),
    .reg_req_valid (reg_req_valid[5]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[5]),
    .reg_rsp_rdata (reg_rsp_rdata[5]),
    .mrd_req_valid (core5_mrd_req_valid),
    .mrd_req_ready (core5_mrd_req_ready),
    .mrd_req_addr  (core5_mrd_req_addr[27:4]),
    .mrd_rsp_valid (core5_mrd_rsp_valid),
    .mrd_rsp_ready (core5_mrd_rsp_ready),
    .mrd_rsp_data  (core5_mrd_rsp_data),
    .mwr_valid     (core5_mwr_valid),
    .mwr_ready     (core5_mwr_ready),
    .mwr_addr      (core5_mwr_addr[27:4]),
    .mwr_data      (core5_mwr_data),
    .mwr_strb      (core5_mwr_strb),
    .dsc_post_valid(core5_dsc_post_valid),
    .dsc_post_ready(core5_dsc_post_ready),
    .dsc_post_data (core5_dsc_post_data),
    .dsc_cpl_valid (core5_dsc_cpl_valid),
    .dsc_cpl_ready (core5_dsc_cpl_ready),
    .dsc_cpl_data  (core5_dsc_cpl_data),
    .irq           (core5_irq)
  );

  ni_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .seq_clear     (seq_clear[6]),
    .node_id       (node_id),
    .core_id       (3'd6),
    .inj_push      (inj_push[13:12]),
    .inj_push_tail (inj_push_tail[13:12]),
    .inj_pop       (inj_pop[6]),
    .inj_pop_vc    (inj_pop_vc[6]),
    .inj_flit      (inj_flit[6]),
    .ej_valid      (ej_valid_east[2]),
    .ej_vc         (ej_vc_east[2]),
    .ej_flit       (ej_flit_east),
    .ej_credit     (ej_credit[13:12]),
    .reg_req_valid (reg_req_valid[6]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[6]),
    .reg_rsp_rdata (reg_rsp_rdata[6]),
    .mrd_req_valid (core6_mrd_req_valid),
    .mrd_req_ready (core6_mrd_req_ready),
    .mrd_req_addr  (core6_mrd_req_addr[27:4]),
    .mrd_rsp_valid (core6_mrd_rsp_valid),
    .mrd_rsp_ready (core6_mrd_rsp_ready),
    .mrd_rsp_data  (core6_mrd_rsp_data),
    .mwr_valid     (core6_mwr_valid),
    .mwr_ready     (core6_mwr_ready),
    .mwr_addr      (core6_mwr_addr[27:4]),
    .mwr_data      (core6_mwr_data),
    .mwr_strb      (core6_mwr_strb),
    .dsc_post_valid(core6_dsc_post_valid),
    .dsc_post_ready(core6_dsc_post_ready),
    .dsc_post_data (core6_dsc_post_data),
    .dsc_cpl_valid (core6_dsc_cpl_valid),
    .dsc_cpl_ready (core6_dsc_cpl_ready),
    .dsc_cpl_data  (core6_dsc_cpl_data),
    .irq           (core6_irq)
  );

  ni_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .seq_clear     (seq_clear[7]),
    .node_id       (node_id),
    .core_id       (3'd7),
    .inj_push      (inj_push[15:14]),
    .inj_push_tail (inj_push_tail[15:14]),
    .inj_pop       (inj_pop[7]),
    .inj_pop_vc    (inj_pop_vc[7]),
    .inj_flit      (inj_flit[7]),
    .ej_valid      (ej_valid_east[3]),
    .ej_vc         (ej_vc_east[3]),
    .ej_flit       (ej_flit_east),
    .ej_credit     (ej_credit[15:14]),
    .reg_req_valid (reg_req_valid[7]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[7]),
    .reg_rsp_rdata (reg_rsp_rdata[7]),
    .mrd_req_valid (core7_mrd_req_valid),
    .mrd_req_ready (core7_mrd_req_ready),
    .mrd_req_addr  (core7_mrd_req_addr[27:4]),
    .mrd_rsp_valid (core7_mrd_rsp_valid),
    .mrd_rsp_ready (core7_mrd_rsp_ready),
    .mrd_rsp_data  (core7_mrd_rsp_data),
    .mwr_valid     (core7_mwr_valid),
    .mwr_ready     (core7_mwr_ready),
    .mwr_addr      (core7_mwr_addr[27:4]),
    .mwr_data      (core7_mwr_data),
    .mwr_strb      (core7_mwr_strb),
    .dsc_post_valid(core7_dsc_post_valid),
    .dsc_post_ready(core7_dsc_post_ready),
    .dsc_post_data (core7_dsc_post_data),
    .dsc_cpl_valid (core7_dsc_cpl_valid),
    .dsc_cpl_ready (core7_dsc_cpl_ready),
    .dsc_cpl_data  (core7_dsc_cpl_data),
    .irq           (core7_irq)
  );

endmodule
