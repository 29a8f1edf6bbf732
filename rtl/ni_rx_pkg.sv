// Receive engine types and sizes.
package ni_rx_pkg;

  // SIZES
  localparam int NUM_SLOTS   = 32;
  localparam int SLOT_W      = 5;
  localparam int NUM_ENTRIES = 16;
  localparam int ENTRY_W     = 4;
  localparam int KEY_W       = 25;                // src_node, src_core, seq
  localparam int OPQ_DEPTH   = 2;                 // requests waiting for the channel pipeline
  localparam int REPLY_DEPTH = 7;                 // five requests in the pipeline, one answer draining, one spare
  localparam int BEAT_QUEUE  = 3;                 // write beats behind the port register

  // HEADER FLIT BODY
  typedef struct packed {
    logic [3:0]  kind;
    logic [5:0]  dst_node;
    logic [2:0]  dst_core;
    logic [5:0]  src_node;
    logic [2:0]  src_core;
    logic [7:0]  channel;
    logic [15:0] seq;
    logic [7:0]  pkt_index;
    logic [13:0] len_m1;
    logic [6:0]  pkt_bytes;
    logic [2:0]  status;
    logic [17:0] reserved;
    logic [31:0] crc;
  } header_t;

  // CHANNEL TABLE WORD
  typedef struct packed {
    logic [17:0] wp;
    logic [17:0] size;
    logic [27:0] base;
  } channel_t;

  // REQUEST AS HELD IN THE OPERATION QUEUE
  // An eager packet's head is held the same way, with the slot that its payload went into.
  typedef struct packed {
    logic              eager;
    logic [SLOT_W-1:0] slot;
    logic              vc;
    logic [5:0]        src_node;
    logic [2:0]        src_core;
    logic [7:0]        channel;
    logic [15:0]       seq;
    logic [13:0]       len_m1;
  } request_t;

  // PACKET WAITING TO DRAIN
  // The destination is not kept; it is rebuilt from the entry's base and the packet index.
  typedef struct packed {
    logic [SLOT_W-1:0]  slot;
    logic [ENTRY_W-1:0] entry;
    logic [7:0]         index;
    logic [3:0]         end_lane;                 // byte lane after the packet's last byte
    logic [2:0]         last_beat;                // write beats minus one
  } drain_record_t;

  // WRITE BEAT
  typedef struct packed {
    logic [27:0]        addr;
    logic [127:0]       data;
    logic [15:0]        strb;
    logic               last;                     // last beat of its packet
    logic [ENTRY_W-1:0] entry;
  } write_beat_t;

endpackage
