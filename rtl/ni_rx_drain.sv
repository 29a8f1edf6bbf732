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
  input  logic               end_vc,
  input  logic               end_eager,
  input  logic [SLOT_W-1:0]  end_slot,
  input  logic               end_error,
  input  logic               end_hit,
  input  logic [ENTRY_W-1:0] end_entry,
  input  logic [27:0]        end_dest,
  input  logic [7:0]         end_index,
  input  logic [6:0]         end_bytes,
  input  logic               end_index_ok,
  input  logic               end_bytes_ok,

  // admission results of eager packets
  input  logic               result_valid,
  input  logic               result_vc,
  input  logic [SLOT_W-1:0]  result_slot,
  input  logic               result_granted,
  input  logic [ENTRY_W-1:0] result_entry,
  input  logic [27:0]        result_dest,
  input  logic [3:0]         result_end_lane,
  input  logic [2:0]         result_last_beat,
  output logic               result_failed,      // its tail has already failed the check
  input  logic               drop_valid,
  input  logic               drop_vc,
  input  logic [SLOT_W-1:0]  drop_slot,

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
  logic                 release_result;
  logic                 release_drop;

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
         || (release_drain && (release_drain_slot == SLOT_W'(s)))
         || (release_result && (result_slot == SLOT_W'(s)))
         || (release_drop && (drop_slot == SLOT_W'(s)))) begin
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
  logic               check_vc;
  logic               check_eager;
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
  logic               data_discard;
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
    check_vc       <= end_vc;
    check_eager    <= end_eager;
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

  assign check_good   = check_valid && !check_eager && check_hit && check_index_ok && check_bytes_ok && !check_error;
  assign data_discard = check_valid && !check_eager && !check_good;

  assign check_span   = {3'd0, check_dest[3:0]} + check_bytes + 7'd15;
  always_comb begin
    check_record.slot      = check_slot;
    check_record.entry     = check_entry;
    check_record.index     = check_index;
    check_record.end_lane  = check_dest[3:0] + check_bytes[3:0];
    check_record.last_beat = check_span[6:4] - 3'd1;
  end

  // EAGER PACKETS
  // An eager packet drains once its tail has passed this stage and its admission result is a
  // grant, in either order. The result waits for the tail in a holder of the packet's VC, since
  // a VC has one packet open at a time. A tail that comes first leaves only two flags on its
  // slot, and the result then brings the record. Any other outcome frees the slot.
  logic                  eager_end;
  logic                  meet_result;
  logic                  meet_drop;
  logic                  held_here;
  logic                  eager_known;
  logic                  eager_granted;
  logic                  eager_good;
  logic                  eager_close;
  logic                  eager_release;
  logic                  eager_wait;
  logic                  late_result;
  logic                  late_drop;
  logic                  late_good;
  logic                  hold_result;
  logic                  hold_drop;
  logic [NUM_SLOTS-1:0]  tail_seen;
  logic [NUM_SLOTS-1:0]  tail_bad;
  logic [1:0]            held_valid;
  logic [1:0]            held_granted;
  logic [ENTRY_W-1:0]    held_entry     [2];
  logic [3:0]            held_end_lane  [2];
  logic [2:0]            held_last_beat [2];
  drain_record_t         result_record;
  drain_record_t         held_record;

  assign eager_end     = check_valid && check_eager;
  assign meet_result   = eager_end && result_valid && (result_slot == check_slot);
  assign meet_drop     = eager_end && drop_valid && (drop_slot == check_slot);
  assign held_here     = eager_end && held_valid[check_vc];
  assign eager_known   = meet_result || meet_drop || held_here;
  assign eager_granted = meet_result ? result_granted : (held_here && held_granted[check_vc]);
  assign eager_good    = eager_known && eager_granted && !check_error;
  assign eager_close   = held_here && held_granted[check_vc] && check_error;
  assign eager_release = eager_known && !eager_good;
  assign eager_wait    = eager_end && !eager_known;

  assign late_result = result_valid && tail_seen[result_slot];
  assign late_drop   = drop_valid && tail_seen[drop_slot];
  assign late_good   = late_result && result_granted && !tail_bad[result_slot];
  assign hold_result = result_valid && !late_result && !meet_result;
  assign hold_drop   = drop_valid && !late_drop && !meet_drop;

  // A grant for a packet that has failed opens its entry closed, with status 4
  assign result_failed  = (late_result && tail_bad[result_slot]) || (meet_result && check_error);
  assign release_result = late_result && !late_good;
  assign release_drop   = late_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_seen  <= '0;
      held_valid <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if ((late_result && (result_slot == SLOT_W'(s))) || (late_drop && (drop_slot == SLOT_W'(s)))) begin
          tail_seen[s] <= 1'b0;
        end
        if (eager_wait && (check_slot == SLOT_W'(s))) begin
          tail_seen[s] <= 1'b1;
        end
      end
      for (int v = 0; v < 2; v++) begin
        if (held_here && (check_vc == 1'(v))) begin
          held_valid[v] <= 1'b0;
        end
        if ((hold_result && (result_vc == 1'(v))) || (hold_drop && (drop_vc == 1'(v)))) begin
          held_valid[v] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (eager_wait && (check_slot == SLOT_W'(s))) begin
        tail_bad[s] <= check_error;
      end
    end
    for (int v = 0; v < 2; v++) begin
      if (hold_result && (result_vc == 1'(v))) begin
        held_granted[v]   <= result_granted;
        held_entry[v]     <= result_entry;
        held_end_lane[v]  <= result_end_lane;
        held_last_beat[v] <= result_last_beat;
      end else if (hold_drop && (drop_vc == 1'(v))) begin
        held_granted[v] <= 1'b0;
      end
    end
  end

  always_comb begin
    result_record.slot      = result_slot;
    result_record.entry     = result_entry;
    result_record.index     = 8'd0;
    result_record.end_lane  = result_end_lane;
    result_record.last_beat = result_last_beat;
    held_record.slot        = check_slot;
    held_record.entry       = held_entry[check_vc];
    held_record.index       = 8'd0;
    held_record.end_lane    = held_end_lane[check_vc];
    held_record.last_beat   = held_last_beat[check_vc];
  end

  // CHECK STAGE RESULT
  assign check_discard        = data_discard || (eager_end && check_error);
  assign check_update_valid   = (data_discard && check_hit) || eager_close;
  assign check_update_entry   = check_eager ? held_entry[check_vc] : check_entry;
  assign check_update_arrived = check_eager || (check_error && check_index_ok);
  assign release_check        = data_discard || eager_release;
  assign release_check_slot   = check_slot;

  // DRAIN QUEUE
  drain_record_t queue_head;
  drain_record_t queue_record;
  drain_record_t check_push_record;
  logic          queue_empty;
  logic          queue_full;                 // cannot fill, since a record holds a slot
  logic          queue_push;
  logic          queue_pop;
  logic          check_push;

  // LATE RECORDS
  // A result that completes a waiting tail meets the check stage's own push at the queue only
  // when packet ends bunch up, so a short queue holds it until the push port is free.
  localparam int LATE_DEPTH = 4;

  drain_record_t late_head;
  logic          late_empty;
  logic          late_full;
  logic          late_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(LATE_DEPTH+1)-1:0] late_count;   // only the flags are needed
  /* verilator lint_on UNUSEDSIGNAL */

  ni_flit_fifo #(
    .DEPTH(LATE_DEPTH),
    .WIDTH($bits(drain_record_t))
  ) u_late_queue (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .push       (late_good),
    .push_data  (result_record),
    .pop        (late_pop),
    .head_data  (late_head),
    .empty      (late_empty),
    .full       (late_full),
    .count      (late_count)
  );

  assign check_push_record = !check_eager ? check_record : (meet_result ? result_record : held_record);
  assign late_pop          = !late_empty && !check_push;
  assign queue_record      = check_push ? check_push_record : late_head;

  ni_rx_queue #(
    .DEPTH(NUM_SLOTS),
    .WIDTH($bits(drain_record_t))
  ) u_drain_queue (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .push       (queue_push),
    .push_data  (queue_record),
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
  drain_record_t      direct_record;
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

  // An eager packet that meets its result here is loaded with base + wp from the result
  assign take_queue    = drain_free && !queue_empty && !head_loaded;
  assign take_check    = drain_free && queue_empty && (check_good || (eager_good && meet_result));
  assign check_push    = (check_good || eager_good) && !take_check;
  assign queue_push    = check_push || !late_empty;
  assign queue_pop     = take_queue;
  assign direct_record = check_eager ? result_record : check_record;
  assign next_record   = take_queue ? queue_head : direct_record;
  assign next_dest     = take_queue ? head_dest : (check_eager ? result_dest : check_dest);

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
  // One packet of a VC is open at a time, so its result is either held, met or late
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(queue_push && queue_full));
      assert (!(slot_alloc && !slot_free_valid));
      assert (!(late_good && late_full && !late_pop));
      assert (!(held_here && (meet_result || meet_drop)));
      assert (!(meet_result && meet_drop));
      assert (!(eager_wait && tail_seen[check_slot]));
      assert (!(hold_result && hold_drop && (result_vc == drop_vc)));
      assert (!(hold_result && held_valid[result_vc] && !(held_here && (check_vc == result_vc))));
      assert (!(hold_drop && held_valid[drop_vc] && !(held_here && (check_vc == drop_vc))));
      assert (!(late_result && late_drop && (result_slot == drop_slot)));
    end
  end

endmodule
