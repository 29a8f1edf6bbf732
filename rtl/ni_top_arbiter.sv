// Round-robin packet arbiter of one inject VC over the eight slices.
module ni_top_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] has_flit,
  input  logic [7:0] has_two,
  input  logic [7:0] front_tail,
  input  logic [7:0] next_packet,
  input  logic       grant,       // the candidate's front flit is sent this cycle
  output logic [7:0] candidate,   // one-hot or zero
  output logic       request
);

  logic       locked;
  logic [7:0] lock_slice;
  logic [7:0] next_start;
  logic [7:0] above_last;   // slices after the last one started, in round-robin order
  logic       candidate_tail;
  logic [7:0] eligible;
  logic [7:0] rank_after;
  logic [7:0] eligible_after;
  logic [7:0] pick_from;
  logic [7:0] pick;

  // CANDIDATE
  assign candidate      = locked ? lock_slice : next_start;
  assign request        = |(candidate & has_flit);
  assign candidate_tail = |(candidate & front_tail);

  // NEXT PACKET START
  // The choice is made a cycle ahead and registered, so the round-robin is off the grant path.
  // A slice whose only flit may leave this cycle is left out, because the choice is used next cycle.
  always_comb begin
    if (locked) begin
      eligible = (lock_slice & next_packet) | (~lock_slice & has_flit);
    end else begin
      eligible = has_flit & ~(next_start & ~has_two);
    end
  end

  // An unlocked candidate with a flit changes only at its own start, so the pick then ranks
  // the slices after it. above_last would move there only at that start's edge.
  assign rank_after     = (~locked & request) ? ~(next_start | (next_start - 8'd1)) : above_last;
  assign eligible_after = eligible & rank_after;
  assign pick_from      = (|eligible_after) ? eligible_after : eligible;
  assign pick           = pick_from & (~pick_from + 8'd1);

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      locked     <= 1'b0;
      lock_slice <= '0;
      next_start <= '0;
      above_last <= '0;
    end else begin
      // A start that its VC did not take this cycle still has its flit, so it stays the choice
      if (locked || grant || !request) begin
        next_start <= pick;
      end
      if (grant) begin
        locked     <= ~candidate_tail;
        lock_slice <= candidate;
      end
      if (grant && !locked) begin
        above_last <= ~(next_start | (next_start - 8'd1));
      end
    end
  end

  // A start needs a registered choice that still has its flit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(grant && !request));
      assert ((candidate & (candidate - 8'd1)) == 8'd0);
    end
  end

endmodule
