// Request admission and channel commands, as read-modify-writes of the channel table.
module ni_rx_admit
  import ni_pkg::*;
  import ni_rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic [5:0]         node_id,
  input  logic [2:0]         core_id,

  // requests and eager heads from the pop stage
  input  logic               request_valid,
  input  logic               request_vc,
  input  logic               request_eager,
  input  logic [SLOT_W-1:0]  request_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  header_t            request_header,    // admission needs only some of the fields
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               request_space,
  output logic               request_drop,

  // channel commands, held until done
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

  // message table
  output logic [KEY_W-1:0]   compare_key,
  input  logic               compare_hit,
  input  logic               free_valid,
  input  logic               second_free_valid,
  output logic               open_valid,
  output logic               open_eager,
  output logic [KEY_W-1:0]   open_key,
  output logic [27:0]        open_base,
  output logic [17:0]        open_offset,
  output logic [13:0]        open_len_m1,
  output logic [7:0]         open_channel,

  // replies towards the inject side
  output logic               reply_valid,
  output logic               reply_vc,
  output logic [FLIT_W-1:0]  reply_flit,
  input  logic               reply_ready,

  // reject notifications
  output logic               reject_valid,
  output logic [63:0]        reject_data,

  // admission results of eager packets towards the drain
  output logic               result_valid,
  output logic               result_vc,
  output logic [SLOT_W-1:0]  result_slot,
  output logic               result_granted,
  output logic [27:0]        result_dest,
  output logic [3:0]         result_end_lane,
  output logic [2:0]         result_last_beat,
  output logic               drop_valid,
  output logic               drop_vc,
  output logic [SLOT_W-1:0]  drop_slot,

  // eager events for the counters
  output logic               eager_refused,      // message table full
  output logic               eager_duplicate     // open entry of its own key
);

  localparam logic [1:0] CMD_READ    = 2'd0;
  localparam logic [1:0] CMD_WRITE   = 2'd1;
  localparam logic [1:0] CMD_SIZE    = 2'd2;
  localparam logic [1:0] CMD_DISABLE = 2'd3;

  typedef struct packed {
    logic       is_command;
    logic [1:0] command;
    request_t   request;
  } op_t;

  typedef struct packed {
    logic        vc;
    logic [3:0]  kind;
    logic [5:0]  dst_node;
    logic [2:0]  dst_core;
    logic [7:0]  channel;
    logic [15:0] seq;
    logic [13:0] len_m1;
    logic [2:0]  status;
  } reply_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [KEY_W-1:0] key_of(input request_t r);
    return {r.src_node, r.src_core, r.seq};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // REQUEST QUEUE
  localparam int OPQ_COUNT_W = $clog2(OPQ_DEPTH + 1);

  request_t                 incoming;
  request_t                 queue_head;
  logic                     queue_empty;
  logic                     queue_pop;
  logic [OPQ_COUNT_W-1:0]   queue_count;
  logic                     queue_full;

  always_comb begin
    incoming.eager    = request_eager;
    incoming.slot     = request_slot;
    incoming.vc       = request_vc;
    incoming.src_node = request_header.src_node;
    incoming.src_core = request_header.src_core;
    incoming.channel  = request_header.channel;
    incoming.seq      = request_header.seq;
    incoming.len_m1   = request_header.len_m1;
  end

  logic                     queue_push;
  request_t                 candidate;
  logic                     candidate_valid;

  // The entry at the write pointer loads on every request, pushed or not, because the push
  // depends on the blocking compares and comes late in the cycle. That slot is always free when a
  // request comes, since a request never meets a full queue.
  localparam int OPQ_PTR_W = (OPQ_DEPTH > 1) ? $clog2(OPQ_DEPTH) : 1;

  logic [OPQ_PTR_W-1:0] queue_write_ptr;
  logic [OPQ_PTR_W-1:0] queue_read_ptr;
  request_t             queue_entry [OPQ_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= (queue_write_ptr == OPQ_PTR_W'(OPQ_DEPTH - 1)) ? '0 : queue_write_ptr + 1'b1;
      end
      if (queue_pop) begin
        queue_read_ptr <= (queue_read_ptr == OPQ_PTR_W'(OPQ_DEPTH - 1)) ? '0 : queue_read_ptr + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < OPQ_DEPTH; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (request_valid && (queue_write_ptr == OPQ_PTR_W'(i))) begin
        queue_entry[i] <= incoming;
      end
    end
  end

  assign queue_head  = queue_entry[queue_read_ptr];
  assign queue_empty = (queue_count == '0);
  assign queue_full  = (queue_count == OPQ_COUNT_W'(OPQ_DEPTH));

  // A request popped now reaches the queue two edges later; pops are not counted on
  assign request_space = ({1'b0, queue_count} + {{OPQ_COUNT_W{1'b0}}, request_valid}) < (OPQ_COUNT_W + 1)'(OPQ_DEPTH);

  // An empty queue is passed by, so an uncontended eager head reaches stage 4 in the cycle
  // in which its tail reaches the check stage
  assign candidate_valid = !queue_empty || request_valid;
  assign candidate       = queue_empty ? incoming : queue_head;

  // CHANNEL PIPELINE
  //   stage 0  table read, enable bit, request key compare
  //   stage 1  read data, or the write-back bypass, registered
  //   stage 2  wp + length and base + wp
  //   stage 3  decision
  //   stage 4  write-back, enable bit, entry open, reply, reject notification, command done
  logic [4:0]   stage_valid;
  op_t          op0;
  op_t          op1;
  op_t          op2;
  op_t          op3;
  op_t          op4;
  logic         s0_bypass;
  logic         s1_bypass;
  channel_t     s1_bypass_entry;
  logic         s1_enable;
  channel_t     s2_entry;
  logic         s2_enable;
  logic         s2_hit;
  channel_t     s3_entry;
  logic         s3_enable;
  logic         s3_hit;
  logic [18:0]  s3_sum;
  logic [27:0]  s3_new_base;
  logic [3:0]   s4_kind;
  logic [2:0]   s4_status;
  logic         s4_refused;
  logic         s4_duplicate;
  logic [3:0]   s4_end_lane;
  logic [2:0]   s4_last_beat;
  logic         s4_write;
  logic         s4_open;
  logic         s4_reject;
  logic [17:0]  s4_old_wp;
  channel_t     s4_new_entry;
  logic         s4_new_enable;
  logic [27:0]  s4_new_base;

  // ENTRY ARBITRATION
  // An operation waits while one on its channel sits between its read and its decision, and takes
  // the write-back stage's entry when that one is one stage ahead. Requests with one key are
  // serialized so that a key never opens two entries.
  op_t        command_op;
  op_t        request_op;
  logic [3:0] command_same;
  logic [3:0] request_same;
  logic [3:0] request_twin;
  logic       s3_may_write;
  logic       command_blocked;
  logic       request_blocked;
  logic       command_taken;
  logic       command_pending;
  logic       command_waits;
  logic [2:0] reserved;                    // requests in the pipeline, each owed a reply slot
  logic [$clog2(REPLY_DEPTH+1)-1:0] reply_count;
  logic       reply_room;
  logic       take_command;
  logic       take_request;

  always_comb begin
    command_op                 = '0;
    command_op.is_command      = 1'b1;
    command_op.command         = chan_cmd_op;
    command_op.request.channel = chan_cmd_index;
    request_op                 = '0;
    request_op.request         = candidate;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic same_channel(input logic valid, input op_t op, input logic [7:0] channel);
    return valid && (op.request.channel == channel);
  endfunction

  function automatic logic same_key(input logic valid, input op_t op, input request_t request);
    return valid && !op.is_command && (key_of(op.request) == key_of(request));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign command_same = {same_channel(stage_valid[3], op3, chan_cmd_index),
                         same_channel(stage_valid[2], op2, chan_cmd_index),
                         same_channel(stage_valid[1], op1, chan_cmd_index),
                         same_channel(stage_valid[0], op0, chan_cmd_index)};
  assign request_same = {same_channel(stage_valid[3], op3, candidate.channel),
                         same_channel(stage_valid[2], op2, candidate.channel),
                         same_channel(stage_valid[1], op1, candidate.channel),
                         same_channel(stage_valid[0], op0, candidate.channel)};
  assign request_twin = {same_key(stage_valid[3], op3, candidate),
                         same_key(stage_valid[2], op2, candidate),
                         same_key(stage_valid[1], op1, candidate),
                         same_key(stage_valid[0], op0, candidate)};

  // An op that enters now reads the table while the op now in stage 3 writes it back
  assign s3_may_write = stage_valid[3]
                     && (!op3.is_command || (op3.command == CMD_WRITE) || (op3.command == CMD_SIZE));

  assign command_blocked = (|command_same[2:0]) || (s3_may_write && !command_same[3]);
  assign request_blocked = (|request_same[2:0]) || (|request_twin) || (s3_may_write && !request_same[3]);
  assign command_pending = chan_cmd_valid && !command_taken;
  assign reply_room      = ({1'b0, reply_count} + {1'b0, reserved}) < 4'(REPLY_DEPTH);

  // A command that only a write-back holds keeps requests out, so that a stream of requests
  // taking the stage-3 bypass cannot hold it for longer than the pipeline takes to drain.
  assign command_waits = command_pending && !(|command_same[2:0]);
  assign take_command  = command_pending && !command_blocked;
  assign request_drop = !take_command && candidate_valid && !reply_room;
  assign take_request = !take_command && candidate_valid && reply_room && !request_blocked && !command_waits;
  assign queue_pop    = !queue_empty && (request_drop || take_request);
  assign queue_push   = request_valid && !(queue_empty && (request_drop || take_request));

  assign drop_valid   = request_drop && candidate.eager;
  assign drop_vc      = candidate.vc;
  assign drop_slot    = candidate.slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_taken <= 1'b0;
      reserved      <= '0;
    end else begin
      if (take_command) begin
        command_taken <= 1'b1;
      end else if (chan_cmd_done) begin
        command_taken <= 1'b0;
      end
      reserved <= reserved + {2'd0, take_request} - {2'd0, stage_valid[4] && !op4.is_command};
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], take_command || take_request};
    end
  end

  logic pipe_clk;

  // The enable leaves out the blocking compares, which were its deepest logic. A blocked command
  // or request always has an op in stages 0 to 3, so this equals the load condition in every state.
  ni_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (command_pending || (candidate_valid && reply_room) || (|stage_valid[3:0]) || rst),
    .test_enable(test_enable),
    .gclk       (pipe_clk)
  );

  // STAGE 0: CHANNEL TABLE READ, KEY COMPARE, ENABLE BIT
  logic        channel_enable [256];
  logic        enable_read;
  logic        table_read;
  logic        table_write;
  logic [63:0] table_read_data;
  channel_t    table_entry;

  always_ff @(posedge pipe_clk) begin
    op0 <= take_command ? command_op : request_op;
    s0_bypass   <= take_command ? command_same[3] : request_same[3];
  end

  assign compare_key = key_of(op0.request);
  assign enable_read = channel_enable[op0.request.channel];
  assign table_read  = stage_valid[0] && !s0_bypass;
  assign table_write = stage_valid[4] && s4_write;

  ni_sram_1rw_256x64 u_channel_table (
    .clk         (clk),
    .enable      (table_read || table_write),
    .write_enable(table_write),
    .addr        (table_write ? op4.request.channel : op0.request.channel),
    .write_data  (s4_new_entry),
    .read_data   (table_read_data)
  );

  always_ff @(posedge pipe_clk) begin
    op1     <= op0;
    s1_bypass       <= s0_bypass;
    s1_bypass_entry <= s4_new_entry;
    s1_enable       <= s0_bypass ? s4_new_enable : enable_read;
  end

  // STAGE 1: READ DATA
  assign table_entry = s1_bypass ? s1_bypass_entry : channel_t'(table_read_data);

  always_ff @(posedge pipe_clk) begin
    op2 <= op1;
    s2_entry    <= table_entry;
    s2_enable   <= s1_enable;
    s2_hit      <= compare_hit;
  end

  // STAGE 2: SUMS
  always_ff @(posedge pipe_clk) begin
    op3 <= op2;
    s3_entry    <= s2_entry;
    s3_enable   <= s2_enable;
    s3_hit      <= s2_hit;
    s3_sum      <= {1'b0, s2_entry.wp} + {5'd0, op2.request.len_m1} + 19'd1;
    s3_new_base <= s2_entry.base + {10'd0, s2_entry.wp};
  end

  // STAGE 3: DECISION
  logic        available;
  logic        over_limit;
  logic [3:0]  decide_kind;
  logic [2:0]  decide_status;
  logic        decide_write;
  logic        decide_open;
  logic        decide_reject;
  logic        decide_refused;
  logic        decide_duplicate;
  channel_t    decide_entry;
  logic        decide_enable;
  logic [6:0]  eager_span;

  // The open in stage 4 takes the free entry, so this one needs the next
  assign available  = s4_open ? second_free_valid : free_valid;
  assign over_limit = s3_sum > {1'b0, s3_entry.size};

  always_comb begin
    decide_kind      = KIND_GRANT;
    decide_status    = STATUS_OK;
    decide_write     = 1'b0;
    decide_open      = 1'b0;
    decide_reject    = 1'b0;
    decide_refused   = 1'b0;
    decide_duplicate = 1'b0;
    decide_entry     = s3_entry;
    decide_enable    = s3_enable;
    if (!op3.is_command) begin
      if (s3_hit && op3.request.eager) begin
        decide_kind      = KIND_REFUSE;
        decide_duplicate = 1'b1;
      end else if (s3_hit) begin
        decide_kind = KIND_GRANT;
      end else if (!available) begin
        decide_kind    = KIND_REFUSE;
        decide_refused = 1'b1;
      end else if (!s3_enable) begin
        decide_kind   = KIND_REJECT;
        decide_status = STATUS_DISABLED;
        decide_reject = 1'b1;
      end else if (over_limit) begin
        decide_kind   = KIND_REJECT;
        decide_status = STATUS_OVER_LIMIT;
        decide_reject = 1'b1;
      end else begin
        decide_open     = 1'b1;
        decide_write    = 1'b1;
        decide_entry.wp = s3_sum[17:0];
      end
    end else begin
      case (op3.command)
        CMD_WRITE: begin
          decide_write  = 1'b1;
          decide_entry.wp   = chan_cmd_wp;
          decide_entry.size = chan_cmd_size;
          decide_entry.base = chan_cmd_base;
          decide_enable = 1'b1;
        end
        CMD_SIZE: begin
          decide_write      = 1'b1;
          decide_entry.size = chan_cmd_size;
        end
        CMD_DISABLE: begin
          decide_enable = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // An eager packet's drain record, from base + wp and its length
  assign eager_span = {3'd0, s3_new_base[3:0]} + {1'b0, op3.request.len_m1[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_write     <= 1'b0;
      s4_open      <= 1'b0;
      s4_reject    <= 1'b0;
      s4_refused   <= 1'b0;
      s4_duplicate <= 1'b0;
    end else begin
      s4_write     <= stage_valid[3] && decide_write;
      s4_open      <= stage_valid[3] && decide_open;
      s4_reject    <= stage_valid[3] && decide_reject;
      s4_refused   <= stage_valid[3] && decide_refused && op3.request.eager;
      s4_duplicate <= stage_valid[3] && decide_duplicate;
    end
  end

  always_ff @(posedge pipe_clk) begin
    op4   <= op3;
    s4_kind       <= decide_kind;
    s4_status     <= decide_status;
    s4_old_wp     <= s3_entry.wp;
    s4_new_entry  <= decide_entry;
    s4_new_enable <= decide_enable;
    s4_new_base   <= s3_new_base;
    s4_end_lane   <= eager_span[3:0] + 4'd1;
    s4_last_beat  <= eager_span[6:4];
  end

  // STAGE 4: WRITE-BACK, OPEN, REPLY, NOTIFICATION
  logic enable_clk;

  ni_clock_gate u_enable_gate (
    .clk        (clk),
    .enable     ((stage_valid[4] && op4.is_command) || rst),
    .test_enable(test_enable),
    .gclk       (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst) begin
      for (int c = 0; c < 256; c++) begin
        channel_enable[c] <= 1'b0;
      end
    end else begin
      channel_enable[op4.request.channel] <= s4_new_enable;
    end
  end

  assign open_valid   = stage_valid[4] && s4_open;
  assign open_eager   = op4.request.eager;
  assign open_key     = key_of(op4.request);
  assign open_base    = s4_new_base;
  assign open_offset  = s4_old_wp;
  assign open_len_m1  = op4.request.len_m1;
  assign open_channel = op4.request.channel;

  assign reject_valid = stage_valid[4] && s4_reject;
  assign reject_data  = {1'b1, s4_status, 11'd0, op4.request.len_m1, s4_old_wp,
                         op4.request.src_node, op4.request.src_core, op4.request.channel};

  // EAGER RESULT
  // Every eager head in the request queue ends here or as a drop at the queue front
  assign result_valid     = stage_valid[4] && !op4.is_command && op4.request.eager;
  assign result_vc        = op4.request.vc;
  assign result_slot      = op4.request.slot;
  assign result_granted   = s4_open;
  assign result_dest      = s4_new_base;
  assign result_end_lane  = s4_end_lane;
  assign result_last_beat = s4_last_beat;

  assign eager_refused   = s4_refused;
  assign eager_duplicate = s4_duplicate;

  // COMMAND RESULT
  logic result_clk;
  logic command_read_done;

  assign command_read_done = stage_valid[4] && op4.is_command && (op4.command == CMD_READ);

  ni_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (command_read_done || rst),
    .test_enable(test_enable),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      chan_rd_base   <= '0;
      chan_rd_size   <= '0;
      chan_rd_wp     <= '0;
      chan_rd_enable <= 1'b0;
    end else begin
      chan_rd_base   <= s4_new_entry.base;
      chan_rd_size   <= s4_new_entry.size;
      chan_rd_wp     <= s4_new_entry.wp;
      chan_rd_enable <= s4_new_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_cmd_done <= 1'b0;
    end else begin
      chan_cmd_done <= stage_valid[4] && op4.is_command;
    end
  end

  // REPLY QUEUE
  reply_t reply_in;
  reply_t reply_head;
  logic   reply_empty;
  logic   reply_full;
  logic   reply_push;

  assign reply_push = stage_valid[4] && !op4.is_command;
  always_comb begin
    reply_in.vc       = op4.request.vc;
    reply_in.kind     = s4_kind;
    reply_in.dst_node = op4.request.src_node;
    reply_in.dst_core = op4.request.src_core;
    reply_in.channel  = op4.request.channel;
    reply_in.seq      = op4.request.seq;
    reply_in.len_m1   = op4.request.len_m1;
    reply_in.status   = s4_status;
  end

  ni_flit_fifo #(
    .DEPTH(REPLY_DEPTH),
    .WIDTH($bits(reply_t))
  ) u_reply_queue (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .push       (reply_push),
    .push_data  (reply_in),
    .pop        (reply_valid && reply_ready),
    .head_data  (reply_head),
    .empty      (reply_empty),
    .full       (reply_full),
    .count      (reply_count)
  );

  header_t reply_header;

  always_comb begin
    reply_header          = '0;
    reply_header.kind     = reply_head.kind;
    reply_header.dst_node = reply_head.dst_node;
    reply_header.dst_core = reply_head.dst_core;
    reply_header.src_node = node_id;
    reply_header.src_core = core_id;
    reply_header.channel  = reply_head.channel;
    reply_header.seq      = reply_head.seq;
    reply_header.len_m1   = reply_head.len_m1;
    reply_header.status   = reply_head.status;
  end

  assign reply_valid = !reply_empty;
  assign reply_vc    = reply_head.vc;
  assign reply_flit  = {1'b1, 1'b1, 1'b0, 13'd0, reply_header};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(table_read && table_write));
      assert (!(reply_push && reply_full));
      assert (!(request_valid && queue_full));
      assert (!(queue_pop && queue_empty));
      assert (!(queue_push && queue_full && !queue_pop));
    end
  end

endmodule
