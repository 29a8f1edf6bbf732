`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_sizes.svh"

  localparam int MOST_CYCLES = MESH_CYCLES > RING_CYCLES ? MESH_CYCLES : RING_CYCLES;
  localparam realtime MESH_HALF = 5.0;
  // The ring clock runs at another period, so that a chain which mixes the clocks drops or repeats bits.
  localparam realtime RING_HALF = 6.5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int   traced   [CHAINS];
  bit   on_ring  [CHAINS];
  bit   inverted [CHAINS];
  bit   [30:0] lfsr [CHAINS];
  bit   sent [CHAINS][MOST_CYCLES];
  logic seen [CHAINS][MOST_CYCLES];

  `include "scan_shift_dut.svh"

  // PATTERN SOURCE
  function automatic bit next_bit(int k);
    bit feedback;
    feedback = lfsr[k][30] ^ lfsr[k][27];
    lfsr[k] = {lfsr[k][29:0], feedback};
    return feedback;
  endfunction

  // Sample each output and drive each input of one clock's chains, at that clock's falling edge
  task automatic shift_step(bit ring, int n);
    for (int k = 0; k < CHAINS; k++) begin
      if (on_ring[k] == ring) begin
        seen[k][n] = scan_out[k];
        sent[k][n] = next_bit(k);
        scan_in[k] = sent[k][n];
      end
    end
  endtask

  // DELAY MEASUREMENT
  // The delay at which the last WINDOW samples repeat the sent sequence, or -1 if none does
  task automatic measure(input int k, input int cycles, output int delay, output int polarity);
    bit flip;
    bit match;
    delay = -1;
    polarity = -1;
    for (int shift = 0; shift <= cycles - WINDOW && delay < 0; shift++) begin
      flip = seen[k][cycles - WINDOW] ^ sent[k][cycles - WINDOW - shift];
      match = 1'b1;
      for (int n = cycles - WINDOW; n < cycles && match; n++) begin
        if (seen[k][n] !== (sent[k][n - shift] ^ flip)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        delay = shift;
        polarity = int'(flip);
      end
    end
  endtask

  // SHIFT AND CHECK
  initial begin
    int cycles;
    int delay;
    int polarity;
    int unknown;
    int wrong;
    int failed;
    bit pass;
    string reason;
    string clock_name;
    string verdict;

    // Both held from time zero, as bench signals rather than constants, so that the simulator keeps every
    // cone that feeds a flop's D input.
    scan_en = 1'b1;
    test_mode = 1'b1;
    load_chains();
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 31'h2545_f491 ^ (31'(k) * 31'h0193_0cd5);
    end

    fork
      for (int n = 0; n < MESH_CYCLES; n++) begin
        #(MESH_HALF) clk = 1'b1;
        #(MESH_HALF) clk = 1'b0;
        shift_step(1'b0, n);
      end
      for (int n = 0; n < RING_CYCLES; n++) begin
        #(RING_HALF) ring_clk = 1'b1;
        #(RING_HALF) ring_clk = 1'b0;
        shift_step(1'b1, n);
      end
    join

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      cycles = on_ring[k] ? RING_CYCLES : MESH_CYCLES;
      measure(k, cycles, delay, polarity);
      unknown = 0;
      wrong = 0;
      if (traced[k] > 0) begin
        for (int n = traced[k]; n < cycles; n++) begin
          if (seen[k][n] !== 1'b0 && seen[k][n] !== 1'b1) begin
            unknown++;
          end else if (seen[k][n] !== (sent[k][n - traced[k]] ^ inverted[k])) begin
            wrong++;
          end
        end
      end

      pass = traced[k] > 0 && unknown == 0 && wrong == 0 && delay == traced[k] && polarity == int'(inverted[k]);
      reason = "";
      if (delay < 0) begin
        reason = " no delay repeats the input,";
      end
      if (traced[k] <= 0) begin
        reason = {reason, " no traced length"};
      end else if (!pass) begin
        reason = {reason, $sformatf(" %0d unknown and %0d wrong of %0d", unknown, wrong, cycles - traced[k])};
      end
      clock_name = on_ring[k] ? "ring_clk" : "clk";
      verdict = pass ? "PASS" : "FAIL";
      $display("CHAIN %0d %s traced %0d measured %0d inverted %0d %s%s", k, clock_name, traced[k], delay, polarity,
               verdict, reason);
      if (!pass) begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
