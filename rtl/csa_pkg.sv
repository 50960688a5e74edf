package csa_pkg;

  // slot types
  localparam logic [2:0] SLOT_EMPTY = 3'd0;
  localparam logic [2:0] SLOT_REQ   = 3'd1;
  localparam logic [2:0] SLOT_SNP   = 3'd2;
  localparam logic [2:0] SLOT_RSP   = 3'd3;
  localparam logic [2:0] SLOT_DATA  = 3'd4;

  // request channel
  localparam logic [7:0] OP_RD_SHARED   = 8'h01;
  localparam logic [7:0] OP_RD_OWN      = 8'h02;
  localparam logic [7:0] OP_CLEAN_EVICT = 8'h03;
  localparam logic [7:0] OP_DIRTY_EVICT = 8'h04;
  localparam logic [7:0] OP_FLUSH_ACK   = 8'h05;

  // snoop channel
  localparam logic [7:0] OP_SNP_INV  = 8'h41;
  localparam logic [7:0] OP_SNP_DATA = 8'h42;
  localparam logic [7:0] OP_SNP_CUR  = 8'h43;
  localparam logic [7:0] OP_BI_INV   = 8'h48;
  localparam logic [7:0] OP_FLUSH    = 8'h49;
  localparam logic [7:0] OP_RSP_I    = 8'h51;
  localparam logic [7:0] OP_RSP_S    = 8'h52;
  localparam logic [7:0] OP_RSP_O    = 8'h53;
  localparam logic [7:0] OP_BI_ACK   = 8'h58;

  // response channel
  localparam logic [7:0] OP_GO_S  = 8'h61;
  localparam logic [7:0] OP_GO_O  = 8'h62;
  localparam logic [7:0] OP_GO_WB = 8'h63;

  // filter way states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_O = 2'd2;
  localparam logic [1:0] ST_L = 2'd3;

  // sizes
  localparam int SNOOP_CREDITS   = 16;
  localparam int RESP_ENTRIES    = 16;
  localparam int TRACK_ENTRIES   = 16;
  localparam int MARK_ENTRIES    = 16;
  localparam int WB_WAIT_ENTRIES = 8;
  localparam int LINES           = 64;

  typedef logic [127:0] hdr_t;

  typedef struct packed {
    logic [5:0] line;
    hdr_t       hdr;
  } msg_t;

  // the egress queue entry that a message on ltx came from, released once
  // the message has been sent whole
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_EREQ = 2'd1;
  localparam logic [1:0] TAG_ESNP = 2'd2;
  localparam logic [1:0] TAG_ERSP = 2'd3;

  typedef struct packed {
    logic [1:0] queue;
    logic [3:0] pos;
  } tag_t;

  function automatic logic [7:0] hdr_opcode(hdr_t h);
    return h[7:0];
  endfunction

  function automatic logic [11:0] hdr_txn(hdr_t h);
    return h[19:8];
  endfunction

  function automatic logic [43:0] hdr_addr(hdr_t h);
    return h[63:20];
  endfunction

  function automatic logic hdr_data(hdr_t h);
    return h[64];
  endfunction

  function automatic logic [7:0] hdr_set(hdr_t h);
    return h[33:26];
  endfunction

  function automatic logic [29:0] hdr_tag(hdr_t h);
    return h[63:34];
  endfunction

endpackage
