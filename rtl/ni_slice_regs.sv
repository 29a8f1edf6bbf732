// Slice register block on the spine register bus.
module ni_slice_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // register bus
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [7:0]  reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,

  // configuration
  output logic [6:0]  irq_count,
  output logic [15:0] irq_timer,
  output logic [11:0] msg_timeout,
  output logic [11:0] req_timeout,
  output logic [11:0] retry_delay,

  // events
  input  logic        overflow_pulse,
  input  logic        discard_pulse,
  input  logic        packet_received_pulse,
  input  logic        packet_sent_pulse,
  input  logic        eager_drop_pulse,
  input  logic        eager_refuse_pulse,

  // channel table commands
  output logic        chan_cmd_valid,
  output logic [1:0]  chan_cmd_op,
  output logic [7:0]  chan_cmd_index,
  output logic [27:0] chan_cmd_base,
  output logic [17:0] chan_cmd_size,
  output logic [17:0] chan_cmd_wp,
  input  logic        chan_cmd_done,
  input  logic [27:0] chan_rd_base,
  input  logic [17:0] chan_rd_size,
  input  logic [17:0] chan_rd_wp,
  input  logic        chan_rd_enable
);

  localparam logic [7:0] ADDR_IRQ_COUNT   = 8'h00;
  localparam logic [7:0] ADDR_IRQ_TIMER   = 8'h01;
  localparam logic [7:0] ADDR_MSG_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_REQ_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_RETRY_DELAY = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h05;
  localparam logic [7:0] ADDR_ERR_COUNT   = 8'h06;
  localparam logic [7:0] ADDR_PKT_COUNT   = 8'h07;
  localparam logic [7:0] ADDR_CHAN_INDEX  = 8'h08;
  localparam logic [7:0] ADDR_CHAN_BASE   = 8'h09;
  localparam logic [7:0] ADDR_CHAN_SIZE   = 8'h0A;
  localparam logic [7:0] ADDR_CHAN_WP     = 8'h0B;
  localparam logic [7:0] ADDR_CHAN_CMD    = 8'h0C;
  localparam logic [7:0] ADDR_EAGER_COUNT = 8'h0D;

  logic        req_valid_q;
  logic        req_write_q;
  logic [7:0]  req_addr_q;
  logic [27:0] req_wdata_q;
  logic        write_strobe;
  logic        read_strobe;
  logic        command_start;

  logic        config_clk;
  logic        counter_clk;
  logic        overflow;
  logic [15:0] err_count;
  logic [15:0] sent_count;
  logic [15:0] received_count;
  logic [15:0] eager_drop_count;
  logic [15:0] eager_refuse_count;
  logic        eager_clear;
  logic        chan_enable_read;
  logic [31:0] read_value;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= reg_req_valid;
    end
  end

  // Loaded every cycle, since the valid comes late from the top and every use is qualified by
  // req_valid_q
  always_ff @(posedge clk) begin
    req_write_q <= reg_req_write;
    req_addr_q  <= reg_req_addr;
    req_wdata_q <= reg_req_wdata[27:0];
  end

  assign write_strobe  = req_valid_q & req_write_q;
  assign read_strobe   = req_valid_q & ~req_write_q;
  assign command_start = write_strobe & (req_addr_q == ADDR_CHAN_CMD);

  // CONFIGURATION REGISTERS
  ni_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (write_strobe | chan_cmd_done | rst),
    .test_enable(test_enable),
    .gclk       (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      irq_count        <= 7'd1;
      irq_timer        <= 16'd0;
      msg_timeout      <= 12'd1024;
      req_timeout      <= 12'd512;
      retry_delay      <= 12'd16;
      chan_cmd_index   <= 8'd0;
      chan_cmd_base    <= 28'd0;
      chan_cmd_size    <= 18'd0;
      chan_cmd_wp      <= 18'd0;
      chan_cmd_op      <= 2'd0;
      chan_enable_read <= 1'b0;
    end else if (write_strobe) begin
      case (req_addr_q)
        ADDR_IRQ_COUNT:   irq_count <= req_wdata_q[6:0];
        ADDR_IRQ_TIMER:   irq_timer <= req_wdata_q[15:0];
        ADDR_MSG_TIMEOUT: msg_timeout <= req_wdata_q[11:0];
        ADDR_REQ_TIMEOUT: req_timeout <= req_wdata_q[11:0];
        ADDR_RETRY_DELAY: retry_delay <= req_wdata_q[11:0];
        ADDR_CHAN_INDEX:  chan_cmd_index <= req_wdata_q[7:0];
        ADDR_CHAN_BASE:   chan_cmd_base <= req_wdata_q[27:0];
        ADDR_CHAN_SIZE:   chan_cmd_size <= req_wdata_q[17:0];
        ADDR_CHAN_WP:     chan_cmd_wp <= req_wdata_q[17:0];
        ADDR_CHAN_CMD:    chan_cmd_op <= req_wdata_q[1:0];
        default:          ;
      endcase
    end else if (chan_cmd_done && (chan_cmd_op == 2'd0)) begin
      chan_cmd_base    <= chan_rd_base;
      chan_cmd_size    <= chan_rd_size;
      chan_cmd_wp      <= chan_rd_wp;
      chan_enable_read <= chan_rd_enable;
    end
  end

  // CHANNEL COMMAND
  // The command is held until the receive engine reports it done, and only then is the
  // register access answered.
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_cmd_valid <= 1'b0;
    end else if (command_start) begin
      chan_cmd_valid <= 1'b1;
    end else if (chan_cmd_done) begin
      chan_cmd_valid <= 1'b0;
    end
  end

  // COUNTERS AND STATUS
  ni_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (write_strobe | overflow_pulse | discard_pulse | packet_received_pulse | packet_sent_pulse
                 | eager_drop_pulse | eager_refuse_pulse | rst),
    .test_enable(test_enable),
    .gclk       (counter_clk)
  );

  assign eager_clear = write_strobe && (req_addr_q == ADDR_EAGER_COUNT);

  // An event in the cycle of a clearing write is kept
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      overflow           <= 1'b0;
      err_count          <= 16'd0;
      sent_count         <= 16'd0;
      received_count     <= 16'd0;
      eager_drop_count   <= 16'd0;
      eager_refuse_count <= 16'd0;
    end else begin
      if (overflow_pulse) begin
        overflow <= 1'b1;
      end else if (write_strobe && (req_addr_q == ADDR_STATUS) && req_wdata_q[0]) begin
        overflow <= 1'b0;
      end
      if (write_strobe && (req_addr_q == ADDR_ERR_COUNT)) begin
        err_count <= {15'd0, discard_pulse};
      end else if (discard_pulse && (err_count != 16'hFFFF)) begin
        err_count <= err_count + 16'd1;
      end
      if (packet_sent_pulse) begin
        sent_count <= sent_count + 16'd1;
      end
      if (packet_received_pulse) begin
        received_count <= received_count + 16'd1;
      end
      if (eager_clear) begin
        eager_drop_count <= {15'd0, eager_drop_pulse};
      end else if (eager_drop_pulse && (eager_drop_count != 16'hFFFF)) begin
        eager_drop_count <= eager_drop_count + 16'd1;
      end
      if (eager_clear) begin
        eager_refuse_count <= {15'd0, eager_refuse_pulse};
      end else if (eager_refuse_pulse && (eager_refuse_count != 16'hFFFF)) begin
        eager_refuse_count <= eager_refuse_count + 16'd1;
      end
    end
  end

  // READ DATA
  always_comb begin
    case (req_addr_q)
      ADDR_IRQ_COUNT:   read_value = {25'd0, irq_count};
      ADDR_IRQ_TIMER:   read_value = {16'd0, irq_timer};
      ADDR_MSG_TIMEOUT: read_value = {20'd0, msg_timeout};
      ADDR_REQ_TIMEOUT: read_value = {20'd0, req_timeout};
      ADDR_RETRY_DELAY: read_value = {20'd0, retry_delay};
      ADDR_STATUS:      read_value = {31'd0, overflow};
      ADDR_ERR_COUNT:   read_value = {16'd0, err_count};
      ADDR_PKT_COUNT:   read_value = {received_count, sent_count};
      ADDR_CHAN_INDEX:  read_value = {24'd0, chan_cmd_index};
      ADDR_CHAN_BASE:   read_value = {4'd0, chan_cmd_base};
      ADDR_CHAN_SIZE:   read_value = {14'd0, chan_cmd_size};
      ADDR_CHAN_WP:     read_value = {14'd0, chan_cmd_wp};
      ADDR_CHAN_CMD:    read_value = {31'd0, chan_enable_read};
      ADDR_EAGER_COUNT: read_value = {eager_refuse_count, eager_drop_count};
      default:          read_value = 32'd0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_rdata <= 32'd0;
    end else begin
      reg_rsp_valid <= (req_valid_q & ~command_start) | (chan_cmd_valid & chan_cmd_done);
      reg_rsp_rdata <= read_strobe ? read_value : 32'd0;
    end
  end

endmodule
