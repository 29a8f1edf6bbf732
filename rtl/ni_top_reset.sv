// Reset synchronizers and the registered reset distribution of both clock domains.
module ni_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  (* keep *) output logic       rst_north,      // mesh domain, active high
  (* keep *) output logic       rst_centre,
  (* keep *) output logic       rst_south,
  (* keep *) output logic [7:0] slice_rst_n,
  (* keep *) output logic [7:0] seq_clear,

  output logic       ring_rst,       // ring domain, active high
  output logic       mesh_rst_ring   // mesh reset state seen on ring_clk
);

  logic mesh_rst_sync;
  logic ring_rst_sync;
  logic ring_rst_mesh;

  // SYNCHRONIZERS
  // The synchronizers themselves have no reset: they must follow their pins in every state.
  ni_sync2 u_mesh_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (~rst_n),
    .q  (mesh_rst_sync)
  );

  ni_sync2 u_ring_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d  (~ring_rst_n),
    .q  (ring_rst_sync)
  );

  // MESH DISTRIBUTION
  // One register per region and per slice, all loaded from the synchronizer in the same cycle.
  always_ff @(posedge clk) begin
    rst_north   <= mesh_rst_sync;
    rst_centre  <= mesh_rst_sync;
    rst_south   <= mesh_rst_sync;
    slice_rst_n <= {8{~mesh_rst_sync}};
    seq_clear   <= {8{mesh_rst_sync & ring_rst_mesh}};
  end

  // RING DISTRIBUTION
  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_sync;
  end

  // RESET STATE ACROSS DOMAINS
  ni_sync2 u_ring_to_mesh (
    .clk(clk),
    .rst(1'b0),
    .d  (ring_rst),
    .q  (ring_rst_mesh)
  );

  ni_sync2 u_mesh_to_ring (
    .clk(ring_clk),
    .rst(1'b0),
    .d  (rst_south),
    .q  (mesh_rst_ring)
  );

endmodule
