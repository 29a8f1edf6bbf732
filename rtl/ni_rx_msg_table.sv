// Message table: lookups, opens, packet counts, timeouts and receive notifications.
module ni_rx_msg_table
  import ni_pkg::*;
  import ni_rx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic [11:0]        msg_timeout,

  // data lookup, key from the pop stage register
  input  logic               lookup_valid,
  input  logic               lookup_vc,
  input  logic [KEY_W-1:0]   lookup_key,
  input  logic [7:0]         lookup_index,
  output logic               result_valid,
  output logic               result_vc,
  output logic               result_hit,
  output logic [ENTRY_W-1:0] result_entry,
  output logic [27:0]        result_dest,
  output logic               result_index_ok,

  // request compare, key from the first channel pipeline register
  input  logic [KEY_W-1:0]   request_key,
  output logic               request_hit,        // for the key of the previous cycle

  // entry allocation
  output logic               free_valid,
  output logic               second_free_valid,  // a free entry besides the one that opens next
  output logic [ENTRY_W-1:0] open_entry,         // the entry that the next open takes
  input  logic               open_valid,
  input  logic               open_eager,         // its one packet is already in the pipeline
  input  logic               open_failed,        // and that packet has already failed its check
  input  logic [KEY_W-1:0]   open_key,
  input  logic [27:0]        open_base,
  input  logic [17:0]        open_offset,
  input  logic [13:0]        open_len_m1,
  input  logic [7:0]         open_channel,

  // base of an entry with a packet waiting to drain
  input  logic [ENTRY_W-1:0] base_entry,
  output logic [27:0]        base_value,

  // packet accounting
  input  logic               check_valid,        // matched packet discarded by the check stage
  input  logic [ENTRY_W-1:0] check_entry,
  input  logic               check_arrived,      // it counts as arrived and flags the entry
  input  logic               done_valid,         // last beat of a packet accepted
  input  logic [ENTRY_W-1:0] done_entry,

  // notifications
  input  logic               reject_valid,
  input  logic [63:0]        reject_data,
  output logic               notify_valid,
  output logic [63:0]        notify_data
);

  // ENTRIES
  logic [NUM_ENTRIES-1:0]       valid;
  logic [KEY_W-1:0]             key     [NUM_ENTRIES];
  logic [27:0]                  base    [NUM_ENTRIES];
  logic [17:0]                  offset  [NUM_ENTRIES];
  logic [13:0]                  len_m1  [NUM_ENTRIES];
  logic [7:0]                   channel [NUM_ENTRIES];
  logic [NUM_ENTRIES-1:0][8:0]  missing;
  logic [NUM_ENTRIES-1:0][5:0]  pending;         // matched packets not yet written or discarded
  logic [NUM_ENTRIES-1:0]       error;
  logic [NUM_ENTRIES-1:0][12:0] ticks;           // 64-cycle ticks since open, saturating
  logic [NUM_ENTRIES-1:0]       expired;

  // CLOSE SELECTION
  logic [NUM_ENTRIES-1:0] closable;
  logic [NUM_ENTRIES-1:0] close_pick;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_W-1:0]     close_pick_index;  // the scan works on the one-hot map
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   close_found;
  logic                   close_selected;
  logic [NUM_ENTRIES-1:0] close_map;
  logic                   close_commit;
  logic [NUM_ENTRIES-1:0] close_commit_map;
  logic [NUM_ENTRIES-1:0] close_done;

  // FREE ENTRY
  logic [ENTRY_W-1:0]     free_entry;
  logic [NUM_ENTRIES-1:0] free_map;
  logic [NUM_ENTRIES-1:0] other_map;
  logic [ENTRY_W-1:0]     first_index;
  logic                   first_found;
  logic [ENTRY_W-1:0]     second_index;
  logic                   second_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ENTRIES-1:0] first_onehot;   // only the indexes are needed
  logic [NUM_ENTRIES-1:0] second_onehot;
  /* verilator lint_on UNUSEDSIGNAL */

  assign free_map  = ~valid;
  assign other_map = free_map & ~(free_valid ? (NUM_ENTRIES'(1) << free_entry) : '0);

  ni_rx_priority #(.WIDTH(NUM_ENTRIES)) u_first_free (
    .request(free_map),
    .onehot (first_onehot),
    .index  (first_index),
    .found  (first_found)
  );

  ni_rx_priority #(.WIDTH(NUM_ENTRIES)) u_second_free (
    .request(other_map),
    .onehot (second_onehot),
    .index  (second_index),
    .found  (second_found)
  );

  // An open takes free_entry, so the register moves on to the next free entry in the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_entry <= '0;
    end else if (open_valid) begin
      free_valid <= second_found;
      free_entry <= second_index;
    end else begin
      free_valid <= first_found;
      free_entry <= first_index;
    end
  end

  assign second_free_valid = second_found;
  assign open_entry        = free_entry;

  // OPEN
  logic [NUM_ENTRIES-1:0] entry_open;

  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_entry
    logic               entry_clk;
    logic [KEY_W-1:0]   stored_key;
    logic [27:0]        stored_base;
    logic [17:0]        stored_offset;
    logic [13:0]        stored_len_m1;
    logic [7:0]         stored_channel;

    assign entry_open[e] = open_valid && (free_entry == ENTRY_W'(e));

    ni_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_open[e] || rst),
      .test_enable(test_enable),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_key     <= open_key;
      stored_base    <= open_base;
      stored_offset  <= open_offset;
      stored_len_m1  <= open_len_m1;
      stored_channel <= open_channel;
    end

    assign key[e]     = stored_key;
    assign base[e]    = stored_base;
    assign offset[e]  = stored_offset;
    assign len_m1[e]  = stored_len_m1;
    assign channel[e] = stored_channel;
  end

  // DRAIN BASE READ
  // An entry with a packet in the drain queue stays open, so its base is stable while it is read
  assign base_value = base[base_entry];

  // DATA LOOKUP
  logic [NUM_ENTRIES-1:0] lookup_match;
  logic                   l1_valid;
  logic                   l1_vc;
  logic [7:0]             l1_index;
  logic [NUM_ENTRIES-1:0] l1_match;
  logic [NUM_ENTRIES-1:0] l1_hit_map;
  logic [NUM_ENTRIES-1:0] l1_hit_onehot;
  logic [ENTRY_W-1:0]     l1_entry;
  logic                   l1_hit;
  logic                   l2_valid;
  logic                   l2_vc;
  logic                   l2_hit;
  logic [ENTRY_W-1:0]     l2_entry;
  logic [7:0]             l2_index;
  logic [27:0]            l2_base;
  logic [7:0]             l2_last;
  logic [NUM_ENTRIES-1:0] closing;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      lookup_match[e] = valid[e] && (key[e] == lookup_key);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= lookup_valid;
    end
    l1_vc    <= lookup_vc;
    l1_index <= lookup_index;
    l1_match <= lookup_match;
  end

  // An entry closed in this edge or the last one is no hit, since the compare saw it still valid
  assign l1_hit_map = l1_match & ~closing & {NUM_ENTRIES{l1_valid}};

  ni_rx_priority #(.WIDTH(NUM_ENTRIES)) u_hit_index (
    .request(l1_hit_map),
    .onehot (l1_hit_onehot),
    .index  (l1_entry),
    .found  (l1_hit)
  );

  // ENTRY READ PORT
  // Lookups and closes share one read of the entry fields. A lookup in stage 1 has the port, and
  // a close selected in that cycle waits.
  logic [NUM_ENTRIES-1:0] read_map;
  logic [27:0]            read_base;
  logic [13:0]            read_len_m1;
  logic [KEY_W-1:0]       read_key;
  logic [17:0]            read_offset;
  logic [7:0]             read_channel;
  logic                   read_complete;
  logic                   read_error;
  logic [NUM_ENTRIES-1:0] complete;

  assign read_map = l1_valid ? l1_hit_map : close_map;

  always_comb begin
    read_base     = '0;
    read_len_m1   = '0;
    read_key      = '0;
    read_offset   = '0;
    read_channel  = '0;
    read_complete = 1'b0;
    read_error    = 1'b0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      read_base     = read_base | (read_map[e] ? base[e] : '0);
      read_len_m1   = read_len_m1 | (read_map[e] ? len_m1[e] : '0);
      read_key      = read_key | (read_map[e] ? key[e] : '0);
      read_offset   = read_offset | (read_map[e] ? offset[e] : '0);
      read_channel  = read_channel | (read_map[e] ? channel[e] : '0);
      read_complete = read_complete | (read_map[e] && complete[e]);
      read_error    = read_error | (read_map[e] && error[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
    l2_vc    <= l1_vc;
    l2_hit   <= l1_hit;
    l2_entry <= l1_entry;
    l2_index <= l1_index;
    l2_base  <= read_base;
    l2_last  <= read_len_m1[13:6];
  end

  assign result_valid    = l2_valid;
  assign result_vc       = l2_vc;
  assign result_hit      = l2_hit;
  assign result_entry    = l2_entry;
  assign result_dest     = l2_base + {14'd0, l2_index, 6'd0};
  assign result_index_ok = (l2_index <= l2_last);

  // REQUEST COMPARE
  logic [NUM_ENTRIES-1:0] request_match;

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      request_match[e] = valid[e] && (key[e] == request_key);
    end
  end

  always_ff @(posedge clk) begin
    request_hit <= |request_match;
  end

  // TIMEOUT VISIT
  // Every entry is visited once in 64 cycles by one shared incrementer and compare. The count is
  // read at prescaler value e and written back one cycle later; an open in between wins.
  logic [5:0]         prescaler;
  logic               visit_read;
  logic [ENTRY_W-1:0] visit_entry;
  logic               visit_valid;
  logic [12:0]        visit_ticks;
  logic [12:0]        visit_next;
  logic               visit_expired;

  assign visit_read    = (prescaler[5:4] == 2'd0);
  assign visit_next    = (visit_ticks == '1) ? visit_ticks : visit_ticks + 13'd1;
  assign visit_expired = (msg_timeout != 12'd0) && (visit_next > {1'b0, msg_timeout});

  always_ff @(posedge clk) begin
    if (rst) begin
      prescaler   <= '0;
      visit_valid <= 1'b0;
    end else begin
      prescaler   <= prescaler + 6'd1;
      visit_valid <= visit_read && valid[prescaler[3:0]] && !entry_open[prescaler[3:0]];
    end
    visit_entry <= prescaler[3:0];
    visit_ticks <= ticks[prescaler[3:0]];
  end

  // CLOSE SCAN
  // An entry closes when its count is zero or it has expired, and no packet of it is in the pipeline

  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      complete[e] = (missing[e] == '0);
      closable[e] = valid[e]
                 && (pending[e] == '0)
                 && (complete[e] || expired[e])
                 && !(l1_valid && l1_match[e])
                 && !(close_selected && close_map[e]);
    end
  end

  ni_rx_priority #(.WIDTH(NUM_ENTRIES)) u_close_pick (
    .request(closable),
    .onehot (close_pick),
    .index  (close_pick_index),
    .found  (close_found)
  );

  // A reject notification from the channel pipeline takes the notification register first, and a
  // lookup the read port; the close is then selected again
  assign close_commit     = close_selected && !reject_valid && !l1_valid;
  assign close_commit_map = close_commit ? close_map : '0;
  assign closing          = close_commit_map | close_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_selected <= 1'b0;
      close_map      <= '0;
      close_done     <= '0;
    end else begin
      close_selected <= close_found;
      close_map      <= close_pick;
      close_done     <= close_commit_map;
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid   <= '0;
      error   <= '0;
      expired <= '0;
    end else begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (entry_open[e]) begin
          valid[e]   <= 1'b1;
          error[e]   <= open_eager && open_failed;
          expired[e] <= 1'b0;
        end else begin
          if (close_commit_map[e]) begin
            valid[e] <= 1'b0;
          end
          if (check_valid && check_arrived && (check_entry == ENTRY_W'(e))) begin
            error[e] <= 1'b1;
          end
          if (visit_valid && (visit_entry == ENTRY_W'(e))) begin
            expired[e] <= visit_expired;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      logic       from_check;
      logic       from_done;
      logic [1:0] arrived;

      from_check = check_valid && (check_entry == ENTRY_W'(e));
      from_done  = done_valid && (done_entry == ENTRY_W'(e));
      arrived    = {1'b0, from_check && check_arrived} + {1'b0, from_done};

      // An eager entry opens with its packet pending, or already arrived when it failed
      if (entry_open[e]) begin
        if (open_eager && open_failed) begin
          missing[e] <= '0;
          pending[e] <= '0;
        end else begin
          missing[e] <= {1'b0, open_len_m1[13:6]} + 9'd1;
          pending[e] <= {5'd0, open_eager};
        end
        ticks[e]   <= '0;
      end else begin
        pending[e] <= pending[e] + {5'd0, l1_hit_onehot[e]} - {5'd0, from_check} - {5'd0, from_done};
        if (missing[e] > {7'd0, arrived}) begin
          missing[e] <= missing[e] - {7'd0, arrived};
        end else begin
          missing[e] <= '0;
        end
        if (visit_valid && (visit_entry == ENTRY_W'(e))) begin
          ticks[e] <= visit_next;
        end
      end
    end
  end

  // NOTIFICATION
  logic [2:0]  close_status;
  logic [63:0] close_data;

  always_comb begin
    if (!read_complete) begin
      close_status = STATUS_TIMEOUT;
    end else if (read_error) begin
      close_status = STATUS_PKT_ERROR;
    end else begin
      close_status = STATUS_OK;
    end
  end

  assign close_data = {1'b1, close_status, 11'd0, read_len_m1, read_offset,
                       read_key[24:19], read_key[18:16], read_channel};

  always_ff @(posedge clk) begin
    if (rst) begin
      notify_valid <= 1'b0;
      notify_data  <= '0;
    end else begin
      notify_valid <= reject_valid || close_commit;
      if (reject_valid) begin
        notify_data <= reject_data;
      end else if (close_commit) begin
        notify_data <= close_data;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!open_valid || free_valid);
      assert ((l1_hit_map & (l1_hit_map - 1'b1)) == '0);
    end
  end

endmodule
