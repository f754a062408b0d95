package surigao_pkg;

  // block sizes
  localparam int LANES = 4;
  localparam int QUEUES = 32;
  localparam int BANKS = 8;
  localparam int SEGMENT_WORDS = 32;
  localparam int SEGMENTS = 2 * QUEUES;
  localparam int LANE_ENTRIES = 128;
  localparam int MAX_FRAME_BYTES = 1536;
  localparam int MAX_RECORD_WORDS = 1 + MAX_FRAME_BYTES / 16;
  localparam int SCAN_CHAINS = 8;

  // hash engine width, set after trial synthesis within 64 to 96
  localparam int HASH_SLICE_BITS = 72;

  // timestamps
  localparam int TIMESTAMP_BITS = 64;
  localparam int WATERMARK_BITS = 48;
  localparam int WATERMARK_LAG = 32;

  // lane buffer read port latency, request to data register in the core domain
  localparam int LANE_READ_LATENCY = 2;

  // descriptor status bits, also the record header's status byte
  localparam int STATUS_MAC_ERROR = 0;
  localparam int STATUS_TRUNCATED_LONG = 1;
  localparam int STATUS_TRUNCATED_FULL = 2;
  localparam int STATUS_IPV4 = 3;
  localparam int STATUS_IPV6 = 4;
  localparam int STATUS_L4 = 5;
  localparam int STATUS_FRAGMENT = 6;

  // sideband word of a beat after the first
  localparam int SIDE_END = 0;
  localparam int SIDE_BYTES_LSB = 1;
  localparam int SIDE_ERROR_LSB = 8;

  // descriptor, written over the sideband word of a frame's second entry
  typedef struct packed {
    logic [7:0] reserved;
    logic [7:0] status;
    logic [15:0] length;
    logic [31:0] hash;
  } descriptor_t;

  // record header word
  typedef struct packed {
    logic [7:0] status;
    logic [1:0] lane;
    logic reserved;
    logic [4:0] queue;
    logic [15:0] length;
    logic [31:0] hash;
    logic [63:0] timestamp;
  } header_t;

endpackage
