// Occupancy and tail positions of one slice inject FIFO, as seen from the top.
module ni_top_mirror #(
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic push_tail,
  input  logic pop,
  output logic has_flit,
  output logic has_two,
  output logic front_tail,
  output logic next_packet   // a flit follows the first tail
);

  logic [DEPTH-1:0] occupied;   // thermometer, bit 0 is the front
  logic [DEPTH-1:0] tails;
  logic [DEPTH-1:0] occupied_shifted;
  logic [DEPTH-1:0] tails_shifted;
  logic [DEPTH-1:0] slot_stay;
  logic [DEPTH-1:0] slot_shifted;
  logic [DEPTH-1:0] occupied_stay_next;
  logic [DEPTH-1:0] occupied_pop_next;
  logic [DEPTH-1:0] tails_stay_next;
  logic [DEPTH-1:0] tails_pop_next;

  // NEXT STATE WITHOUT AND WITH A POP
  // Both are built ahead of the pop, which comes late from the grant decision.
  assign occupied_shifted = occupied >> 1;
  assign tails_shifted    = tails >> 1;
  assign slot_stay        = ~occupied & {occupied[DEPTH-2:0], 1'b1};
  assign slot_shifted     = ~occupied_shifted & {occupied_shifted[DEPTH-2:0], 1'b1};

  assign occupied_stay_next = push ? (occupied | slot_stay) : occupied;
  assign occupied_pop_next  = push ? (occupied_shifted | slot_shifted) : occupied_shifted;
  assign tails_stay_next    = (push && push_tail) ? (tails | slot_stay) : tails;
  assign tails_pop_next     = (push && push_tail) ? (tails_shifted | slot_shifted) : tails_shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
      tails    <= '0;
    end else if (pop) begin
      occupied <= occupied_pop_next;
      tails    <= tails_pop_next;
    end else begin
      occupied <= occupied_stay_next;
      tails    <= tails_stay_next;
    end
  end

  assign has_flit    = occupied[0];
  assign has_two     = occupied[1];
  assign front_tail  = tails[0];
  assign next_packet = |(tails[DEPTH-2:0] & occupied[DEPTH-1:1]);

  // The slice never pushes into a full FIFO, and the top never pops an empty mirror
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && occupied[DEPTH-1]));
      assert (!(pop && !occupied[0]));
    end
  end

endmodule
