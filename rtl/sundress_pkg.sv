package sundress_pkg;

  localparam int NUM_CONTEXTS = 4;
  localparam int CTX_BITS = 3;
  localparam int QP_BITS = 10;
  localparam int ORT_BITS = 8;
  localparam int STAGE_BLOCKS = 16;
  localparam int BLOCK_BITS = 4;
  localparam int CRC_LATENCY = 2;

  // Event codes on ev_data[31:28]
  localparam logic [3:0] EV_CRC = 4'd1;
  localparam logic [3:0] EV_IRD = 4'd2;
  localparam logic [3:0] EV_OPCODE = 4'd3;
  localparam logic [3:0] EV_NO_READ = 4'd4;
  localparam logic [3:0] EV_MISMATCH = 4'd5;
  localparam logic [3:0] EV_STRAY_COMPLETION = 4'd6;
  localparam logic [3:0] EV_QP_STATE = 4'd7;
  localparam logic [3:0] EV_FLUSH = 4'd8;

  // sq_rel_kind
  localparam logic [1:0] REL_GRANTED = 2'd0;
  localparam logic [1:0] REL_FENCE = 2'd1;
  localparam logic [1:0] REL_READ_FLUSHED = 2'd2;
  localparam logic [1:0] REL_FENCE_FLUSHED = 2'd3;

  // Inbound read queue entry
  typedef struct packed {
    logic [21:0] spare;
    logic [9:0] qp;
    logic [31:0] sink_stag;
    logic [63:0] sink_to;
    logic [31:0] size;
    logic [31:0] src_stag;
    logic [63:0] src_to;
  } irq_entry_t;

  // Per-QP ordering state, one word of a 256x64 bank
  typedef struct packed {
    logic valid;
    logic error;
    logic fence_pending;
    logic [4:0] ird_limit;
    logic [4:0] ord_limit;
    logic [4:0] inbound_count;
    logic [4:0] granted_count;
    logic list_valid;
    logic [7:0] ort_head;
    logic [7:0] ort_tail;
    logic match_valid;
    logic [7:0] match_ptr;
    logic [7:0] msn;
    logic [3:0] late_count;
    logic [1:0] spare;
    logic post_waiting;
  } qp_word_t;

  // Outstanding-read table entry, one word of the 256x128 macro
  typedef struct packed {
    logic [31:0] sink_stag;
    logic [63:0] next_to;
    logic [31:0] remaining;
  } ort_entry_t;

  // Host read descriptor on hrd_data
  typedef struct packed {
    logic [7:0] tag;
    logic [7:0] reserved;
    logic [15:0] length;
    logic [31:0] stag;
    logic [63:0] to;
  } hrd_desc_t;

  // Placement descriptor on pl_desc_data
  typedef struct packed {
    logic [9:0] qp;
    logic last_segment;
    logic [4:0] reserved;
    logic [15:0] length;
    logic [31:0] stag;
    logic [63:0] to;
  } pl_desc_t;

endpackage
