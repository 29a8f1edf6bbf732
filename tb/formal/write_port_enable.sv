// Reference for make formal-write-port: the write port as of commit a021544, whose port register
// loaded under one enable built from mwr_ready. The committed write port must be equal to it.
// Core memory write port register with a short beat queue behind it.
module ni_rx_write_port
  import ni_rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // beats from the drain, taken without a handshake
  input  logic               beat_valid,
  input  write_beat_t        beat,
  output logic               beat_leave,        // a beat entered the port register

  // core memory write port
  output logic               mwr_valid,
  output logic [27:0]        mwr_addr,
  output logic [127:0]       mwr_data,
  output logic [15:0]        mwr_strb,
  input  logic               mwr_ready,

  // last beat of a packet accepted
  output logic               done_valid,
  output logic [ENTRY_W-1:0] done_entry
);

  localparam int PTR_W = $clog2(BEAT_QUEUE);
  localparam int CNT_W = $clog2(BEAT_QUEUE + 1);

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer);
    return (pointer == PTR_W'(BEAT_QUEUE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  write_beat_t      queue [BEAT_QUEUE];
  logic [BEAT_QUEUE-1:0] queue_write;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] count;
  write_beat_t      port;
  logic             from_queue;
  logic             load_port;
  logic             have_beat;
  logic             bypass;
  logic             enqueue;
  logic             dequeue;

  // mwr_ready only reaches the port register's load enable, the valid flag and the pointers
  assign from_queue = (count != '0);
  assign have_beat  = from_queue || beat_valid;
  assign load_port  = !mwr_valid || mwr_ready;
  assign bypass     = load_port && !from_queue && beat_valid;
  assign enqueue    = beat_valid && !bypass;
  assign dequeue    = load_port && from_queue;
  assign beat_leave = load_port && have_beat;

  // QUEUE
  // Every incoming beat is written, so the storage enable does not wait for mwr_ready. A bypassed
  // beat leaves the write pointer where it is and is overwritten later.
  for (genvar i = 0; i < BEAT_QUEUE; i++) begin : g_entry
    logic        entry_clk;
    write_beat_t entry;

    assign queue_write[i] = beat_valid && (write_ptr == PTR_W'(i));

    ni_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_write[i] || rst),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (enqueue) begin
        write_ptr <= advance(write_ptr);
      end
      if (dequeue) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count + CNT_W'(enqueue) - CNT_W'(dequeue);
    end
  end

  // PORT REGISTER
  // A load enable rather than a clock gate, because mwr_ready arrives late in the cycle and a gate's
  // enable is due a gated subtree early (135 ps at SS, run slice-t11).
  always_ff @(posedge clk) begin
    if ((load_port && have_beat) || rst) begin
      if (from_queue) begin
        port <= queue[read_ptr];
      end else begin
        port <= beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mwr_valid  <= 1'b0;
      done_valid <= 1'b0;
      done_entry <= '0;
    end else begin
      if (load_port) begin
        mwr_valid <= have_beat;
      end
      done_valid <= mwr_valid && mwr_ready && port.last;
      done_entry <= port.entry;
    end
  end

  assign mwr_addr = port.addr;
  assign mwr_data = port.data;
  assign mwr_strb = port.strb;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(enqueue && (count == CNT_W'(BEAT_QUEUE))));
    end
  end

endmodule
