// Eject FIFOs, packet framing and the pop stage of the receive engine.
module ni_rx_frame
  import ni_pkg::*;
  import ni_rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,

  // eject spine
  input  logic               ej_valid,
  input  logic               ej_vc,
  input  logic [FLIT_W-1:0]  ej_flit,
  output logic [1:0]         ej_credit,

  // slot allocation
  input  logic               slot_free_valid,
  input  logic [SLOT_W-1:0]  slot_free,
  output logic               slot_alloc,

  // room in the request queue for a request popped this cycle
  input  logic               request_space,

  // lookup results from the message table
  input  logic               result_valid,
  input  logic               result_vc,
  input  logic               result_hit,
  input  logic [ENTRY_W-1:0] result_entry,
  input  logic [27:0]        result_dest,
  input  logic               result_index_ok,

  // stage register towards the lookup and the request pipeline
  output header_t            stage_header,
  output logic [KEY_W-1:0]   lookup_key,
  output logic               lookup_valid,
  output logic               lookup_vc,
  output logic               request_valid,
  output logic               request_vc,
  output logic               request_eager,
  output logic [SLOT_W-1:0]  request_slot,

  // reassembly write
  output logic               write_valid,
  output logic [SLOT_W-1:0]  write_slot,
  output logic [1:0]         write_beat,
  output logic [127:0]       write_data,

  // packet end towards the check stage
  output logic               end_valid,
  output logic               end_vc,
  output logic               end_eager,
  output logic [SLOT_W-1:0]  end_slot,
  output logic               end_error,
  output logic               end_hit,
  output logic [ENTRY_W-1:0] end_entry,
  output logic [27:0]        end_dest,
  output logic [7:0]         end_index,
  output logic [6:0]         end_bytes,
  output logic               end_index_ok,
  output logic               end_bytes_ok,

  // answers to this slice's own requests
  output logic               answer_valid,
  output logic [3:0]         answer_kind,
  output logic [15:0]        answer_seq,
  output logic [2:0]         answer_status,

  // events
  output logic               header_discard,
  output logic               header_taken
);

  typedef enum logic [2:0] {
    ACT_DROP,
    ACT_PAYLOAD,
    ACT_CUT,
    ACT_DATA_HEAD,
    ACT_EAGER_HEAD,
    ACT_STRAY_HEAD,                               // malformed eager head, a data packet without an entry
    ACT_REQUEST,
    ACT_CONTROL
  } action_t;

  // PER-VC STATE
  logic [1:0]              in_data;
  logic [1:0]              beat [2];
  logic [1:0]              overflow;
  logic [SLOT_W-1:0]       slot [2];
  logic [1:0]              ctx_ready;
  logic [1:0]              ctx_lookup;            // the packet's head was looked up
  logic [1:0]              ctx_eager;
  logic [1:0]              ctx_hit;
  logic [ENTRY_W-1:0]      ctx_entry [2];
  logic [27:0]             ctx_dest [2];
  logic [1:0]              ctx_index_ok;
  logic [6:0]              ctx_bytes [2];
  logic [7:0]              ctx_index [2];

  // EJECT FIFOS
  // Beside each FIFO a small queue keeps the flags that the pop decision needs, with its head in a
  // register, so that the decision starts from flops and not from the FIFO's read multiplexer.
  logic [1:0]              fifo_empty;
  logic [FLIT_W-1:0]       fifo_head [2];
  logic [1:0]              head_valid;
  logic [1:0]              head_flag;
  logic [1:0]              tail_flag;
  logic [1:0]              head_is_data;
  logic [1:0]              head_is_request;
  logic [1:0]              head_is_eager;
  logic [1:0]              head_eager_ok;
  logic [1:0]              fifo_pop;
  logic [5:0]              flags_in;
  /* verilator lint_off UNUSEDSIGNAL */
  header_t                 in_header;             // only the fields of the eager check are read
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    in_eager;
  logic                    in_eager_ok;

  // An eager head is well formed when it has no tail, fits one packet, and has index 0 and
  // the byte count that its length gives
  assign in_header   = header_t'(ej_flit[127:0]);
  assign in_eager    = (in_header.kind == KIND_EAGER);
  assign in_eager_ok = in_eager
                    && !ej_flit[FLIT_TAIL]
                    && (in_header.len_m1[13:6] == 8'd0)
                    && (in_header.pkt_index == 8'd0)
                    && (in_header.pkt_bytes == ({1'b0, in_header.len_m1[5:0]} + 7'd1));

  assign flags_in = {ej_flit[FLIT_HEAD],
                     ej_flit[FLIT_TAIL],
                     (in_header.kind == KIND_DATA),
                     (in_header.kind == KIND_REQ),
                     in_eager,
                     in_eager_ok};

  for (genvar v = 0; v < 2; v++) begin : g_fifo
    // The top keeps the occupancy in its credit counters
    /* verilator lint_off UNUSEDSIGNAL */
    logic [$clog2(FLIT_DEPTH+1)-1:0] fill;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                            full;
    logic [5:0]                      flags;

    ni_flit_fifo #(
      .DEPTH(FLIT_DEPTH),
      .WIDTH(FLIT_W)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .test_enable(test_enable),
      .push       (ej_valid && (ej_vc == 1'(v))),
      .push_data  (ej_flit),
      .pop        (fifo_pop[v]),
      .head_data  (fifo_head[v]),
      .empty      (fifo_empty[v]),
      .full       (full),
      .count      (fill)
    );

    ni_rx_head_queue #(
      .DEPTH(FLIT_DEPTH),
      .WIDTH(6)
    ) u_flags (
      .clk       (clk),
      .rst       (rst),
      .push      (ej_valid && (ej_vc == 1'(v))),
      .push_data (flags_in),
      .pop       (fifo_pop[v]),
      .head_valid(head_valid[v]),
      .head_data (flags)
    );

    assign head_flag[v]       = flags[5];
    assign tail_flag[v]       = flags[4];
    assign head_is_data[v]    = flags[3];
    assign head_is_request[v] = flags[2];
    assign head_is_eager[v]   = flags[1];
    assign head_eager_ok[v]   = flags[0];

    // The top writes only while it holds a credit; the flag queue follows its FIFO
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(ej_valid && (ej_vc == 1'(v)) && full));
        assert (head_valid[v] == !fifo_empty[v]);
        assert (!head_valid[v] || ((head_flag[v] == fifo_head[v][FLIT_HEAD]) && (tail_flag[v] == fifo_head[v][FLIT_TAIL])));
      end
    end
  end

  // HEAD FLIT DECODE
  // One flag per action and VC, so that the grant meets each flag in one gate
  logic [1:0] act_payload;
  logic [1:0] act_cut;
  logic [1:0] act_data_head;
  logic [1:0] act_eager_head;
  logic [1:0] act_stray_head;
  logic [1:0] act_slot_head;                      // any head that takes a slot
  logic [1:0] act_request;
  logic [1:0] act_control;
  logic [1:0] eligible;

  for (genvar v = 0; v < 2; v++) begin : g_decode
    logic head;
    logic tail;

    assign head = head_flag[v];
    assign tail = tail_flag[v];

    assign act_payload[v]    = in_data[v] && !head;
    assign act_cut[v]        = in_data[v] && head;
    assign act_data_head[v]  = !in_data[v] && head && head_is_data[v] && !tail;
    assign act_eager_head[v] = !in_data[v] && head && head_eager_ok[v];
    assign act_stray_head[v] = !in_data[v] && head && head_is_eager[v] && !head_eager_ok[v] && !tail;
    assign act_slot_head[v]  = act_data_head[v] || act_eager_head[v] || act_stray_head[v];
    assign act_request[v]    = !in_data[v] && head && head_is_request[v];
    assign act_control[v]    = !in_data[v] && head && !((head_is_data[v] || head_is_eager[v]) && !tail) && !head_is_request[v];

    // A tail or a cutting head waits until the packet's lookup has returned. An eager head
    // needs a slot and a place in the request queue.
    assign eligible[v] = head_valid[v]
                      && !(act_cut[v] && !ctx_ready[v])
                      && !(act_payload[v] && tail && !ctx_ready[v])
                      && !(act_slot_head[v] && !slot_free_valid)
                      && !((act_request[v] || act_eager_head[v]) && !request_space);
  end

  // VC ARBITER
  logic       last_vc;
  logic [1:0] grant;
  logic       granted;
  logic       grant_vc;
  action_t    grant_action;

  assign grant[0]    = eligible[0] && (!eligible[1] || last_vc);
  assign grant[1]    = eligible[1] && (!eligible[0] || !last_vc);
  assign granted     = |grant;
  assign grant_vc    = grant[1];
  assign fifo_pop[0] = grant[0] && !act_cut[0];
  assign fifo_pop[1] = grant[1] && !act_cut[1];
  assign slot_alloc  = |(grant & act_slot_head);

  always_comb begin
    grant_action = ACT_DROP;
    if (|(grant & act_payload)) begin
      grant_action = ACT_PAYLOAD;
    end else if (|(grant & act_cut)) begin
      grant_action = ACT_CUT;
    end else if (|(grant & act_data_head)) begin
      grant_action = ACT_DATA_HEAD;
    end else if (|(grant & act_eager_head)) begin
      grant_action = ACT_EAGER_HEAD;
    end else if (|(grant & act_stray_head)) begin
      grant_action = ACT_STRAY_HEAD;
    end else if (|(grant & act_request)) begin
      grant_action = ACT_REQUEST;
    end else if (|(grant & act_control)) begin
      grant_action = ACT_CONTROL;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_vc   <= 1'b0;
      ej_credit <= '0;
    end else begin
      if (granted) begin
        last_vc <= grant_vc;
      end
      ej_credit <= fifo_pop;
    end
  end

  // PER-VC STATE UPDATE
  // Only a data head is looked up in the message table. Eager and stray heads have their
  // context ready at once, and a stray packet ends without a hit.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_data    <= '0;
      beat[0]    <= '0;
      beat[1]    <= '0;
      overflow   <= '0;
      ctx_ready  <= '0;
      ctx_lookup <= '0;
      ctx_eager  <= '0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        if (result_valid && (result_vc == 1'(v))) begin
          ctx_ready[v] <= 1'b1;
        end
        if (grant[v] && act_slot_head[v]) begin
          in_data[v]    <= 1'b1;
          beat[v]       <= 2'd0;
          overflow[v]   <= 1'b0;
          ctx_ready[v]  <= !act_data_head[v];
          ctx_lookup[v] <= act_data_head[v];
          ctx_eager[v]  <= act_eager_head[v];
        end
        if (grant[v] && act_payload[v]) begin
          if (tail_flag[v]) begin
            in_data[v] <= 1'b0;
          end else if (beat[v] == 2'd3) begin
            overflow[v] <= 1'b1;
          end else begin
            beat[v] <= beat[v] + 2'd1;
          end
        end
        if (grant[v] && act_cut[v]) begin
          in_data[v] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++) begin
      if (grant[v] && act_slot_head[v]) begin
        slot[v] <= slot_free;
      end
    end
  end

  // STAGE REGISTER
  // Each VC has its own flit register, loaded through its own clock gate, so the grant reaches
  // two gate enables instead of a 144-bit multiplexer. The VC is chosen in the next cycle.
  logic              stage_valid;
  action_t           stage_action;
  logic              stage_vc;
  logic [FLIT_W-1:0] stage_flit_vc [2];
  logic [FLIT_W-1:0] stage_flit;
  logic [SLOT_W-1:0] stage_slot;
  logic [1:0]        stage_beat;
  logic              stage_write;
  logic              stage_error;
  logic [KEY_W-1:0]  stage_key;
  logic              stage_answer_kind;
  logic              stage_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  header_t           grant_header;                // only the key and kind are taken early
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid  <= 1'b0;
      stage_action <= ACT_DROP;
      stage_vc     <= 1'b0;
    end else begin
      stage_valid  <= granted;
      stage_action <= grant_action;
      stage_vc     <= grant_vc;
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_stage
    logic flit_clk;
    logic [FLIT_W-1:0] flit;

    ni_clock_gate u_flit_gate (
      .clk        (clk),
      .enable     (grant[v] || rst),
      .test_enable(test_enable),
      .gclk       (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit <= fifo_head[v];
    end

    assign stage_flit_vc[v] = flit;
  end

  assign stage_flit = stage_flit_vc[stage_vc];

  ni_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (granted || rst),
    .test_enable(test_enable),
    .gclk       (stage_clk)
  );

  // The lookup key and the answer kinds get their own copy, so that the compare in the next cycle
  // does not wait for the VC multiplexer in front of the whole flit. A cut packet ends with an
  // error, and so does a tail with err or one that comes early or late.
  assign grant_header = header_t'(fifo_head[grant_vc][127:0]);

  always_ff @(posedge stage_clk) begin
    stage_key         <= {grant_header.src_node, grant_header.src_core, grant_header.seq};
    stage_answer_kind <= (grant_header.kind == KIND_GRANT)
                      || (grant_header.kind == KIND_REFUSE)
                      || (grant_header.kind == KIND_REJECT);
    stage_slot        <= (|(grant & act_slot_head)) ? slot_free : slot[grant_vc];
    stage_beat        <= beat[grant_vc];
    stage_write       <= (|(grant & act_payload)) && !overflow[grant_vc];
    stage_error       <= (|(grant & act_cut))
                      || fifo_head[grant_vc][FLIT_ERR]
                      || (beat[grant_vc] != 2'd3)
                      || overflow[grant_vc];
  end

  assign stage_header  = header_t'(stage_flit[127:0]);
  assign lookup_key    = stage_key;
  assign lookup_valid  = stage_valid && (stage_action == ACT_DATA_HEAD);
  assign lookup_vc     = stage_vc;
  assign request_valid = stage_valid && ((stage_action == ACT_REQUEST) || (stage_action == ACT_EAGER_HEAD));
  assign request_vc    = stage_vc;
  assign request_eager = (stage_action == ACT_EAGER_HEAD);
  assign request_slot  = stage_slot;

  // REASSEMBLY WRITE
  assign write_valid = stage_valid && stage_write;
  assign write_slot  = stage_slot;
  assign write_beat  = stage_beat;
  assign write_data  = stage_flit[127:0];

  // PACKET CONTEXT
  for (genvar v = 0; v < 2; v++) begin : g_context
    logic               context_clk;
    logic               hit;
    logic [ENTRY_W-1:0] entry;
    logic [27:0]        dest;
    logic               index_ok;

    ni_clock_gate u_context_gate (
      .clk        (clk),
      .enable     ((result_valid && (result_vc == 1'(v))) || rst),
      .test_enable(test_enable),
      .gclk       (context_clk)
    );

    always_ff @(posedge context_clk) begin
      hit      <= result_hit;
      entry    <= result_entry;
      dest     <= result_dest;
      index_ok <= result_index_ok;
    end

    assign ctx_hit[v]      = hit;
    assign ctx_entry[v]    = entry;
    assign ctx_dest[v]     = dest;
    assign ctx_index_ok[v] = index_ok;

    always_ff @(posedge clk) begin
      if (lookup_valid && (stage_vc == 1'(v))) begin
        ctx_bytes[v] <= stage_header.pkt_bytes;
        ctx_index[v] <= stage_header.pkt_index;
      end
    end
  end

  // PACKET END
  assign end_valid    = stage_valid
                     && (((stage_action == ACT_PAYLOAD) && stage_flit[FLIT_TAIL]) || (stage_action == ACT_CUT));
  assign end_vc       = stage_vc;
  assign end_eager    = ctx_eager[stage_vc];
  assign end_slot     = stage_slot;
  assign end_error    = stage_error;
  assign end_hit      = ctx_hit[stage_vc] && ctx_lookup[stage_vc];
  assign end_entry    = ctx_entry[stage_vc];
  assign end_dest     = ctx_dest[stage_vc];
  assign end_index    = ctx_index[stage_vc];
  assign end_bytes    = ctx_bytes[stage_vc];
  assign end_index_ok = ctx_index_ok[stage_vc];
  assign end_bytes_ok = (ctx_bytes[stage_vc] != 7'd0) && (ctx_bytes[stage_vc] <= 7'd64);

  // ANSWERS AND EVENTS
  logic stage_control;
  logic stage_answer;

  assign stage_control = stage_valid && (stage_action == ACT_CONTROL);
  assign stage_answer  = stage_control && stage_answer_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid  <= 1'b0;
      answer_kind   <= '0;
      answer_seq    <= '0;
      answer_status <= '0;
    end else begin
      answer_valid <= stage_answer;
      if (stage_answer) begin
        answer_kind   <= stage_header.kind;
        answer_seq    <= stage_header.seq;
        answer_status <= stage_header.status;
      end
    end
  end

  assign header_discard = stage_control && !stage_answer;
  assign header_taken   = stage_valid
                       && ((stage_action == ACT_DATA_HEAD)
                        || (stage_action == ACT_EAGER_HEAD)
                        || (stage_action == ACT_STRAY_HEAD)
                        || (stage_action == ACT_REQUEST)
                        || (stage_action == ACT_CONTROL));

endmodule
