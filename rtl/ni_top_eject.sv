// Eject path in the north band: input register, staging FIFOs, head registers, steering and credits.
module ni_top_eject
  import ni_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             rt_ej_valid,
  input  logic             rt_ej_vc,
  input  logic [143:0]     rt_ej_flit,
  output logic [1:0]       rt_ej_credit,

  output logic [3:0]       ej_valid_west, // slices 0 to 3
  output logic [3:0]       ej_vc_west,
  output logic [143:0]     ej_flit_west,
  output logic [3:0]       ej_valid_east, // slices 4 to 7
  output logic [3:0]       ej_vc_east,
  output logic [143:0]     ej_flit_east,
  input  logic [15:0]      ej_credit,     // bit 2s+v: slice s, VC v

  output logic             drop_pulse
);

  localparam int STAGE_W   = 147;   // target slice above the flit
  localparam int SLICE_CW  = $clog2(FLIT_DEPTH + 1);
  localparam int OWED_W    = $clog2(EJ_DEPTH + 1);
  localparam int DELAY_W   = $clog2(CREDIT_START_DELAY + 1);

  logic               in_valid;
  logic               in_vc;
  logic [143:0]       in_flit;
  logic               in_head;
  logic [2:0]         in_target;
  logic               in_drop;
  logic               in_keep;

  logic [1:0]         seen_head;
  logic [1:0][2:0]    packet_target;

  logic [1:0]         fifo_push;
  logic [1:0]         fifo_pop;
  logic [1:0]         fifo_empty;
  logic [1:0]         fifo_full;
  logic [1:0][3:0]    fifo_count;
  logic [STAGE_W-1:0] fifo_head [2];

  logic [1:0]         in_this_vc;
  logic [1:0]         head_free;
  logic [1:0]         head_load;          // a flit enters the head register, and its router credit is owed
  logic [1:0]         head_valid;
  logic [2:0]         head_target [2];
  logic [143:0]       head_flit [2];

  logic [1:0]         candidate_ok;
  logic [1:0]         select;
  logic               any_ok;
  logic               chosen_vc;
  logic               last_vc;
  logic [2:0]         send_target;
  logic [143:0]       send_flit;
  logic               send_west;
  logic               send_east;
  logic               west_clk;
  logic               east_clk;

  logic [7:0][1:0]    slice_credit_ok;
  logic [1:0][1:0]    target_credit_ok;   // credit flags of each head's target slice

  // NORTH INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rt_ej_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_vc   <= rt_ej_vc;
    in_flit <= rt_ej_flit;
  end

  // PACKET TRACKING
  // After reset each VC drops flits until its first head. Payload flits take the slice of
  // their head, which is kept with every staged flit.
  assign in_head   = in_flit[FLIT_HEAD];
  assign in_target = in_head ? in_flit[117:115] : packet_target[in_vc];
  assign in_drop   = in_valid & ~in_head & ~seen_head[in_vc];
  assign in_keep   = in_valid & ~in_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_head     <= 2'b00;
      packet_target <= '0;
    end else if (in_keep && in_head) begin
      seen_head[in_vc]     <= 1'b1;
      packet_target[in_vc] <= in_flit[117:115];
    end
  end

  // STAGING FIFOS
  for (genvar v = 0; v < 2; v++) begin : g_stage
    ni_flit_fifo #(
      .DEPTH(EJ_DEPTH),
      .WIDTH(STAGE_W)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .test_enable(test_enable),
      .push       (fifo_push[v]),
      .push_data  ({in_target, in_flit}),
      .pop        (fifo_pop[v]),
      .head_data  (fifo_head[v]),
      .empty      (fifo_empty[v]),
      .full       (fifo_full[v]),
      .count      (fifo_count[v])
    );
  end

  // HEAD REGISTERS
  // The head register is the staging FIFO's output stage. It is refilled in the cycle that
  // its flit is steered, from the FIFO or, when the FIFO is empty, straight from the input
  // register.
  for (genvar v = 0; v < 2; v++) begin : g_head
    logic         head_clk;
    logic [2:0]   target;
    logic [143:0] flit;

    assign in_this_vc[v] = in_keep & (in_vc == 1'(v));
    assign head_free[v]  = ~head_valid[v] | select[v];
    assign head_load[v]  = head_free[v] & (~fifo_empty[v] | in_this_vc[v]);
    assign fifo_pop[v]   = head_free[v] & ~fifo_empty[v];
    assign fifo_push[v]  = in_this_vc[v] & ~(head_free[v] & fifo_empty[v]);

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[v] <= 1'b0;
      end else if (head_free[v]) begin
        head_valid[v] <= head_load[v];
      end
    end

    ni_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load[v] | rst),
      .test_enable(test_enable),
      .gclk       (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (fifo_empty[v]) begin
        target <= in_target;
        flit   <= in_flit;
      end else begin
        target <= fifo_head[v][146:144];
        flit   <= fifo_head[v][143:0];
      end
    end

    assign head_target[v] = target;
    assign head_flit[v]   = flit;
  end

  // STEERING DECISION
  // The decision reads only the head registers and the registered credit flags, so the
  // staging FIFO's read and the counters stay out of it. VCs alternate by flit when both can
  // send.
  for (genvar v = 0; v < 2; v++) begin : g_candidate
    assign target_credit_ok[v] = slice_credit_ok[head_target[v]];
    assign candidate_ok[v]     = head_valid[v] & target_credit_ok[v][v];
  end

  assign any_ok      = |candidate_ok;
  assign chosen_vc   = (&candidate_ok) ? ~last_vc : candidate_ok[1];
  assign select[0]   = any_ok & ~chosen_vc;
  assign select[1]   = any_ok & chosen_vc;
  assign send_target = head_target[chosen_vc];
  assign send_flit   = head_flit[chosen_vc];
  assign send_west   = any_ok & ~send_target[2];
  assign send_east   = any_ok & send_target[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_vc <= 1'b0;
    end else if (any_ok) begin
      last_vc <= chosen_vc;
    end
  end

  // STEERING REGISTERS
  // One copy stands at the north end of each column and drives that column's four slices.
  // Each copy loads only for a flit to its own column, so the copies are not equivalent and
  // synthesis keeps them apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      ej_valid_west <= '0;
      ej_valid_east <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ej_valid_west[s] <= send_west & (send_target[1:0] == 2'(s));
        ej_valid_east[s] <= send_east & (send_target[1:0] == 2'(s));
      end
    end
  end

  ni_clock_gate u_steer_gate_west (
    .clk        (clk),
    .enable     (send_west | rst),
    .test_enable(test_enable),
    .gclk       (west_clk)
  );

  always_ff @(posedge west_clk) begin
    ej_vc_west   <= {4{chosen_vc}};
    ej_flit_west <= send_flit;
  end

  ni_clock_gate u_steer_gate_east (
    .clk        (clk),
    .enable     (send_east | rst),
    .test_enable(test_enable),
    .gclk       (east_clk)
  );

  always_ff @(posedge east_clk) begin
    ej_vc_east   <= {4{chosen_vc}};
    ej_flit_east <= send_flit;
  end

  // SLICE EJECT CREDITS
  // The slice's credit pulse goes straight into the counter, and the flag of a non-zero count
  // is registered beside it. The steering register and this counter take two cycles of the
  // five-cycle loop, and the slice has the other three.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar v = 0; v < 2; v++) begin : g_vc
      logic [SLICE_CW-1:0] count;
      logic [SLICE_CW-1:0] count_added;
      logic                sent;

      assign count_added = count + SLICE_CW'(ej_credit[2*s+v]);
      assign sent        = select[v] & (send_target == 3'(s));

      always_ff @(posedge clk) begin
        if (rst) begin
          count                 <= SLICE_CW'(FLIT_DEPTH);
          slice_credit_ok[s][v] <= 1'b1;
        end else if (sent) begin
          count                 <= count_added - SLICE_CW'(1);
          slice_credit_ok[s][v] <= count_added != SLICE_CW'(1);
        end else begin
          count                 <= count_added;
          slice_credit_ok[s][v] <= count_added != '0;
        end
      end

      // A slice never returns more credits than it was given
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(ej_credit[2*s+v] && count == SLICE_CW'(FLIT_DEPTH)));
        end
      end
    end
  end

  // ROUTER CREDIT RETURN
  // Credits are owed from reset for the whole staging depth, and one more for every flit that
  // enters a head register or is dropped. They are paid one pulse per cycle per VC once the
  // start delay has passed. The head register is a slot that the router does not count,
  // which keeps the block's share of the router's credit loop at three cycles.
  logic [DELAY_W-1:0] delay_count;
  logic               started;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_count <= '0;
      started     <= 1'b0;
    end else if (!started) begin
      delay_count <= delay_count + 1'b1;
      started     <= delay_count == DELAY_W'(CREDIT_START_DELAY - 1);
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_owed
    logic [OWED_W-1:0] owed;
    logic              pay;
    logic              dropped;
    logic              arriving;

    assign pay      = started & (owed != '0);
    assign dropped  = in_drop & (in_vc == 1'(v));
    assign arriving = in_valid & (in_vc == 1'(v));

    always_ff @(posedge clk) begin
      if (rst) begin
        owed            <= OWED_W'(EJ_DEPTH);
        rt_ej_credit[v] <= 1'b0;
      end else begin
        owed            <= owed + OWED_W'(head_load[v]) + OWED_W'(dropped) - OWED_W'(pay);
        rt_ej_credit[v] <= pay;
      end
    end

    // The router never sends a flit without a credit, so every flit not yet paid for fits in
    // the staging FIFO
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ({1'b0, owed} + 5'(fifo_count[v]) + 5'(arriving) <= 5'(EJ_DEPTH));
        assert (!(fifo_push[v] && !fifo_pop[v] && fifo_full[v]));
      end
    end
  end

  // DROP COUNT PULSE
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= in_drop;
    end
  end

endmodule
