// The kit's clock gate as a black box, for equivalence runs in which both sides use the same gates.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
