// Inject arbitration at the centre cross: occupancy mirrors, VC arbiters, router credits and grants.
module ni_top_inject
  import ni_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] inj_push,        // bit 2s+v: slice s, VC v
  input  logic [15:0] inj_push_tail,
  output logic [7:0]  inj_pop,
  output logic [7:0]  inj_pop_vc,

  input  logic [1:0]  router_credit,   // from the north input register
  output logic        grant_valid,     // registered with inj_pop
  output logic        grant_vc,
  output logic        grant_south      // the granted slice is in rows 2 and 3
);

  localparam int CREDIT_W = 5;

  logic [1:0][7:0] has_flit;
  logic [1:0][7:0] has_two;
  logic [1:0][7:0] front_tail;
  logic [1:0][7:0] next_packet;
  logic [1:0][7:0] candidate;
  logic [1:0]      vc_request;
  logic [1:0]      ready;
  logic [1:0]      select;
  logic            any_ready;
  logic            chosen_vc;
  logic            last_vc;
  logic [1:0][7:0] pop;
  logic [7:0]      pop_slice;

  logic [1:0][CREDIT_W-1:0] credit;
  logic [1:0]               credit_ok;
  logic [1:0][CREDIT_W-1:0] credit_added;

  // MIRRORS
  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar v = 0; v < 2; v++) begin : g_vc
      ni_top_mirror #(
        .DEPTH(FLIT_DEPTH)
      ) u_mirror (
        .clk        (clk),
        .rst        (rst),
        .push       (inj_push[2*s+v]),
        .push_tail  (inj_push_tail[2*s+v]),
        .pop        (pop[v][s]),
        .has_flit   (has_flit[v][s]),
        .has_two    (has_two[v][s]),
        .front_tail (front_tail[v][s]),
        .next_packet(next_packet[v][s])
      );
    end
  end

  // PACKET ARBITERS
  for (genvar v = 0; v < 2; v++) begin : g_arbiter
    ni_top_arbiter u_arbiter (
      .clk        (clk),
      .rst        (rst),
      .has_flit   (has_flit[v]),
      .has_two    (has_two[v]),
      .front_tail (front_tail[v]),
      .next_packet(next_packet[v]),
      .grant      (select[v]),
      .candidate  (candidate[v]),
      .request    (vc_request[v])
    );
  end

  // VC CHOICE
  // VCs alternate by flit when both hold a candidate and a router credit.
  assign ready     = vc_request & credit_ok;
  assign any_ready = |ready;
  assign chosen_vc = (&ready) ? ~last_vc : ready[1];
  assign select[0] = any_ready & ~chosen_vc;
  assign select[1] = any_ready & chosen_vc;

  assign pop[0]    = select[0] ? candidate[0] : 8'd0;
  assign pop[1]    = select[1] ? candidate[1] : 8'd0;
  assign pop_slice = pop[0] | pop[1];

  // GRANT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      inj_pop     <= '0;
      inj_pop_vc  <= '0;
      grant_valid <= 1'b0;
      grant_vc    <= 1'b0;
      grant_south <= 1'b0;
      last_vc     <= 1'b0;
    end else begin
      inj_pop     <= pop_slice;
      inj_pop_vc  <= pop[1];
      grant_valid <= any_ready;
      grant_vc    <= chosen_vc;
      grant_south <= |{pop_slice[7:6], pop_slice[3:2]};
      if (any_ready) begin
        last_vc <= chosen_vc;
      end
    end
  end

  // ROUTER CREDITS
  // Both outcomes of the grant are prepared ahead of it, with the zero test.
  for (genvar v = 0; v < 2; v++) begin : g_credit
    assign credit_added[v] = credit[v] + CREDIT_W'(router_credit[v]);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[v]    <= '0;
        credit_ok[v] <= 1'b0;
      end else if (select[v]) begin
        credit[v]    <= credit_added[v] - CREDIT_W'(1);
        credit_ok[v] <= credit_added[v] != CREDIT_W'(1);
      end else begin
        credit[v]    <= credit_added[v];
        credit_ok[v] <= credit_added[v] != '0;
      end
    end
  end

  // Never a grant without a credit, and the counter never wraps
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(select[0] && credit[0] == '0));
      assert (!(select[1] && credit[1] == '0));
      assert (!(router_credit[0] && credit[0] == '1));
      assert (!(router_credit[1] && credit[1] == '1));
    end
  end

endmodule
