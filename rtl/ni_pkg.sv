// Shared sizes and field positions of the network interface.
`ifndef NI_FLIT_DEPTH
`define NI_FLIT_DEPTH 5
`endif

package ni_pkg;

  // SIZES
  localparam int FLIT_W      = 144;
  localparam int FLIT_DEPTH  = `NI_FLIT_DEPTH;  // per-VC slice FIFO depth, 5 to 8
  localparam int EJ_DEPTH    = 8;               // per-VC eject staging depth in the top
  localparam int NUM_SLICES  = 8;
  localparam int NUM_VCS     = 2;
  localparam int ADDR_W      = 28;
  localparam int BEAT_W      = 128;
  localparam int DSC_W       = 64;
  localparam int REG_ADDR_W  = 8;
  localparam int REG_DATA_W  = 32;
  localparam int RING_W      = 56;
  localparam int CREDIT_START_DELAY = 32;       // cycles after reset before the first credit pulse

  // FLIT SIDEBAND
  localparam int FLIT_HEAD = 143;
  localparam int FLIT_TAIL = 142;
  localparam int FLIT_ERR  = 141;

  // HEADER KINDS
  localparam logic [3:0] KIND_DATA   = 4'h0;
  localparam logic [3:0] KIND_REQ    = 4'h1;
  localparam logic [3:0] KIND_GRANT  = 4'h2;
  localparam logic [3:0] KIND_REFUSE = 4'h3;
  localparam logic [3:0] KIND_REJECT = 4'h4;
  localparam logic [3:0] KIND_EAGER  = 4'h5;

  // COMPLETION STATUS
  localparam logic [2:0] STATUS_OK         = 3'd0;
  localparam logic [2:0] STATUS_DISABLED   = 3'd1;
  localparam logic [2:0] STATUS_OVER_LIMIT = 3'd2;
  localparam logic [2:0] STATUS_TIMEOUT    = 3'd3;
  localparam logic [2:0] STATUS_PKT_ERROR  = 3'd4;
  localparam logic [2:0] STATUS_BAD_DESC   = 3'd5;

endpackage
