// Send request queue: descriptor port skid buffer in front of a 64-entry SRAM.
module ni_send_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        dsc_post_valid,
  output logic        dsc_post_ready,
  input  logic [63:0] dsc_post_data,

  output logic        desc_valid,
  output logic [63:0] desc_data,
  input  logic        desc_take
);

  logic        post_fire;
  logic        skid_clk;
  logic [63:0] skid_data [2];
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        drain;
  logic [5:0]  queue_write_ptr;
  logic [5:0]  queue_read_ptr;
  logic [6:0]  queue_count;
  logic        queue_full;
  logic        queue_empty;
  logic        read_issue;

  // SKID BUFFER
  // The ready register looks one transfer ahead, so the second entry catches the
  // descriptor that arrives in the cycle after the first one filled the buffer.
  assign post_fire = dsc_post_valid & dsc_post_ready;
  assign drain     = (skid_count != 2'd0) & ~queue_full;

  always_comb begin
    skid_count_next = skid_count;
    if (post_fire & ~drain) begin
      skid_count_next = skid_count + 2'd1;
    end else if (drain & ~post_fire) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_count     <= 2'd0;
      dsc_post_ready <= 1'b0;
    end else begin
      skid_count     <= skid_count_next;
      dsc_post_ready <= (skid_count_next != 2'd2);
      if (post_fire) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (drain) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end
  end

  ni_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (dsc_post_valid | rst),
    .test_enable(test_enable),
    .gclk       (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (post_fire & ~skid_write_ptr) begin
      skid_data[0] <= dsc_post_data;
    end
    if (post_fire & skid_write_ptr) begin
      skid_data[1] <= dsc_post_data;
    end
  end

  // QUEUE POINTERS
  // An entry is read only after the edge that wrote it, and the count never passes
  // 64, so the read and write addresses never meet in one cycle.
  assign queue_full  = (queue_count == 7'd64);
  assign queue_empty = (queue_count == 7'd0);
  assign read_issue  = ~queue_empty & (~desc_valid | desc_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= 6'd0;
      queue_read_ptr  <= 6'd0;
      queue_count     <= 7'd0;
      desc_valid      <= 1'b0;
    end else begin
      if (drain) begin
        queue_write_ptr <= queue_write_ptr + 6'd1;
      end
      if (read_issue) begin
        queue_read_ptr <= queue_read_ptr + 6'd1;
      end
      if (drain & ~read_issue) begin
        queue_count <= queue_count + 7'd1;
      end else if (read_issue & ~drain) begin
        queue_count <= queue_count - 7'd1;
      end
      if (read_issue) begin
        desc_valid <= 1'b1;
      end else if (desc_take) begin
        desc_valid <= 1'b0;
      end
    end
  end

  // DESCRIPTOR SRAM
  // The macro holds its read data until the next read, so the descriptor stays on
  // desc_data until it is taken.
  ni_sram_1r1w_64x64 u_sram (
    .clk         (clk),
    .read_enable (read_issue),
    .read_addr   (queue_read_ptr),
    .read_data   (desc_data),
    .write_enable(drain),
    .write_addr  (queue_write_ptr),
    .write_data  (skid_data[skid_read_ptr])
  );

endmodule
