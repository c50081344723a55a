// Shared sizes and codes of the link-retry impairment engine.
package lire_pkg;

  // Each level uses its own part of the package
  /* verilator lint_off UNUSEDPARAM */

  // SIZING
  localparam int RULE_COUNT = 4;
  localparam int PORT_COUNT = 4;

  // WORD AND FRAME
  localparam int DATA_BITS = 256;
  localparam int LANE_COUNT = 8;
  localparam int BYTE_COUNT = 32;
  localparam int SEQ_BITS = 16;
  localparam int MIN_FRAME_BYTES = 12;
  localparam int STORE_MAX_BYTES = 256;
  localparam int STORE_MAX_WORDS = 8;

  // ELASTIC FIFO
  localparam int FIFO_DEPTH = 16;
  localparam int FIFO_PTR_BITS = 5;
  localparam int FIFO_READ_LEAD = 4;

  // REPLAY BUFFER
  localparam int BANK_COUNT = 4;
  localparam int BANK_ROWS = 512;
  localparam int PAGE_COUNT = 256;
  localparam int PORT_PAGES = 64;
  localparam int DESC_COUNT = 64;

  // PIPELINE
  localparam int PIPE_STAGES = 10;

  // REGISTER BUS
  localparam int REG_ADDR_BITS = 8;
  localparam int EVENT_COUNT = 16;

  // FRAME TYPES
  localparam logic [2:0] TYPE_DATA = 3'd0;
  localparam logic [2:0] TYPE_ACK = 3'd1;
  localparam logic [2:0] TYPE_NAK = 3'd2;

  // CLASSES
  localparam int CLASS_NEW = 0;
  localparam int CLASS_RETRANSMISSION = 1;
  localparam int CLASS_OUT_OF_WINDOW = 2;

  // ACTIONS
  localparam logic [1:0] ACTION_DROP = 2'd0;
  localparam logic [1:0] ACTION_DUPLICATE = 2'd1;
  localparam logic [1:0] ACTION_CORRUPT = 2'd2;
  localparam logic [1:0] ACTION_HOLD = 2'd3;

  // EVENTS, ONE COUNTER EACH
  localparam int EVENT_RX_FRAMES = 0;
  localparam int EVENT_TX_FRAMES = 1;
  localparam int EVENT_DROPPED = 2;
  localparam int EVENT_CORRUPTED = 3;
  localparam int EVENT_DUPLICATED = 4;
  localparam int EVENT_HELD = 5;
  localparam int EVENT_INSERTED = 6;
  localparam int EVENT_SKIPPED_LONG = 7;
  localparam int EVENT_SKIPPED_CREDIT = 8;
  localparam int EVENT_STORE_ABANDONED = 9;
  localparam int EVENT_FCS_ERRORS = 10;
  localparam int EVENT_PARITY_ERRORS = 11;
  localparam int EVENT_RX_ERRORS = 12;
  localparam int EVENT_RETRANSMISSIONS = 13;
  localparam int EVENT_OUT_OF_WINDOW = 14;
  localparam int EVENT_FIFO_OVERFLOWS = 15;

  // REGISTER MAP
  localparam logic [31:0] ID_VALUE = 32'h4C49_5245;

  // WORD IN THE ELASTIC FIFO
  // The frame tags are valid on the last word only.
  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic first;
    logic last;
    logic [4:0] empty;
    logic [5:0] data_bytes;  // bytes of this word before the FCS
    logic error;
    logic parity_error;  // on every word, for the frame so far
    logic overflow;
    logic rx_error;
  } fifo_word_t;

  // CORE PIPELINE
  localparam int STORE_CREDITS = 64;
  localparam int SENT_BITS = 18;  // sent count and release_at
  localparam int WORD_INDEX_BITS = 12;
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;

  // WORD TAGS IN THE CORE PIPELINE
  // Frame tags (empty, error) are valid on the last word only.
  typedef struct packed {
    logic valid;
    logic inserted;  // a stored frame sent again
    logic first;
    logic last;
    logic [4:0] empty;
    logic [5:0] data_bytes;
    logic error;
    logic runt;  // frame shorter than 12 bytes
    logic restamp;
  } word_tag_t;

  /* verilator lint_on UNUSEDPARAM */

endpackage
