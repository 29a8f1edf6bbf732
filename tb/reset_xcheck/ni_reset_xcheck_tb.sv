`timescale 1ns/1ps

module ni_reset_xcheck_tb;

  // Icarus starts every variable at X, so the first reset is applied to an unknown state.
  localparam real CLK_NS          = 0.8889;
  localparam real RING_NS         = 5.0;
  localparam real RING_PHASE_NS   = 1.3;
  localparam real MESH_RESET_NS   = 28.445;           // 32 clk and 4 ring_clk cycles
  localparam real RING_RESET_NS   = 20.0;             // 4 ring_clk and 8 clk cycles
  localparam int  MESH_HOLD       = 5;                // outputs low this many cycles after the pin falls
  localparam int  RING_HOLD       = 4;
  localparam int  MESH_RELEASE    = 5;                // internal reset ends this many cycles after the pin rises
  localparam int  RING_RELEASE    = 3;
  localparam int  CHECK_CYCLES    = 1000;
  localparam int  CORES           = 8;
  localparam int  MESH_LOW        = 3 + 5 * CORES;    // valid, ready and credit outputs of the mesh domain
  localparam int  RING_BIT        = MESH_LOW + 1 + CORES;
  localparam int  CONTROLS        = RING_BIT + 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         scan_en;
  logic         test_mode;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  logic         rt_inj_valid;
  logic         rt_inj_vc;
  logic [143:0] rt_inj_flit;
  logic [1:0]   rt_inj_credit;
  logic         rt_ej_valid;
  logic         rt_ej_vc;
  logic [143:0] rt_ej_flit;
  logic [1:0]   rt_ej_credit;

  logic         ring_in_valid;
  logic [55:0]  ring_in_data;
  logic         ring_out_valid;
  logic [55:0]  ring_out_data;

  // CORE PORTS
`define NI_CORE_SIGNALS(n) \
  logic         core``n``_mrd_req_valid; \
  logic         core``n``_mrd_req_ready; \
  logic [27:0]  core``n``_mrd_req_addr; \
  logic         core``n``_mrd_rsp_valid; \
  logic         core``n``_mrd_rsp_ready; \
  logic [127:0] core``n``_mrd_rsp_data; \
  logic         core``n``_mwr_valid; \
  logic         core``n``_mwr_ready; \
  logic [27:0]  core``n``_mwr_addr; \
  logic [127:0] core``n``_mwr_data; \
  logic [15:0]  core``n``_mwr_strb; \
  logic         core``n``_dsc_post_valid; \
  logic         core``n``_dsc_post_ready; \
  logic [63:0]  core``n``_dsc_post_data; \
  logic         core``n``_dsc_cpl_valid; \
  logic         core``n``_dsc_cpl_ready; \
  logic [63:0]  core``n``_dsc_cpl_data; \
  logic         core``n``_irq; \
  assign core``n``_mrd_req_ready  = 1'b1; \
  assign core``n``_mrd_rsp_valid  = 1'b0; \
  assign core``n``_mrd_rsp_data   = '0; \
  assign core``n``_mwr_ready      = 1'b1; \
  assign core``n``_dsc_post_valid = 1'b0; \
  assign core``n``_dsc_post_data  = '0; \
  assign core``n``_dsc_cpl_ready  = 1'b1;

  `NI_CORE_SIGNALS(0)
  `NI_CORE_SIGNALS(1)
  `NI_CORE_SIGNALS(2)
  `NI_CORE_SIGNALS(3)
  `NI_CORE_SIGNALS(4)
  `NI_CORE_SIGNALS(5)
  `NI_CORE_SIGNALS(6)
  `NI_CORE_SIGNALS(7)

`define NI_CORE_LOW(n) \
  core``n``_dsc_cpl_valid, core``n``_dsc_post_ready, core``n``_mwr_valid, core``n``_mrd_rsp_ready, core``n``_mrd_req_valid

  // IDLE INPUTS
  assign scan_en       = 1'b0;
  assign test_mode     = 1'b0;
  assign scan_in       = '0;
  assign rt_inj_credit = 2'b00;
  assign rt_ej_valid   = 1'b0;
  assign rt_ej_vc      = 1'b0;
  assign rt_ej_flit    = '0;
  assign ring_in_valid = 1'b0;
  assign ring_in_data  = '0;

  ni_top dut (.*);

  // CONTROL OUTPUTS
  // Bits 0 to MESH_LOW-1 must be low during a mesh reset and ring_out_valid during a ring reset.
  logic [CONTROLS-1:0] control;

  assign control = {
    ring_out_valid,
    core7_irq, core6_irq, core5_irq, core4_irq, core3_irq, core2_irq, core1_irq, core0_irq,
    rt_inj_vc,
    `NI_CORE_LOW(7), `NI_CORE_LOW(6), `NI_CORE_LOW(5), `NI_CORE_LOW(4),
    `NI_CORE_LOW(3), `NI_CORE_LOW(2), `NI_CORE_LOW(1), `NI_CORE_LOW(0),
    rt_ej_credit[1], rt_ej_credit[0],
    rt_inj_valid
  };

  function automatic string control_name(input int index);
    string core_port [0:4];
    core_port[0] = "mrd_req_valid";
    core_port[1] = "mrd_rsp_ready";
    core_port[2] = "mwr_valid";
    core_port[3] = "dsc_post_ready";
    core_port[4] = "dsc_cpl_valid";
    if (index == 0) return "rt_inj_valid";
    if (index < 3) return $sformatf("rt_ej_credit[%0d]", index - 1);
    if (index < MESH_LOW) return $sformatf("core%0d_%s", (index - 3) / 5, core_port[(index - 3) % 5]);
    if (index == MESH_LOW) return "rt_inj_vc";
    if (index < RING_BIT) return $sformatf("core%0d_irq", index - MESH_LOW - 1);
    return "ring_out_valid";
  endfunction

  // CLOCKS
  // Half periods of 444 and 445 ps keep the mesh period at 0.8889 ns on a 1 ps grid.
  initial begin
    forever begin
      #0.4445 clk = 1'b1;
      #0.4444 clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_NS / 2.0) ring_clk = 1'b0;
      #(RING_NS / 2.0);
    end
  end

  // LOW-SINCE RECORD
  // Time from which each output has stayed at 0, or -1 while it is 1, X or Z.
  real low_since [0:CONTROLS-1];

  for (genvar i = 0; i < CONTROLS; i++) begin : g_low
    initial low_since[i] = -1.0;
    always @(control[i]) begin
      low_since[i] = (control[i] === 1'b0) ? $realtime : -1.0;
    end
  end

  // CHECKS
  int  errors = 0;
  int  x_reports = 0;
  bit  mesh_x_check = 1'b0;
  bit  ring_x_check = 1'b0;
  int  mesh_checked = 0;
  int  ring_checked = 0;
  real mesh_fall;
  real ring_fall;

  always @(negedge clk) begin
    if (mesh_x_check) begin
      mesh_checked++;
      for (int i = 0; i < RING_BIT; i++) begin
        if ($isunknown(control[i])) begin
          errors++;
          if (x_reports < 20) begin
            x_reports++;
            $display("FAIL unknown %s = %b at %0.3f ns", control_name(i), control[i], $realtime);
          end
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_x_check) begin
      ring_checked++;
      if ($isunknown(control[RING_BIT])) begin
        errors++;
        if (x_reports < 20) begin
          x_reports++;
          $display("FAIL unknown %s = %b at %0.3f ns", control_name(RING_BIT), control[RING_BIT], $realtime);
        end
      end
    end
  end

  // Called just before the pin rises: every output of the set must have been low without a
  // break since the stated number of cycles after the pin fell.
  task automatic check_held_low(input int first, input int last, input real fall, input real period,
                                input int hold, input string domain);
    real latest;
    real worst;
    int  worst_index;
    latest = fall + hold * period;
    worst = -1.0;
    worst_index = first;
    for (int i = first; i <= last; i++) begin
      if (low_since[i] < 0.0) begin
        errors++;
        $display("FAIL %s never low during the %s reset (%b at %0.3f ns)", control_name(i), domain,
                 control[i], $realtime);
      end else begin
        if (low_since[i] > latest) begin
          errors++;
          $display("FAIL %s low only %0.2f cycles after the %s reset pin fell, limit %0d",
                   control_name(i), (low_since[i] - fall) / period, domain, hold);
        end
        if (low_since[i] > fall && low_since[i] - fall > worst) begin
          worst = low_since[i] - fall;
          worst_index = i;
        end
      end
    end
    if (worst >= 0.0) begin
      $display("%s reset from %0.3f ns: outputs low after at most %0.2f cycles (%s)", domain, fall,
               worst / period, control_name(worst_index));
    end else begin
      $display("%s reset from %0.3f ns: outputs already low", domain, fall);
    end
  endtask

  // RESET SEQUENCES
  task automatic mesh_reset(input real length);
    mesh_fall = $realtime;
    rst_n = 1'b0;
    #(length);
    check_held_low(0, MESH_LOW - 1, mesh_fall, CLK_NS, MESH_HOLD, "mesh");
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length);
    ring_fall = $realtime;
    ring_rst_n = 1'b0;
    #(length);
    check_held_low(RING_BIT, RING_BIT, ring_fall, RING_NS, RING_HOLD, "ring");
    ring_rst_n = 1'b1;
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    // both resets from the unknown start, each at its minimum length
    fork
      mesh_reset(MESH_RESET_NS);
      ring_reset(RING_RESET_NS);
    join
    fork
      begin
        repeat (MESH_RELEASE) @(posedge clk);
        mesh_x_check = 1'b1;
      end
      begin
        repeat (RING_RELEASE) @(posedge ring_clk);
        ring_x_check = 1'b1;
      end
    join
    $display("internal resets ended at %0.3f ns", $realtime);
    run_cycles(CHECK_CYCLES);

    // mesh reset alone, off the clock grid
    #0.3;
    mesh_reset(MESH_RESET_NS);
    run_cycles(CHECK_CYCLES);

    // ring reset alone
    #0.7;
    ring_reset(RING_RESET_NS);
    run_cycles(CHECK_CYCLES);

    // both again, the ring pin first
    #1.9;
    fork
      ring_reset(RING_RESET_NS);
      begin
        #0.5;
        mesh_reset(MESH_RESET_NS);
      end
    join
    run_cycles(CHECK_CYCLES);

    $display("checked %0d clk and %0d ring_clk samples", mesh_checked, ring_checked);
    if (mesh_checked < 3 * CHECK_CYCLES || ring_checked < CHECK_CYCLES / 10) begin
      errors++;
      $display("FAIL too few samples");
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
