// Receive engine of a slice: eject FIFOs, admission, reassembly and the core write port.
module ni_rx_engine
  import ni_pkg::*;
  import ni_rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic [5:0]         node_id,
  input  logic [2:0]         core_id,

  // eject spine
  input  logic               ej_valid,
  input  logic               ej_vc,
  input  logic [FLIT_W-1:0]  ej_flit,
  output logic [1:0]         ej_credit,

  // core memory write port
  output logic               mwr_valid,
  output logic [27:0]        mwr_addr,
  output logic [127:0]       mwr_data,
  output logic [15:0]        mwr_strb,
  input  logic               mwr_ready,

  // replies towards the inject side
  output logic               reply_valid,
  output logic               reply_vc,
  output logic [FLIT_W-1:0]  reply_flit,
  input  logic               reply_ready,

  // answers to this slice's own requests
  output logic               answer_valid,
  output logic [3:0]         answer_kind,
  output logic [15:0]        answer_seq,
  output logic [2:0]         answer_status,

  // receive notifications
  output logic               notify_valid,
  output logic [63:0]        notify_data,

  // channel table commands
  input  logic               chan_cmd_valid,
  input  logic [1:0]         chan_cmd_op,
  input  logic [7:0]         chan_cmd_index,
  input  logic [27:0]        chan_cmd_base,
  input  logic [17:0]        chan_cmd_size,
  input  logic [17:0]        chan_cmd_wp,
  output logic               chan_cmd_done,
  output logic [27:0]        chan_rd_base,
  output logic [17:0]        chan_rd_size,
  output logic [17:0]        chan_rd_wp,
  output logic               chan_rd_enable,

  // configuration and counters
  input  logic [11:0]        msg_timeout,
  output logic               discard_pulse,
  output logic               packet_received_pulse,
  output logic               eager_drop_pulse,
  output logic               eager_refuse_pulse
);

  // DATA PACKET TIMING
  // Cycle 0 is the cycle in which the head flit is on ej_flit and written into its eject FIFO.
  //   1      head popped into the stage register
  //   2      message table compare; payload 0 popped
  //   3      hit and entry fields registered; payload 0 written into the slot
  //   4      destination address added; payload 1 written
  //   5      packet context ready for the tail; payload 2 written
  //   6      tail written; packet end registered in the check stage
  //   7      check stage (revision B's CRC compare); record loaded into the drain
  //   8      first slot read
  //   9      read data rotated to the destination byte lanes and registered
  //   10     aligned beat loaded into the port register
  //   11-15  write beats 0 to 4 presented on mwr_*
  // The fifth beat of an unaligned packet is presented 15 cycles after the head's FIFO write.
  //
  // An eager head passes the empty request queue and enters the channel pipeline from the stage
  // register, so it is in stage 0 at 3 and in stage 4 at 7, when its tail is in the check stage.

  // FRAMING AND POP STAGE
  header_t            stage_header;
  logic [KEY_W-1:0]   lookup_key;
  logic               lookup_valid;
  logic               lookup_vc;
  logic               request_valid;
  logic               request_vc;
  logic               request_eager;
  logic [SLOT_W-1:0]  request_slot;
  logic               request_space;
  logic               slot_free_valid;
  logic [SLOT_W-1:0]  slot_free;
  logic               slot_alloc;
  logic               result_valid;
  logic               result_vc;
  logic               result_hit;
  logic [ENTRY_W-1:0] result_entry;
  logic [27:0]        result_dest;
  logic               result_index_ok;
  logic               write_valid;
  logic [SLOT_W-1:0]  write_slot;
  logic [1:0]         write_beat;
  logic [127:0]       write_data;
  logic               end_valid;
  logic               end_vc;
  logic               end_eager;
  logic [SLOT_W-1:0]  end_slot;
  logic               end_error;
  logic               end_hit;
  logic [ENTRY_W-1:0] end_entry;
  logic [27:0]        end_dest;
  logic [7:0]         end_index;
  logic [6:0]         end_bytes;
  logic               end_index_ok;
  logic               end_bytes_ok;
  logic               header_discard;
  logic               header_taken;

  ni_rx_frame u_frame (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .ej_valid       (ej_valid),
    .ej_vc          (ej_vc),
    .ej_flit        (ej_flit),
    .ej_credit      (ej_credit),
    .slot_free_valid(slot_free_valid),
    .slot_free      (slot_free),
    .slot_alloc     (slot_alloc),
    .request_space  (request_space),
    .result_valid   (result_valid),
    .result_vc      (result_vc),
    .result_hit     (result_hit),
    .result_entry   (result_entry),
    .result_dest    (result_dest),
    .result_index_ok(result_index_ok),
    .stage_header   (stage_header),
    .lookup_key     (lookup_key),
    .lookup_valid   (lookup_valid),
    .lookup_vc      (lookup_vc),
    .request_valid  (request_valid),
    .request_vc     (request_vc),
    .request_eager  (request_eager),
    .request_slot   (request_slot),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_beat     (write_beat),
    .write_data     (write_data),
    .end_valid      (end_valid),
    .end_vc         (end_vc),
    .end_eager      (end_eager),
    .end_slot       (end_slot),
    .end_error      (end_error),
    .end_hit        (end_hit),
    .end_entry      (end_entry),
    .end_dest       (end_dest),
    .end_index      (end_index),
    .end_bytes      (end_bytes),
    .end_index_ok   (end_index_ok),
    .end_bytes_ok   (end_bytes_ok),
    .answer_valid   (answer_valid),
    .answer_kind    (answer_kind),
    .answer_seq     (answer_seq),
    .answer_status  (answer_status),
    .header_discard (header_discard),
    .header_taken   (header_taken)
  );

  // MESSAGE TABLE
  logic [KEY_W-1:0]   compare_key;
  logic               compare_hit;
  logic               free_valid;
  logic               second_free_valid;
  logic [ENTRY_W-1:0] open_entry;
  logic               open_valid;
  logic               open_eager;
  logic               open_failed;
  logic [KEY_W-1:0]   open_key;
  logic [27:0]        open_base;
  logic [17:0]        open_offset;
  logic [13:0]        open_len_m1;
  logic [7:0]         open_channel;
  logic               check_update_valid;
  logic [ENTRY_W-1:0] check_update_entry;
  logic               check_update_arrived;
  logic               check_discard;
  logic               done_valid;
  logic [ENTRY_W-1:0] done_entry;
  logic               reject_valid;
  logic [63:0]        reject_data;
  logic [ENTRY_W-1:0] base_entry;
  logic [27:0]        base_value;

  ni_rx_msg_table u_msg_table (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .msg_timeout      (msg_timeout),
    .lookup_valid     (lookup_valid),
    .lookup_vc        (lookup_vc),
    .lookup_key       (lookup_key),
    .lookup_index     (stage_header.pkt_index),
    .result_valid     (result_valid),
    .result_vc        (result_vc),
    .result_hit       (result_hit),
    .result_entry     (result_entry),
    .result_dest      (result_dest),
    .result_index_ok  (result_index_ok),
    .request_key      (compare_key),
    .request_hit      (compare_hit),
    .free_valid       (free_valid),
    .second_free_valid(second_free_valid),
    .open_entry       (open_entry),
    .open_valid       (open_valid),
    .open_eager       (open_eager),
    .open_failed      (open_failed),
    .open_key         (open_key),
    .open_base        (open_base),
    .open_offset      (open_offset),
    .open_len_m1      (open_len_m1),
    .open_channel     (open_channel),
    .base_entry       (base_entry),
    .base_value       (base_value),
    .check_valid      (check_update_valid),
    .check_entry      (check_update_entry),
    .check_arrived    (check_update_arrived),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .reject_valid     (reject_valid),
    .reject_data      (reject_data),
    .notify_valid     (notify_valid),
    .notify_data      (notify_data)
  );

  // ADMISSION AND CHANNEL TABLE
  logic               request_drop;
  logic               eager_result_valid;
  logic               eager_result_vc;
  logic [SLOT_W-1:0]  eager_result_slot;
  logic               eager_result_granted;
  logic [27:0]        eager_result_dest;
  logic [3:0]         eager_result_end_lane;
  logic [2:0]         eager_result_last_beat;
  logic               eager_drop_valid;
  logic               eager_drop_vc;
  logic [SLOT_W-1:0]  eager_drop_slot;
  logic               eager_refused;
  logic               eager_duplicate;

  ni_rx_admit u_admit (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .node_id          (node_id),
    .core_id          (core_id),
    .request_valid    (request_valid),
    .request_vc       (request_vc),
    .request_eager    (request_eager),
    .request_slot     (request_slot),
    .request_header   (stage_header),
    .request_space    (request_space),
    .request_drop     (request_drop),
    .chan_cmd_valid   (chan_cmd_valid),
    .chan_cmd_op      (chan_cmd_op),
    .chan_cmd_index   (chan_cmd_index),
    .chan_cmd_base    (chan_cmd_base),
    .chan_cmd_size    (chan_cmd_size),
    .chan_cmd_wp      (chan_cmd_wp),
    .chan_cmd_done    (chan_cmd_done),
    .chan_rd_base     (chan_rd_base),
    .chan_rd_size     (chan_rd_size),
    .chan_rd_wp       (chan_rd_wp),
    .chan_rd_enable   (chan_rd_enable),
    .compare_key      (compare_key),
    .compare_hit      (compare_hit),
    .free_valid       (free_valid),
    .second_free_valid(second_free_valid),
    .open_valid       (open_valid),
    .open_eager       (open_eager),
    .open_key         (open_key),
    .open_base        (open_base),
    .open_offset      (open_offset),
    .open_len_m1      (open_len_m1),
    .open_channel     (open_channel),
    .reply_valid      (reply_valid),
    .reply_vc         (reply_vc),
    .reply_flit       (reply_flit),
    .reply_ready      (reply_ready),
    .reject_valid     (reject_valid),
    .reject_data      (reject_data),
    .result_valid     (eager_result_valid),
    .result_vc        (eager_result_vc),
    .result_slot      (eager_result_slot),
    .result_granted   (eager_result_granted),
    .result_dest      (eager_result_dest),
    .result_end_lane  (eager_result_end_lane),
    .result_last_beat (eager_result_last_beat),
    .drop_valid       (eager_drop_valid),
    .drop_vc          (eager_drop_vc),
    .drop_slot        (eager_drop_slot),
    .eager_refused    (eager_refused),
    .eager_duplicate  (eager_duplicate)
  );

  // REASSEMBLY AND DRAIN
  logic        beat_valid;
  write_beat_t beat;
  logic        beat_leave;

  ni_rx_drain u_drain (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .slot_free_valid     (slot_free_valid),
    .slot_free           (slot_free),
    .slot_alloc          (slot_alloc),
    .write_valid         (write_valid),
    .write_slot          (write_slot),
    .write_beat          (write_beat),
    .write_data          (write_data),
    .end_valid           (end_valid),
    .end_vc              (end_vc),
    .end_eager           (end_eager),
    .end_slot            (end_slot),
    .end_error           (end_error),
    .end_hit             (end_hit),
    .end_entry           (end_entry),
    .end_dest            (end_dest),
    .end_index           (end_index),
    .end_bytes           (end_bytes),
    .end_index_ok        (end_index_ok),
    .end_bytes_ok        (end_bytes_ok),
    .result_valid        (eager_result_valid),
    .result_vc           (eager_result_vc),
    .result_slot         (eager_result_slot),
    .result_granted      (eager_result_granted),
    .result_entry        (open_entry),
    .result_dest         (eager_result_dest),
    .result_end_lane     (eager_result_end_lane),
    .result_last_beat    (eager_result_last_beat),
    .result_failed       (open_failed),
    .drop_valid          (eager_drop_valid),
    .drop_vc             (eager_drop_vc),
    .drop_slot           (eager_drop_slot),
    .base_entry          (base_entry),
    .base_value          (base_value),
    .check_update_valid  (check_update_valid),
    .check_update_entry  (check_update_entry),
    .check_update_arrived(check_update_arrived),
    .check_discard       (check_discard),
    .beat_valid          (beat_valid),
    .beat                (beat),
    .beat_leave          (beat_leave)
  );

  // CORE WRITE PORT
  ni_rx_write_port u_write_port (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .beat_valid (beat_valid),
    .beat       (beat),
    .beat_leave (beat_leave),
    .mwr_valid  (mwr_valid),
    .mwr_addr   (mwr_addr),
    .mwr_data   (mwr_data),
    .mwr_strb   (mwr_strb),
    .mwr_ready  (mwr_ready),
    .done_valid (done_valid),
    .done_entry (done_entry)
  );

  // COUNTER PULSES
  // Up to four discards can meet in one cycle but at most one comes per popped flit, so a
  // short backlog turns them into one pulse a cycle without losing any.
  logic [2:0] discard_backlog;
  logic [3:0] discard_total;

  assign discard_total = {1'b0, discard_backlog}
                       + {3'd0, header_discard}
                       + {3'd0, check_discard}
                       + {3'd0, request_drop}
                       + {3'd0, eager_duplicate};

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_backlog       <= '0;
      discard_pulse         <= 1'b0;
      packet_received_pulse <= 1'b0;
      eager_drop_pulse      <= 1'b0;
      eager_refuse_pulse    <= 1'b0;
    end else begin
      eager_drop_pulse      <= eager_drop_valid;
      eager_refuse_pulse    <= eager_refused;
      discard_pulse         <= (discard_total != 4'd0);
      if (discard_total == 4'd0) begin
        discard_backlog <= 3'd0;
      end else if (discard_total > 4'd8) begin
        discard_backlog <= 3'd7;
      end else begin
        discard_backlog <= 3'(discard_total - 4'd1);
      end
      packet_received_pulse <= header_taken;
    end
  end

endmodule
