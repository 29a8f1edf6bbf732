// Completion queue, descriptor completion port and interrupt coalescing.
module ni_completion (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [6:0]  irq_count,
  input  logic [15:0] irq_timer,

  // receive notifications, never held back
  input  logic        notify_valid,
  input  logic [63:0] notify_data,

  // send completions
  input  logic        send_cpl_valid,
  input  logic [63:0] send_cpl_data,
  output logic        send_cpl_ready,

  // core completion port
  output logic        dsc_cpl_valid,
  input  logic        dsc_cpl_ready,
  output logic [63:0] dsc_cpl_data,
  output logic        irq,

  output logic        overflow_pulse
);

  logic        notify_clk;
  logic        notify_q_valid;
  logic [63:0] notify_q_data;

  logic [6:0]  count;
  logic        full;
  logic        write;
  logic [63:0] write_data;
  logic        pop;
  logic        pop_q;

  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [6:0]  sram_count;
  logic        read_issue;
  logic        read_valid;
  logic [63:0] read_data;

  logic        prefetch_clk;
  logic [63:0] prefetch_data [2];
  logic        prefetch_write_ptr;
  logic        prefetch_read_ptr;
  logic [1:0]  prefetch_count;
  logic        out_load;
  logic        out_from_prefetch;
  logic        out_from_sram;
  logic        prefetch_push;

  logic        empty_next;
  logic        count_reached_same;
  logic        count_reached_up;
  logic        count_reached_down;
  logic        count_reached_next;
  logic        timer_load;
  logic [15:0] timer_left;
  logic        timer_expired_next;

  // NOTIFICATION REGISTER
  // A notification is written one cycle after it arrives, so that a pop in its cycle
  // already counts when the full check is made.
  always_ff @(posedge clk) begin
    if (rst) begin
      notify_q_valid <= 1'b0;
    end else begin
      notify_q_valid <= notify_valid;
    end
  end

  ni_clock_gate u_notify_gate (
    .clk        (clk),
    .enable     (notify_valid | rst),
    .test_enable(test_enable),
    .gclk       (notify_clk)
  );

  always_ff @(posedge notify_clk) begin
    if (notify_valid) begin
      notify_q_data <= notify_data;
    end
  end

  // WRITE SIDE
  // A notification goes in ahead of a send completion, and a send completion also
  // waits behind one that arrives in the same cycle.
  assign full           = (count == 7'd64) & ~pop_q;
  assign send_cpl_ready = ~full & ~notify_q_valid & ~notify_valid;
  assign write          = (notify_q_valid & ~full) | (send_cpl_valid & send_cpl_ready);
  assign write_data     = notify_q_valid ? notify_q_data : send_cpl_data;
  assign overflow_pulse = notify_q_valid & full;

  // The core's ready reaches only the output register and the prefetch pointers. The count,
  // the timer and the interrupt see a pop one cycle later, to keep the ready input's path short.
  assign pop = dsc_cpl_valid & dsc_cpl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 7'd0;
    end else if (write && !pop_q) begin
      count <= count + 7'd1;
    end else if (pop_q && !write) begin
      count <= count - 7'd1;
    end
  end

  // SRAM
  // The count of all held entries never passes 64, so an unread entry is never
  // overwritten and the two addresses differ whenever both ports are used.
  assign read_issue = (sram_count != 7'd0) & ((prefetch_count + {1'b0, read_valid}) < 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= 6'd0;
      read_ptr   <= 6'd0;
      sram_count <= 7'd0;
      read_valid <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 6'd1;
      end
      if (write && !read_issue) begin
        sram_count <= sram_count + 7'd1;
      end else if (read_issue && !write) begin
        sram_count <= sram_count - 7'd1;
      end
      read_valid <= read_issue;
    end
  end

  ni_sram_1r1w_64x64 u_sram (
    .clk         (clk),
    .read_enable (read_issue),
    .read_addr   (read_ptr),
    .read_data   (read_data),
    .write_enable(write),
    .write_addr  (write_ptr),
    .write_data  (write_data)
  );

  // PREFETCH AND OUTPUT REGISTER
  // The SRAM is read ahead into two prefetch entries, and read data bypasses them when
  // they are empty, so a pop in every cycle keeps the output register full.
  assign out_load          = ~dsc_cpl_valid | dsc_cpl_ready;
  assign out_from_prefetch = out_load & (prefetch_count != 2'd0);
  assign out_from_sram     = out_load & (prefetch_count == 2'd0) & read_valid;
  assign prefetch_push     = read_valid & ~out_from_sram;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_write_ptr <= 1'b0;
      prefetch_read_ptr  <= 1'b0;
      prefetch_count     <= 2'd0;
      dsc_cpl_valid      <= 1'b0;
    end else begin
      if (prefetch_push) begin
        prefetch_write_ptr <= ~prefetch_write_ptr;
      end
      if (out_from_prefetch) begin
        prefetch_read_ptr <= ~prefetch_read_ptr;
      end
      if (prefetch_push && !out_from_prefetch) begin
        prefetch_count <= prefetch_count + 2'd1;
      end else if (out_from_prefetch && !prefetch_push) begin
        prefetch_count <= prefetch_count - 2'd1;
      end
      if (out_load) begin
        dsc_cpl_valid <= out_from_prefetch | out_from_sram;
      end
    end
  end

  ni_clock_gate u_prefetch_gate (
    .clk        (clk),
    .enable     (read_valid | rst),
    .test_enable(test_enable),
    .gclk       (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (prefetch_push && !prefetch_write_ptr) begin
      prefetch_data[0] <= read_data;
    end
    if (prefetch_push && prefetch_write_ptr) begin
      prefetch_data[1] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_from_prefetch) begin
      dsc_cpl_data <= prefetch_data[prefetch_read_ptr];
    end else if (out_from_sram) begin
      dsc_cpl_data <= read_data;
    end
  end

  // INTERRUPT
  // The count compare is made for the count after this edge by selecting among three
  // compares of the present count, to keep the pop input off a carry chain.
  assign count_reached_same = (count >= irq_count);
  assign count_reached_up   = ({1'b0, count} + 8'd1 >= {1'b0, irq_count});
  assign count_reached_down = (count > irq_count);

  always_comb begin
    if (write && !pop_q) begin
      count_reached_next = count_reached_up;
    end else if (pop_q && !write) begin
      count_reached_next = count_reached_down;
    end else begin
      count_reached_next = count_reached_same;
    end
  end

  // The timer starts when the queue becomes non-empty and restarts at every pop that
  // leaves it non-empty.
  assign empty_next = ((count == 7'd0) & ~write) | ((count == 7'd1) & pop_q & ~write);
  assign timer_load = (write & (count == 7'd0)) | (pop_q & ~empty_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_left <= 16'd0;
    end else if (timer_load) begin
      timer_left <= irq_timer;
    end else if ((count != 7'd0) && (timer_left != 16'd0)) begin
      timer_left <= timer_left - 16'd1;
    end
  end

  assign timer_expired_next = ~empty_next
                            & (irq_timer != 16'd0)
                            & ~timer_load
                            & (timer_left <= 16'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= ((irq_count != 7'd0) & count_reached_next) | timer_expired_next;
    end
  end

endmodule
