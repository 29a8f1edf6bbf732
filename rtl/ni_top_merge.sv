// Inject flit merge along the spine and the router inject port registers.
module ni_top_merge (
  input  logic             clk,
  input  logic             rst_centre,
  input  logic             rst_north,
  input  logic             test_enable,

  input  logic [7:0][143:0] slice_flit,
  input  logic             grant_valid,
  input  logic             grant_vc,
  input  logic             grant_south,

  output logic             rt_inj_valid,
  output logic             rt_inj_vc,
  output logic [143:0]     rt_inj_flit,
  input  logic [1:0]       rt_inj_credit,
  output logic [1:0]       router_credit
);

  logic         popped_valid;     // a slice drives its flit register this cycle
  logic         popped_vc;
  logic         popped_south;
  logic         south_loaded;
  logic         north_loaded;
  logic         merged_valid;
  logic         merged_vc;
  logic         south_clk;
  logic         north_clk;
  logic [143:0] south_flit;
  logic [143:0] north_flit;

  // GRANT PIPELINE
  always_ff @(posedge clk) begin
    if (rst_centre) begin
      popped_valid <= 1'b0;
      popped_vc    <= 1'b0;
      popped_south <= 1'b0;
      south_loaded <= 1'b0;
      north_loaded <= 1'b0;
      merged_valid <= 1'b0;
      merged_vc    <= 1'b0;
    end else begin
      popped_valid <= grant_valid;
      popped_vc    <= grant_vc;
      popped_south <= grant_south;
      south_loaded <= popped_valid & popped_south;
      north_loaded <= popped_valid & ~popped_south;
      merged_valid <= popped_valid;
      merged_vc    <= popped_vc;
    end
  end

  // HALF-SPINE REGISTERS
  // Rows 2 and 3 are merged at the centre cross, rows 0 and 1 between them, so both halves
  // reach the north band after one stage. Each register is loaded for a flit and once more
  // after it, when every slice drives zero, because the next stage merges them with an OR.
  ni_clock_gate u_south_gate (
    .clk        (clk),
    .enable     ((popped_valid & popped_south) | south_loaded | rst_centre),
    .test_enable(test_enable),
    .gclk       (south_clk)
  );

  ni_clock_gate u_north_gate (
    .clk        (clk),
    .enable     ((popped_valid & ~popped_south) | north_loaded | rst_centre),
    .test_enable(test_enable),
    .gclk       (north_clk)
  );

  // The outer row's pair is merged first, beside its own spine position, so that each cut of the
  // spine carries one inject bus. The keep attribute holds synthesis to that order.
  (* keep *) logic [143:0] row3_flit;
  (* keep *) logic [143:0] row1_flit;

  assign row3_flit = slice_flit[3] | slice_flit[7];
  assign row1_flit = slice_flit[1] | slice_flit[5];

  always_ff @(posedge south_clk) begin
    south_flit <= row3_flit | slice_flit[2] | slice_flit[6];
  end

  always_ff @(posedge north_clk) begin
    north_flit <= row1_flit | slice_flit[0] | slice_flit[4];
  end

  // ROUTER INJECT PORT
  always_ff @(posedge clk) begin
    if (rst_north) begin
      rt_inj_valid <= 1'b0;
      rt_inj_vc    <= 1'b0;
    end else begin
      rt_inj_valid <= merged_valid;
      rt_inj_vc    <= merged_vc & merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    rt_inj_flit <= south_flit | north_flit;
  end

  // ROUTER CREDIT INPUT
  always_ff @(posedge clk) begin
    if (rst_north) begin
      router_credit <= 2'b00;
    end else begin
      router_credit <= rt_inj_credit;
    end
  end

endmodule
