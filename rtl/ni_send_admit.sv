// Admission window of four messages: sequence numbers, requests, answers and send completions.
module ni_send_admit
  import ni_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        seq_clear,
  input  logic [11:0] req_timeout,
  input  logic [11:0] retry_delay,

  // descriptors from the queue
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_take,

  // answers to our requests
  input  logic        answer_valid,
  input  logic [3:0]  answer_kind,
  input  logic [15:0] answer_seq,
  input  logic [2:0]  answer_status,

  // request to send
  output logic        req_valid,
  output logic        req_vc,
  output logic [5:0]  req_dst_node,
  output logic [2:0]  req_dst_core,
  output logic [7:0]  req_channel,
  output logic [15:0] req_seq,
  output logic [13:0] req_len_m1,
  input  logic        req_sent,

  // reader view
  input  logic [1:0]  read_slot,
  input  logic [1:0]  order_slot,
  output logic        read_start,
  output logic        order_skip,
  output logic        read_abort,
  output logic [23:0] read_addr,
  output logic [13:0] read_len_m1,
  output logic        read_vc,
  input  logic        read_done,
  input  logic        order_pass,
  input  logic        read_issue,
  output logic        reread_valid,
  output logic [1:0]  reread_slot,
  input  logic        reread_start,

  // beats leaving the response buffer
  input  logic [1:0]  beat_slot,
  input  logic        beat_consumed,
  output logic        beat_rejected,

  // packet header view
  input  logic [1:0]  header_slot,
  output logic [5:0]  header_dst_node,
  output logic [2:0]  header_dst_core,
  output logic [7:0]  header_channel,
  output logic [15:0] header_seq,
  output logic [13:0] header_len_m1,
  output logic        header_granted,
  output logic        header_eager,
  output logic        header_rejected,
  input  logic        header_staged,
  input  logic        eager_sent,
  input  logic [3:0]  staged_slots,
  input  logic        message_sent,
  input  logic [1:0]  message_sent_slot,

  // send completion
  output logic        send_cpl_valid,
  output logic [63:0] send_cpl_data,
  input  logic        send_cpl_ready
);

  localparam logic [2:0] STATE_REQ    = 3'd0;  // request to be sent
  localparam logic [2:0] STATE_WAIT   = 3'd1;  // request sent, answer awaited
  localparam logic [2:0] STATE_RETRY  = 3'd2;  // refused, waiting to ask again
  localparam logic [2:0] STATE_GRANT  = 3'd3;
  localparam logic [2:0] STATE_REJECT = 3'd4;
  localparam logic [2:0] STATE_BAD    = 3'd5;  // reserved descriptor bits set
  localparam logic [2:0] STATE_EAGER  = 3'd6;  // eager packet not yet in the inject FIFO

  localparam int SEQ_SPACING = 5;               // cycles between numbers taken
  localparam int DROP_WAIT   = 63;              // cycles an unanswered front packet keeps its data

  // SLOT STATE
  logic [3:0]  slot_valid;
  logic [2:0]  slot_state  [4];
  logic [11:0] slot_timer  [4];
  logic [2:0]  slot_status [4];
  logic [3:0]  slot_read_done;
  logic [3:0]  slot_sent;
  logic [3:0]  slot_eager;       // sent eagerly and not yet refused or timed out
  logic [3:0]  slot_resend;      // data to be read after the grant
  logic [3:0]  slot_asked;       // a request has been sent
  logic [3:0]  slot_closed;      // rejected or bad, nothing more to read
  logic [3:0]  slot_drop;        // data read ahead of the grant being discarded
  logic [3:0]  slot_discard;     // data in the reader and staging buffer is thrown away
  logic [3:0]  slot_waiting;     // granted with data still to send
  logic        drop_due;
  logic [5:0]  drop_timer;
  logic        drop_front;
  logic        rereading;        // the reader's message is read after its grant
  logic [4:0]  slot_beats  [4];  // beats read and not yet out of the response buffer

  // SLOT FIELDS
  logic        fields_clk;
  logic [23:0] slot_addr     [4];
  logic [13:0] slot_len_m1   [4];
  logic [5:0]  slot_tag      [4];
  logic        slot_vc       [4];
  logic [7:0]  slot_channel  [4];
  logic [5:0]  slot_dst_node [4];
  logic [2:0]  slot_dst_core [4];
  logic [15:0] slot_seq      [4];

  logic [1:0]  alloc_ptr;
  logic [1:0]  head_ptr;
  logic        desc_bad;
  logic        desc_small;
  logic [15:0] seq_counter;
  logic        seq_clk;
  logic [2:0]  seq_hold;                 // cycles before the next number may be taken

  logic        answer_valid_q;
  logic [3:0]  answer_kind_q;
  logic [15:0] answer_seq_q;
  logic [2:0]  answer_status_q;
  logic [3:0]  answer_match;

  logic [3:0]  req_pending;
  logic [3:0]  req_sent_onehot;
  logic [3:0]  eager_sent_onehot;
  logic [3:0]  reread_candidate;
  logic [3:0]  reread_rotated;
  logic [1:0]  reread_rotated_pick;
  logic        reread_pick_valid;
  logic [1:0]  reread_pick_slot;
  logic [3:0]  req_candidate;
  logic [3:0]  req_rotated;
  logic [1:0]  req_rotated_pick;
  logic        pick_valid;
  logic [1:0]  pick_slot;

  logic        head_done;
  logic        retire;

  // ALLOCATION
  // A number stays in use for at least 5 cycles, so a descriptor is taken no sooner than
  // 5 cycles after the last good one. A bad descriptor waits out the same gap, which keeps
  // the descriptor SRAM's read data off the take, but it takes no number and starts no gap.
  assign desc_bad   = desc_data[63] | desc_data[62];
  assign desc_small = (desc_data[37:30] == 8'd0);
  assign desc_take  = desc_valid & ~slot_valid[alloc_ptr] & (seq_hold == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= 2'd0;
      head_ptr  <= 2'd0;
    end else begin
      if (desc_take) begin
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (retire) begin
        head_ptr <= head_ptr + 2'd1;
      end
    end
  end

  ni_clock_gate u_fields_gate (
    .clk        (clk),
    .enable     (desc_take | rst),
    .test_enable(test_enable),
    .gclk       (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (desc_take && (alloc_ptr == 2'(i))) begin
        slot_addr[i]     <= desc_data[23:0];
        slot_len_m1[i]   <= desc_data[37:24];
        slot_tag[i]      <= desc_data[43:38];
        slot_vc[i]       <= desc_data[44];
        slot_channel[i]  <= desc_data[52:45];
        slot_dst_node[i] <= desc_data[58:53];
        slot_dst_core[i] <= desc_data[61:59];
        slot_seq[i]      <= seq_counter;
      end
    end
  end

  // SEQUENCE COUNTER
  // Kept through a mesh reset alone, so that a number in flight is not reused.
  ni_clock_gate u_seq_gate (
    .clk        (clk),
    .enable     (desc_take | seq_clear),
    .test_enable(test_enable),
    .gclk       (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (seq_clear) begin
      seq_counter <= 16'd0;
    end else if (desc_take & ~desc_bad) begin
      seq_counter <= seq_counter + 16'd1;
    end
  end

  // SEQUENCE SPACING
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_hold <= 3'd0;
    end else if (desc_take && !desc_bad) begin
      seq_hold <= 3'(SEQ_SPACING - 1);
    end else if (seq_hold != 3'd0) begin
      seq_hold <= seq_hold - 3'd1;
    end
  end

  // ANSWERS
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid_q <= 1'b0;
    end else begin
      answer_valid_q <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_kind_q   <= answer_kind;
    answer_seq_q    <= answer_seq;
    answer_status_q <= answer_status;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      answer_match[i] = answer_valid_q
                      & slot_valid[i]
                      & (slot_state[i] < STATE_GRANT)
                      & (slot_seq[i] == answer_seq_q);
    end
  end

  // SLOT UPDATE
  // A slot is allocated only while it is free and retires only once it is idle, so the
  // allocation and retire terms stay off the state and timer logic of a busy slot. An eager
  // slot waits in STATE_EAGER for its packet's head, and then for the answer in STATE_WAIT.
  // A refuse or a timeout clears its eager mark, and from then on it asks like any other.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        slot_valid[i] <= 1'b0;
      end else if (desc_take && (alloc_ptr == 2'(i))) begin
        slot_valid[i] <= 1'b1;
      end else if (retire && (head_ptr == 2'(i))) begin
        slot_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        slot_state[i]     <= STATE_REQ;
        slot_timer[i]     <= 12'd0;
        slot_status[i]    <= STATUS_OK;
        slot_read_done[i] <= 1'b0;
        slot_sent[i]      <= 1'b0;
        slot_eager[i]     <= 1'b0;
        slot_resend[i]    <= 1'b0;
        slot_asked[i]     <= 1'b0;
      end else if (!slot_valid[i]) begin
        if (desc_take && (alloc_ptr == 2'(i))) begin
          slot_state[i]     <= desc_bad ? STATE_BAD : (desc_small ? STATE_EAGER : STATE_REQ);
          slot_timer[i]     <= 12'd0;
          slot_status[i]    <= desc_bad ? STATUS_BAD_DESC : STATUS_OK;
          slot_read_done[i] <= 1'b0;
          slot_sent[i]      <= 1'b0;
          slot_eager[i]     <= !desc_bad && desc_small;
          slot_resend[i]    <= 1'b0;
          slot_asked[i]     <= 1'b0;
        end
      end else begin
        // A grant before any request answers the eager packet, whose data has gone
        if (answer_match[i] && (answer_kind_q == KIND_GRANT)) begin
          slot_state[i]  <= STATE_GRANT;
          slot_resend[i] <= slot_resend[i] & (slot_asked[i] | req_sent_onehot[i]);
        end else if (answer_match[i] && (answer_kind_q == KIND_REFUSE)) begin
          slot_state[i]  <= STATE_RETRY;
          slot_timer[i]  <= retry_delay;
          slot_eager[i]  <= 1'b0;
          slot_resend[i] <= slot_resend[i] | slot_eager[i];
        end else if (answer_match[i] && (answer_kind_q == KIND_REJECT)) begin
          slot_state[i]  <= STATE_REJECT;
          slot_status[i] <= answer_status_q;
        end else if (req_sent_onehot[i] && (slot_state[i] == STATE_REQ)) begin
          slot_state[i] <= STATE_WAIT;
          slot_timer[i] <= req_timeout;
          slot_asked[i] <= 1'b1;
        end else if (eager_sent_onehot[i] && (slot_state[i] == STATE_EAGER)) begin
          slot_state[i] <= STATE_WAIT;
          slot_timer[i] <= req_timeout;
        end else if ((slot_state[i] == STATE_WAIT) || (slot_state[i] == STATE_RETRY)) begin
          if (slot_timer[i] == 12'd0) begin
            slot_state[i]  <= STATE_REQ;
            slot_eager[i]  <= 1'b0;
            slot_resend[i] <= slot_resend[i] | slot_eager[i];
          end else begin
            slot_timer[i] <= slot_timer[i] - 12'd1;
          end
        end
        if ((read_done && !rereading && (read_slot == 2'(i))) || (order_pass && (order_slot == 2'(i)))) begin
          slot_read_done[i] <= 1'b1;
        end
        if (message_sent && (message_sent_slot == 2'(i))) begin
          slot_sent[i] <= 1'b1;
        end
        // The eager packet's tail set slot_sent before the request went out
        if (reread_start && (read_slot == 2'(i))) begin
          slot_sent[i]   <= 1'b0;
          slot_resend[i] <= 1'b0;
        end
        if (drop_front && (header_slot == 2'(i))) begin
          slot_resend[i] <= 1'b1;
        end
      end
    end
  end

  // READ-AHEAD DROP
  // Data is read ahead of the grant, and a staged packet leaves only on its own grant. When
  // the packet at the front waits for an answer while a granted message has data to send, its
  // message's data is thrown away and read again after the grant. Otherwise a granted message
  // could hold its receiver's entry behind a refused one, and a full table would deadlock.
  // A refused front packet goes at once. An unanswered one keeps its data for DROP_WAIT
  // cycles, so that answers that come out of order cost no second read, and the wait then
  // runs on through the discard, so later unanswered packets behind it go at once.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_waiting[i] = slot_valid[i] & (slot_state[i] == STATE_GRANT) & (~slot_sent[i] | slot_resend[i]);
    end
  end

  assign drop_due = header_staged
                  & ~slot_drop[header_slot]
                  & ((slot_state[header_slot] == STATE_REQ)
                   | (slot_state[header_slot] == STATE_WAIT)
                   | (slot_state[header_slot] == STATE_RETRY))
                  & (|slot_waiting);

  always_ff @(posedge clk) begin
    if (rst || !(drop_due || (|slot_drop))) begin
      drop_timer <= 6'd0;
    end else if (drop_timer != 6'(DROP_WAIT)) begin
      drop_timer <= drop_timer + 6'd1;
    end
  end

  assign drop_front = drop_due & ((drop_timer == 6'(DROP_WAIT)) | (slot_state[header_slot] == STATE_RETRY));

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        slot_drop[i] <= 1'b0;
      end else if (drop_front && (header_slot == 2'(i))) begin
        slot_drop[i] <= 1'b1;
      end else if ((slot_beats[i] == 5'd0) && !staged_slots[i] && slot_read_done[i]) begin
        slot_drop[i] <= 1'b0;
      end
    end
  end

  // BEATS IN FLIGHT
  // A rejected message may have reads in flight, so its slot retires only once they
  // have left the response buffer and its staged packets have been dropped.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        slot_beats[i] <= 5'd0;
      end else if ((read_issue && (read_slot == 2'(i))) && !(beat_consumed && (beat_slot == 2'(i)))) begin
        slot_beats[i] <= slot_beats[i] + 5'd1;
      end else if (!(read_issue && (read_slot == 2'(i))) && (beat_consumed && (beat_slot == 2'(i)))) begin
        slot_beats[i] <= slot_beats[i] - 5'd1;
      end
    end
  end

  // REQUEST PICK
  // The pick is registered, and the slot whose request goes out this cycle is masked
  // so that the next pick does not send it twice.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      req_pending[i] = slot_valid[i] & (slot_state[i] == STATE_REQ);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      req_sent_onehot[i]   = req_sent & (pick_slot == 2'(i));
      eager_sent_onehot[i] = eager_sent & (header_slot == 2'(i));
    end
  end

  assign req_candidate = req_pending & ~req_sent_onehot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      req_rotated[i] = req_candidate[2'(i) + head_ptr];
    end
  end

  always_comb begin
    req_rotated_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (req_rotated[i]) begin
        req_rotated_pick = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_slot  <= 2'd0;
    end else begin
      pick_valid <= |req_candidate;
      pick_slot  <= req_rotated_pick + head_ptr;
    end
  end

  // An answer at the last edge may have moved the picked slot on
  assign req_valid    = pick_valid & req_pending[pick_slot];
  assign req_vc       = slot_vc[pick_slot];
  assign req_dst_node = slot_dst_node[pick_slot];
  assign req_dst_core = slot_dst_core[pick_slot];
  assign req_channel  = slot_channel[pick_slot];
  assign req_seq      = slot_seq[pick_slot];
  assign req_len_m1   = slot_len_m1[pick_slot];

  // RE-READ PICK
  // The oldest granted slot that waits for its data is read. The pick is registered and
  // checked again at use. The reader stays busy in the cycle after a start, and by then the
  // pick no longer shows the slot that it started.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      reread_candidate[i] = slot_valid[i] & slot_resend[i] & ~slot_drop[i] & (slot_state[i] == STATE_GRANT);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      reread_rotated[i] = reread_candidate[2'(i) + head_ptr];
    end
  end

  always_comb begin
    reread_rotated_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (reread_rotated[i]) begin
        reread_rotated_pick = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reread_pick_valid <= 1'b0;
      reread_pick_slot  <= 2'd0;
    end else begin
      reread_pick_valid <= |reread_candidate;
      reread_pick_slot  <= reread_rotated_pick + head_ptr;
    end
  end

  assign reread_valid = reread_pick_valid & reread_candidate[reread_pick_slot];
  assign reread_slot  = reread_pick_slot;

  // A read after the grant leaves the descriptor-order pointer where it is, and the slot
  // counts as passed only when that pointer reaches it.
  always_ff @(posedge clk) begin
    if (rst) begin
      rereading <= 1'b0;
    end else if (reread_start) begin
      rereading <= 1'b1;
    end else if (read_done) begin
      rereading <= 1'b0;
    end
  end

  // READER AND HEADER VIEWS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_closed[i]  = (slot_state[i] == STATE_REJECT) | (slot_state[i] == STATE_BAD);
      slot_discard[i] = (slot_state[i] == STATE_REJECT) | slot_drop[i];
    end
  end

  assign read_start = slot_valid[read_slot] & ~slot_read_done[read_slot] & ~slot_closed[read_slot];
  assign order_skip = slot_valid[order_slot] & ~slot_read_done[order_slot] & slot_closed[order_slot];
  assign read_abort = slot_discard[read_slot];

  assign beat_rejected = slot_discard[beat_slot];
  assign read_addr    = slot_addr[read_slot];
  assign read_len_m1  = slot_len_m1[read_slot];
  assign read_vc      = slot_vc[read_slot];

  assign header_dst_node = slot_dst_node[header_slot];
  assign header_dst_core = slot_dst_core[header_slot];
  assign header_channel  = slot_channel[header_slot];
  assign header_seq      = slot_seq[header_slot];
  assign header_len_m1   = slot_len_m1[header_slot];
  assign header_granted  = (slot_state[header_slot] == STATE_GRANT) & ~slot_drop[header_slot];
  assign header_eager    = (slot_state[header_slot] == STATE_EAGER);
  assign header_rejected = slot_discard[header_slot];

  // RETIRE
  // Slots retire in order: a granted one after its last tail entered the inject FIFO,
  // a rejected one when none of its data is left, a bad one once the reader passed it.
  // A granted eager slot also needs its tail in, and a slot that lost its eager mark waits
  // for the tail of the packet read again.
  always_comb begin
    case (slot_state[head_ptr])
      STATE_GRANT:  head_done = slot_sent[head_ptr] & ~slot_resend[head_ptr];
      STATE_REJECT: head_done = (slot_beats[head_ptr] == 5'd0) & ~staged_slots[head_ptr];
      STATE_BAD:    head_done = 1'b1;
      default:      head_done = 1'b0;
    endcase
    head_done = head_done & slot_valid[head_ptr] & slot_read_done[head_ptr];
  end

  assign retire    = head_done & (~send_cpl_valid | send_cpl_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_cpl_valid <= 1'b0;
    end else if (retire) begin
      send_cpl_valid <= 1'b1;
    end else if (send_cpl_ready) begin
      send_cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      send_cpl_data <= {1'b0, slot_status[head_ptr], 54'd0, slot_tag[head_ptr]};
    end
  end

endmodule
