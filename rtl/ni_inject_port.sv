// Inject FIFOs of both VCs and the spine flit register.
module ni_inject_port
  import ni_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         push,
  input  logic         push_vc,
  input  logic         push_tail,
  input  logic [143:0] push_flit,
  output logic [1:0]   inject_full,

  output logic [1:0]   inj_push,
  output logic [1:0]   inj_push_tail,
  input  logic         inj_pop,
  input  logic         inj_pop_vc,
  output logic [143:0] inj_flit
);

  localparam int CNT_W = $clog2(FLIT_DEPTH + 1);

  logic [143:0]     head_data [2];
  logic [1:0]       fifo_empty;
  logic [CNT_W-1:0] fifo_count [2];
  logic             flit_clk;
  logic             flit_loaded;

  // FIFOS
  for (genvar v = 0; v < 2; v++) begin : g_vc
    ni_flit_fifo #(
      .DEPTH(FLIT_DEPTH),
      .WIDTH(144)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .test_enable(test_enable),
      .push       (push & (push_vc == 1'(v))),
      .push_data  (push_flit),
      .pop        (inj_pop & (inj_pop_vc == 1'(v))),
      .head_data  (head_data[v]),
      .empty      (fifo_empty[v]),
      .full       (inject_full[v]),
      .count      (fifo_count[v])
    );
  end

  // PUSH PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      inj_push      <= 2'b00;
      inj_push_tail <= 2'b00;
    end else begin
      inj_push[0]      <= push & ~push_vc;
      inj_push[1]      <= push & push_vc;
      inj_push_tail[0] <= push & ~push_vc & push_tail;
      inj_push_tail[1] <= push & push_vc & push_tail;
    end
  end

  // SPINE FLIT REGISTER
  // Cleared in every cycle without a pop, since the top merges the slices with an OR.
  ni_clock_gate u_flit_gate (
    .clk        (clk),
    .enable     (inj_pop | flit_loaded | rst),
    .test_enable(test_enable),
    .gclk       (flit_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_loaded <= 1'b0;
    end else begin
      flit_loaded <= inj_pop;
    end
  end

  always_ff @(posedge flit_clk) begin
    if (rst || !inj_pop) begin
      inj_flit <= '0;
    end else begin
      inj_flit <= head_data[inj_pop_vc];
    end
  end

  // The top pops only flits that its mirror shows
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(inj_pop && fifo_empty[inj_pop_vc]));
      assert (fifo_count[0] <= CNT_W'(FLIT_DEPTH));
      assert (fifo_count[1] <= CNT_W'(FLIT_DEPTH));
    end
  end

endmodule
