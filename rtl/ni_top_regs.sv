// Register bus at the centre cross and the top's own registers.
module ni_top_regs (
  input  logic            clk,
  input  logic            rst,

  input  logic            bus_req_valid,
  input  logic            bus_req_write,
  input  logic [3:0]      bus_req_target,
  input  logic [7:0]      bus_req_addr,
  input  logic [31:0]     bus_req_wdata,
  output logic            bus_rsp_valid,
  output logic            bus_rsp_error,
  output logic [31:0]     bus_rsp_rdata,

  output logic [7:0]      reg_req_valid,
  output logic            reg_req_write,
  output logic [7:0]      reg_req_addr,
  output logic [31:0]     reg_req_wdata,
  input  logic [7:0]      reg_rsp_valid,
  input  logic [7:0][31:0] reg_rsp_rdata,

  input  logic            drop_pulse,
  input  logic            flit_pulse,
  output logic [5:0]      node_id
);

  localparam logic [7:0] ADDR_NODE_ID        = 8'h00;
  localparam logic [7:0] ADDR_EJ_DROP_COUNT  = 8'h01;
  localparam logic [7:0] ADDR_INJ_FLIT_COUNT = 8'h02;

  logic        top_valid;
  logic        error_valid;
  logic        top_rsp_valid;
  logic [31:0] top_rsp_rdata;
  logic        error_rsp_valid;
  logic [15:0] drop_count;
  logic [31:0] flit_count;
  logic        top_write;
  logic [31:0] slice_rdata;

  // REQUEST STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_req_valid <= '0;
      top_valid     <= 1'b0;
      error_valid   <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        reg_req_valid[s] <= bus_req_valid & (bus_req_target == 4'(s));
      end
      top_valid   <= bus_req_valid & (bus_req_target == 4'd8);
      error_valid <= bus_req_valid & (bus_req_target > 4'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req_valid) begin
      reg_req_write <= bus_req_write;
      reg_req_addr  <= bus_req_addr;
      reg_req_wdata <= bus_req_wdata;
    end
  end

  // TOP REGISTERS
  // A write to a counter clears it, and an event in the same cycle is still counted.
  assign top_write = top_valid & reg_req_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_id    <= '0;
      drop_count <= '0;
      flit_count <= '0;
    end else begin
      if (top_write && reg_req_addr == ADDR_NODE_ID) begin
        node_id <= reg_req_wdata[5:0];
      end
      if (top_write && reg_req_addr == ADDR_EJ_DROP_COUNT) begin
        drop_count <= 16'(drop_pulse);
      end else if (drop_pulse && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (flit_pulse) begin
        flit_count <= flit_count + 32'd1;
      end
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (rst) begin
      top_rsp_valid   <= 1'b0;
      error_rsp_valid <= 1'b0;
      top_rsp_rdata   <= '0;
    end else begin
      top_rsp_valid   <= top_valid;
      error_rsp_valid <= error_valid;
      if (top_valid && !reg_req_write) begin
        case (reg_req_addr)
          ADDR_NODE_ID:        top_rsp_rdata <= {26'd0, node_id};
          ADDR_EJ_DROP_COUNT:  top_rsp_rdata <= {16'd0, drop_count};
          ADDR_INJ_FLIT_COUNT: top_rsp_rdata <= flit_count;
          default:             top_rsp_rdata <= '0;
        endcase
      end else begin
        top_rsp_rdata <= '0;
      end
    end
  end

  always_comb begin
    slice_rdata = '0;
    for (int s = 0; s < 8; s++) begin
      slice_rdata = slice_rdata | reg_rsp_rdata[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_rsp_valid <= 1'b0;
      bus_rsp_error <= 1'b0;
      bus_rsp_rdata <= '0;
    end else begin
      bus_rsp_valid <= (|reg_rsp_valid) | top_rsp_valid | error_rsp_valid;
      bus_rsp_error <= error_rsp_valid;
      bus_rsp_rdata <= slice_rdata | top_rsp_rdata;
    end
  end

  // At most one access is open, so responses never meet
  logic [9:0] responders;

  assign responders = {reg_rsp_valid, top_rsp_valid, error_rsp_valid};

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((responders & (responders - 10'd1)) == 10'd0);
    end
  end

endmodule
