// Sizes, field positions and register addresses shared by the top and the port partition.
package voq_pkg;

  // SIZES
  localparam int DESTS = 18;                     // destinations per port, 8 to 32
  localparam int CLASSES = 4;
  localparam int QUEUES = DESTS * CLASSES;
  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int DEST_BITS = 5;
  localparam int CLASS_BITS = 2;
  localparam int QUEUE_BITS = DEST_BITS + CLASS_BITS;
  localparam int FLIT_BITS = 512;
  localparam int TAG_BITS = 16;
  localparam int SIDE_BITS = TAG_BITS + 1;       // last flag and tag of a flit
  localparam int SEQ_BITS = 12;
  localparam int ENTRY_BITS = 9;                 // 512 buffer entries in two banks
  localparam int CREDIT_BITS = 8;
  localparam int WORD_BITS = 32;                 // link word: next entry, last flag, tag
  localparam int COUNTER_BITS = 16;
  localparam int ING_CREDITS = 8;
  localparam int GRANT_TO_FLIT = 5;
  localparam int MAC_INFLIGHT = 7;

  // NOC HEADER
  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_CONFIG = 2'b01;
  localparam logic [1:0] KIND_STAT = 2'b10;
  localparam int CONFIG_ADDR_BITS = 10;
  localparam logic [2:0] TARGET_TOP = 3'd4;

  // LINK UPDATE
  localparam logic [1:0] LINK_CREDIT = 2'b01;
  localparam logic [1:0] LINK_ACK = 2'b10;

  // PARTITION REGISTERS
  localparam logic [9:0] ADDR_CREDIT_LIMIT = 10'h000;
  localparam logic [9:0] ADDR_WINDOW_SIZE = 10'h080;
  localparam logic [9:0] ADDR_DEST_ENABLE = 10'h0A0;
  localparam logic [9:0] ADDR_BUFFER_SHARE = 10'h0C0;
  localparam int BUFFER_SHARE_RESET = 128;
  localparam int BUFFER_RESERVE = 384 / DESTS;   // entries kept for each destination
  localparam int BUFFER_POOL = (1 << ENTRY_BITS) - DESTS * BUFFER_RESERVE;

  // TOP REGISTERS
  localparam logic [9:0] ADDR_PLANE_ENABLE = 10'h000;
  localparam logic [9:0] ADDR_STALL_BOUND = 10'h001;
  localparam int STALL_BOUND_RESET = 1024;

  // STATISTICS ADDRESSES
  localparam logic [9:0] STAT_DECODE_DISCARDS = 10'h200;
  localparam logic [9:0] STAT_STALL_DISCARDS = 10'h201;
  localparam logic [9:0] STAT_FLUSHED = 10'h202;
  localparam logic [9:0] STAT_CAP_DISCARDS = 10'h203;
  localparam logic [9:0] STAT_CLAMPED = 10'h204;
  localparam logic [9:0] STAT_ACKS_IGNORED = 10'h205;

endpackage
