// Directed unit testbench of the completion queue, its port and the interrupt.
module ni_completion_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst;
  logic [6:0]  irq_count;
  logic [15:0] irq_timer;
  logic        notify_valid;
  logic [63:0] notify_data;
  logic        send_cpl_valid;
  logic [63:0] send_cpl_data;
  logic        send_cpl_ready;
  logic        dsc_cpl_valid;
  logic        dsc_cpl_ready;
  logic [63:0] dsc_cpl_data;
  logic        irq;
  logic        overflow_pulse;

  always #0.5 clk = ~clk;

  ni_completion u_dut (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (1'b0),
    .irq_count     (irq_count),
    .irq_timer     (irq_timer),
    .notify_valid  (notify_valid),
    .notify_data   (notify_data),
    .send_cpl_valid(send_cpl_valid),
    .send_cpl_data (send_cpl_data),
    .send_cpl_ready(send_cpl_ready),
    .dsc_cpl_valid (dsc_cpl_valid),
    .dsc_cpl_ready (dsc_cpl_ready),
    .dsc_cpl_data  (dsc_cpl_data),
    .irq           (irq),
    .overflow_pulse(overflow_pulse)
  );

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // knobs
  int notify_pct = 0;
  int send_pct = 0;
  int ready_pct = 100;
  int notify_burst = 0;

  // STIMULUS
  int          serial = 0;
  logic        send_hold;

  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    if (rst) begin
      notify_valid   <= 1'b0;
      send_cpl_valid <= 1'b0;
      dsc_cpl_ready  <= 1'b0;
    end else begin
      notify_valid <= ($urandom % 100 < notify_pct) || (notify_burst != 0);
      if (notify_burst != 0) begin
        notify_burst--;
      end
      notify_data  <= {1'b1, 3'($urandom), 28'd0, 32'(serial)};
      serial++;
      if (!send_cpl_valid || send_cpl_ready) begin
        send_cpl_valid <= ($urandom % 100 < send_pct);
        send_cpl_data  <= {1'b0, 3'($urandom), 28'd0, 32'(serial)};
      end
      dsc_cpl_ready <= ($urandom % 100 < ready_pct);
    end
  end

  // REFERENCE MODEL
  logic [63:0] model[$];
  logic        notify_pending;
  logic [63:0] notify_pending_data;
  int          timer_elapsed;
  bit          timer_running;
  int          dropped = 0;
  int          popped = 0;
  int          written = 0;
  logic        cpl_valid_prev;
  logic        cpl_ready_prev;
  logic [63:0] cpl_data_prev;
  logic        rst_prev;
  bit          pop_last;   // the count, timer and irq see a pop one edge late

  always @(posedge clk) begin
    rst_prev <= rst;
    if (rst) begin
      model.delete();
      pop_last       = 1'b0;
      notify_pending = 1'b0;
      timer_running  = 1'b0;
      timer_elapsed  = 0;
      if (rst_prev) begin
        check(!dsc_cpl_valid && !irq, "valid or irq high in reset");
      end
    end else begin
      int  count_before;
      bit  expect_overflow;
      bit  pop;
      count_before    = model.size();
      expect_overflow = 1'b0;

      // the port: completions leave in the order they entered
      pop = dsc_cpl_valid && dsc_cpl_ready;
      if (pop) begin
        popped++;
        if (model.size() == 0) begin
          check(1'b0, "pop from an empty queue");
        end else begin
          check(dsc_cpl_data == model[0], $sformatf("popped %h, expected %h", dsc_cpl_data, model[0]));
          void'(model.pop_front());
        end
      end

      // a notification is written the cycle after it arrives, or dropped when full
      if (notify_pending) begin
        if (count_before < 64) begin
          model.push_back(notify_pending_data);
          written++;
        end else begin
          expect_overflow = 1'b1;
          dropped++;
        end
      end
      check(overflow_pulse == expect_overflow, "overflow pulse");

      // a send completion in the cycle of a notification waits
      if (send_cpl_valid && send_cpl_ready) begin
        check(!notify_valid && !notify_pending, "send completion written beside a notification");
        check(count_before < 64, "send completion taken while full");
        model.push_back(send_cpl_data);
        written++;
      end
      notify_pending      = notify_valid;
      notify_pending_data = notify_data;

      // timer and irq, for the queue after this edge
      if ((model.size() + int'(pop)) == 0) begin
        timer_running = 1'b0;
      end else if (((count_before + int'(pop_last)) == 0) || pop_last) begin
        timer_running = 1'b1;
        timer_elapsed = 0;
      end else begin
        timer_elapsed++;
      end
      pop_last = pop;
    end

    cpl_valid_prev <= dsc_cpl_valid;
    cpl_ready_prev <= dsc_cpl_ready;
    cpl_data_prev  <= dsc_cpl_data;
    if (!rst && cpl_valid_prev && !cpl_ready_prev) begin
      check(dsc_cpl_valid && (dsc_cpl_data == cpl_data_prev), "completion changed before it was popped");
    end
  end

  // irq is registered, so it is compared one edge later with the model of that edge
  bit irq_expected;
  always @(posedge clk) begin
    if (!rst && !rst_prev) begin
      check(irq == irq_expected, $sformatf("irq %0d, expected %0d (count %0d, elapsed %0d)", irq, irq_expected,
                                           model.size(), timer_elapsed));
    end
  end

  always @(negedge clk) begin
    irq_expected = ((irq_count != 0) && ((model.size() + int'(pop_last)) >= irq_count)) ||
                   (timer_running && (irq_timer != 0) && (timer_elapsed >= irq_timer));
  end

  // TESTS
  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    notify_pct = 0;
    send_pct   = 0;
    ready_pct  = 100;
    settle(200);
    check(model.size() == 0, "queue not drained");
  endtask

  initial begin
    rst       = 1'b1;
    irq_count = 7'd1;
    irq_timer = 16'd0;
    settle(6);
    rst <= 1'b0;
    settle(4);

    // random traffic with several interrupt settings
    for (int round = 0; round < 8; round++) begin
      irq_count  <= 7'($urandom % 9);
      irq_timer  <= 16'((round % 3 == 0) ? 0 : 1 + $urandom % 40);
      notify_pct = 10 + $urandom % 40;
      send_pct   = 10 + $urandom % 40;
      ready_pct  = 20 + $urandom % 80;
      settle(3000);
      drain();
    end

    // full queue: notifications are dropped, a send completion waits for a pop
    irq_count  <= 7'd64;
    irq_timer  <= 16'd0;
    ready_pct  = 0;
    notify_pct = 100;
    send_pct   = 0;
    settle(80);
    notify_pct = 0;
    settle(4);
    check(model.size() == 64, $sformatf("queue holds %0d, expected 64", model.size()));
    check(dropped > 0, "no notification was dropped");
    check(irq, "irq not raised at 64 entries");
    send_pct = 100;
    settle(20);
    check(send_cpl_valid && !send_cpl_ready, "send completion not waiting on a full queue");
    ready_pct = 100;
    settle(3);
    send_pct = 0;
    drain();

    // one pop per cycle from a queue that holds entries
    begin
      int run;
      int best;
      ready_pct  = 0;
      notify_pct = 100;
      settle(40);
      notify_pct = 0;
      settle(4);
      ready_pct = 100;
      run  = 0;
      best = 0;
      repeat (60) begin
        @(posedge clk);
        if (dsc_cpl_valid && dsc_cpl_ready) begin
          run++;
        end else begin
          run = 0;
        end
        if (run > best) begin
          best = run;
        end
      end
      check(best >= 38, $sformatf("longest run of back-to-back pops %0d", best));
      $display("FIGURE completion_back_to_back_pops %0d", best);
    end
    drain();

    // both triggers off
    irq_count  <= 7'd0;
    irq_timer  <= 16'd0;
    notify_pct = 30;
    ready_pct  = 10;
    settle(500);
    check(!irq, "irq with both triggers off");
    drain();

    // timer alone: one entry, never popped, raises irq after IRQ_TIMER cycles
    irq_timer  <= 16'd25;
    ready_pct  = 0;
    notify_pct = 0;
    settle(5);
    notify_burst = 1;
    settle(26);
    check(model.size() == 1, "timer test needs one entry");
    check(!irq, "timer expired early");
    settle(6);
    check(irq, "timer did not expire");
    drain();

    // reset in mid-traffic
    irq_count  <= 7'd4;
    irq_timer  <= 16'd10;
    notify_pct = 40;
    send_pct   = 40;
    ready_pct  = 30;
    settle(500);
    rst <= 1'b1;
    settle(6);
    rst <= 1'b0;
    settle(500);
    drain();

    $display("written %0d, popped %0d, dropped %0d", written, popped, dropped);
    if (errors == 0) begin
      $display("ni_completion_tb: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("ni_completion_tb: %0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
