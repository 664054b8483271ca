// Context cache common sizes

package tcc_pkg;

  // connection and cache geometry
  localparam int CONN_W = 24;
  localparam int SEQ_W = 32;
  localparam int LEN_W = 16;
  localparam int TAG_W = 4;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 32;
  localparam int LINE_W = 7;
  localparam int CTAG_W = 17;
  localparam int WAY_ENTRY_W = 23;

  // response and record state
  localparam int BEAT_W = 1024;
  localparam int SIDE_W = 256;
  localparam int STATUS_W = 2;
  localparam int STATE_W = 512;
  localparam int FILL_W = 128;
  localparam int FILL_WORD_W = 5;
  localparam int WBQ_W = 128;

  // record-advance update
  localparam int RSEQ_W = 64;
  localparam int OFFSET_W = 16;
  localparam int GHASH_W = 128;
  localparam int FLAGS_W = 4;

  // context link and payload
  localparam int LINK_W = 512;
  localparam int PAY_W = 512;
  localparam int PAY_BYTES_W = 7;

  // scan
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 9;

  // write-back buffer entries per bank
  localparam int WB_DEPTH = 1;

  // response status codes
  localparam logic [1:0] ST_HIT = 2'd0;
  localparam logic [1:0] ST_OUT_OF_ORDER = 2'd1;
  localparam logic [1:0] ST_RESYNC = 2'd2;

  // context link message types
  localparam logic [1:0] MSG_FILL_REQ = 2'd0;
  localparam logic [1:0] MSG_WRITE_BACK = 2'd1;

endpackage
