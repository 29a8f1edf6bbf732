// Reassembly slots, check stage and the aligned drain towards the core write port.
module ni_rx_drain
  import ni_pkg::*;
  import ni_rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // slot allocation
  output logic               slot_free_valid,
  output logic [SLOT_W-1:0]  slot_free,
  input  logic               slot_alloc,

  // reassembly write
  input  logic               write_valid,
  input  logic [SLOT_W-1:0]  write_slot,
  input  logic [1:0]         write_beat,
  input  logic [127:0]       write_data,

  // packet end
  input  logic               end_valid,
  input  logic [SLOT_W-1:0]  end_slot,
  input  logic               end_error,
  input  logic               end_hit,
  input  logic [ENTRY_W-1:0] end_entry,
  input  logic [27:0]        end_dest,
  input  logic [7:0]         end_index,
  input  logic [6:0]         end_bytes,
  input  logic               end_index_ok,
  input  logic               end_bytes_ok,

  // entry base for the packet at the head of the drain queue
  output logic [ENTRY_W-1:0] base_entry,
  input  logic [27:0]        base_value,

  // message table accounting for discarded packets
  output logic               check_update_valid,
  output logic [ENTRY_W-1:0] check_update_entry,
  output logic               check_update_arrived,
  output logic               check_discard,

  // write beats
  output logic               beat_valid,
  output write_beat_t        beat,
  input  logic               beat_leave
);

  // SLOT ALLOCATION
  logic [NUM_SLOTS-1:0] free_map;
  logic [NUM_SLOTS-1:0] other_map;
  logic [SLOT_W-1:0]    first_index;
  logic                 first_found;
  logic [SLOT_W-1:0]    second_index;
  logic                 second_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_SLOTS-1:0] first_onehot;   // only the indexes are needed
  logic [NUM_SLOTS-1:0] second_onehot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 release_check;
  logic [SLOT_W-1:0]    release_check_slot;
  logic                 release_drain;
  logic [SLOT_W-1:0]    release_drain_slot;

  assign other_map = free_map & ~(slot_free_valid ? (NUM_SLOTS'(1) << slot_free) : '0);

  ni_rx_priority #(.WIDTH(NUM_SLOTS)) u_first_slot (
    .request(free_map),
    .onehot (first_onehot),
    .index  (first_index),
    .found  (first_found)
  );

  ni_rx_priority #(.WIDTH(NUM_SLOTS)) u_second_slot (
    .request(other_map),
    .onehot (second_onehot),
    .index  (second_index),
    .found  (second_found)
  );

  // An allocation takes slot_free, so the register moves on to another free slot in the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map        <= '1;
      slot_free_valid <= 1'b0;
      slot_free       <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (slot_alloc && (slot_free == SLOT_W'(s))) begin
          free_map[s] <= 1'b0;
        end
        if ((release_check && (release_check_slot == SLOT_W'(s)))
         || (release_drain && (release_drain_slot == SLOT_W'(s)))) begin
          free_map[s] <= 1'b1;
        end
      end
      if (slot_alloc) begin
        slot_free_valid <= second_found;
        slot_free       <= second_index;
      end else begin
        slot_free_valid <= first_found;
        slot_free       <= first_index;
      end
    end
  end

  // REASSEMBLY BUFFER
  logic        read_enable;
  logic [6:0]  read_addr;
  logic [63:0] read_low;
  logic [63:0] read_high;

  ni_sram_1r1w_128x64 u_slots_low (
    .clk         (clk),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_low),
    .write_enable(write_valid),
    .write_addr  ({write_slot, write_beat}),
    .write_data  (write_data[63:0])
  );

  ni_sram_1r1w_128x64 u_slots_high (
    .clk         (clk),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (read_high),
    .write_enable(write_valid),
    .write_addr  ({write_slot, write_beat}),
    .write_data  (write_data[127:64])
  );

  // CHECK STAGE
  // Revision B compares the payload CRC here. The base only sorts packets into drain and discard.
  logic               check_valid;
  logic [SLOT_W-1:0]  check_slot;
  logic               check_error;
  logic               check_hit;
  logic [ENTRY_W-1:0] check_entry;
  logic [27:0]        check_dest;
  logic [7:0]         check_index;
  logic [6:0]         check_bytes;
  logic               check_index_ok;
  logic               check_bytes_ok;
  logic               check_good;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]         check_span;      // bytes from the first beat's start, rounded up by 16
  /* verilator lint_on UNUSEDSIGNAL */
  drain_record_t      check_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= end_valid;
    end
    check_slot     <= end_slot;
    check_error    <= end_error;
    check_hit      <= end_hit;
    check_entry    <= end_entry;
    check_dest     <= end_dest;
    check_index    <= end_index;
    check_bytes    <= end_bytes;
    check_index_ok <= end_index_ok;
    check_bytes_ok <= end_bytes_ok;
  end

  assign check_good           = check_valid && check_hit && check_index_ok && check_bytes_ok && !check_error;
  assign check_discard        = check_valid && !check_good;
  assign check_update_valid   = check_discard && check_hit;
  assign check_update_entry   = check_entry;
  assign check_update_arrived = check_error && check_index_ok;
  assign release_check        = check_discard;
  assign release_check_slot   = check_slot;

  assign check_span   = {3'd0, check_dest[3:0]} + check_bytes + 7'd15;
  always_comb begin
    check_record.slot      = check_slot;
    check_record.entry     = check_entry;
    check_record.index     = check_index;
    check_record.end_lane  = check_dest[3:0] + check_bytes[3:0];
    check_record.last_beat = check_span[6:4] - 3'd1;
  end

  // DRAIN QUEUE
  drain_record_t queue_head;
  logic          queue_empty;
  logic          queue_full;                 // cannot fill, since a record holds a slot
  logic          queue_push;
  logic          queue_pop;

  ni_rx_queue #(
    .DEPTH(NUM_SLOTS),
    .WIDTH($bits(drain_record_t))
  ) u_drain_queue (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .push       (queue_push),
    .push_data  (check_record),
    .pop        (queue_pop),
    .head_data  (queue_head),
    .empty      (queue_empty),
    .full       (queue_full)
  );

  // DRAIN ISSUE
  logic [1:0]         credits;
  logic               drain_valid;
  logic [SLOT_W-1:0]  drain_slot;
  logic [23:0]        drain_addr;
  logic [3:0]         drain_shift;
  logic [3:0]         drain_end;
  logic [2:0]         drain_last;
  logic [ENTRY_W-1:0] drain_entry;
  logic [2:0]         drain_beat;
  logic               issue;
  logic               at_last;
  logic               drain_free;
  logic               take_queue;
  logic               take_check;
  /* verilator lint_off UNUSEDSIGNAL */
  drain_record_t      next_record;             // its index went into head_dest already
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]        next_dest;
  logic               drain_clk;

  assign issue       = drain_valid && (credits != 2'd0);
  assign at_last     = (drain_beat == drain_last);
  assign drain_free  = !drain_valid || (issue && at_last);
  // HEAD DESTINATION
  // The destination of the record at the queue head is added up in the cycle after the head
  // register loads, so a record can leave the queue one cycle after it reached the head.
  logic        head_loaded;
  logic [27:0] head_dest;
  logic        head_clk;

  assign base_entry = queue_head.entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_loaded <= 1'b0;
    end else begin
      head_loaded <= queue_pop || (queue_push && queue_empty);
    end
  end

  ni_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_loaded || rst),
    .test_enable(test_enable),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_dest <= base_value + {14'd0, queue_head.index, 6'd0};
  end

  assign take_queue  = drain_free && !queue_empty && !head_loaded;
  assign take_check  = drain_free && queue_empty && check_good;
  assign queue_push  = check_good && !take_check;
  assign queue_pop   = take_queue;
  assign next_record = take_queue ? queue_head : check_record;
  assign next_dest   = take_queue ? head_dest : check_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      credits     <= 2'(BEAT_QUEUE);
    end else begin
      drain_valid <= take_queue || take_check || (drain_valid && !(issue && at_last));
      credits     <= credits - {1'b0, issue} + {1'b0, beat_leave};
    end
  end

  ni_clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (take_queue || take_check || issue || rst),
    .test_enable(test_enable),
    .gclk       (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (take_queue || take_check) begin
      drain_slot  <= next_record.slot;
      drain_addr  <= next_dest[27:4];
      drain_shift <= next_dest[3:0];
      drain_end   <= next_record.end_lane;
      drain_last  <= next_record.last_beat;
      drain_entry <= next_record.entry;
      drain_beat  <= '0;
    end else begin
      drain_addr <= drain_addr + 24'd1;
      drain_beat <= drain_beat + 3'd1;
    end
  end

  // Beat k reads flit k; the fifth beat of an unaligned packet only flushes flit 3
  assign read_enable        = issue && !drain_beat[2];
  assign read_addr          = {drain_slot, drain_beat[1:0]};
  assign release_drain      = issue && at_last;
  assign release_drain_slot = drain_slot;

  // READ STAGE
  logic               d1_valid;
  logic               d1_first;
  logic               d1_last;
  logic [23:0]        d1_addr;
  logic [3:0]         d1_shift;
  logic [3:0]         d1_end;
  logic [ENTRY_W-1:0] d1_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= issue;
    end
    d1_first <= (drain_beat == 3'd0);
    d1_last  <= at_last;
    d1_addr  <= drain_addr;
    d1_shift <= drain_shift;
    d1_end   <= drain_end;
    d1_entry <= drain_entry;
  end

  logic [127:0] current_flit;
  logic [127:0] previous_flit;
  logic         flit_clk;

  ni_clock_gate u_flit_gate (
    .clk        (clk),
    .enable     (d1_valid || rst),
    .test_enable(test_enable),
    .gclk       (flit_clk)
  );

  function automatic logic [127:0] rotate_up(input logic [127:0] value, input logic [3:0] amount);
    logic [127:0] result;
    result = value;
    if (amount[0]) begin
      result = {result[119:0], result[127:120]};
    end
    if (amount[1]) begin
      result = {result[111:0], result[127:112]};
    end
    if (amount[2]) begin
      result = {result[95:0], result[127:96]};
    end
    if (amount[3]) begin
      result = {result[63:0], result[127:64]};
    end
    return result;
  endfunction

  // Read data is rotated to the destination's byte lane before it is registered. Every beat of a
  // packet has the same shift, so the previous flit is already in place for the next beat.
  always_ff @(posedge flit_clk) begin
    current_flit  <= rotate_up({read_high, read_low}, d1_shift);
    previous_flit <= current_flit;
  end

  // ALIGN STAGE
  logic               d2_valid;
  logic               d2_first;
  logic               d2_last;
  logic [23:0]        d2_addr;
  logic [15:0]        d2_low_mask;   // bytes at or above the shift
  logic [15:0]        d2_high_mask;  // bytes below the packet end in the last beat
  logic [ENTRY_W-1:0] d2_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
    d2_first <= d1_first;
    d2_last  <= d1_last;
    d2_addr  <= d1_addr;
    d2_entry <= d1_entry;
    for (int i = 0; i < 16; i++) begin
      d2_low_mask[i]  <= (4'(i) >= d1_shift);
      d2_high_mask[i] <= (d1_end == 4'd0) || (4'(i) < d1_end);
    end
  end

  logic [127:0] aligned;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      aligned[8*i +: 8] = d2_low_mask[i] ? current_flit[8*i +: 8] : previous_flit[8*i +: 8];
    end
  end

  assign beat_valid = d2_valid;
  always_comb begin
    beat.addr  = {d2_addr, 4'd0};
    beat.data  = aligned;
    beat.strb  = (d2_first ? d2_low_mask : 16'hFFFF) & (d2_last ? d2_high_mask : 16'hFFFF);
    beat.last  = d2_last;
    beat.entry = d2_entry;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_push && queue_full));
      assert (!(slot_alloc && !slot_free_valid));
    end
  end

endmodule
