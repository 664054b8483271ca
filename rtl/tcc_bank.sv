// Cache bank partition

module tcc_bank
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // issue slot; the tag SRAMs sample iss_valid and the set straight from these pins
  input  logic iss_valid,
  input  logic iss_replay,
  input  logic iss_eng,
  input  logic [CONN_W-1:0] iss_conn,
  input  logic [SEQ_W-1:0] iss_seq,
  input  logic [LEN_W-1:0] iss_len,
  input  logic [TAG_W-1:0] iss_tag,
  output logic req_replay,
  output logic req_replay_eng,
  output logic stop,

  // fill writes, one word a cycle in granted fill pairs
  input  logic fill_we,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [FILL_WORD_W-1:0] fill_word,
  input  logic [FILL_W-1:0] fill_data,
  input  logic fill_last,

  // bank output register
  output logic rsp_valid,
  output logic rsp_beat,
  output logic rsp_eng,
  output logic [TAG_W-1:0] rsp_tag,
  output logic [STATUS_W-1:0] rsp_status,
  output logic [BEAT_W-1:0] rsp_data,
  output logic [SIDE_W-1:0] rsp_side,

  // record-advance updates and scanner confirmations
  input  logic upd_valid,
  output logic upd_ready,
  input  logic upd_dir,
  input  logic upd_confirm,
  input  logic [CONN_W-1:0] upd_conn,
  input  logic [RSEQ_W-1:0] upd_rec_seq,
  input  logic [SEQ_W-1:0] upd_next_hdr,
  input  logic [OFFSET_W-1:0] upd_offset,
  input  logic [GHASH_W-1:0] upd_ghash,
  input  logic [FLAGS_W-1:0] upd_flags,

  // fill requests and write-backs, in order
  output logic wbq_valid,
  input  logic wbq_ready,
  output logic [WBQ_W-1:0] wbq_data,
  output logic wbq_last,

  // resync starts and cancels, and the scanner's answers
  output logic rs_valid,
  input  logic rs_ready,
  output logic rs_cancel,
  output logic [CONN_W-1:0] rs_conn,
  input  logic ans_valid,
  input  logic ans_taken,
  input  logic [CONN_W-1:0] ans_conn,

  // event pulses for the counters
  output logic ev_hit,
  output logic ev_miss,
  output logic ev_evict,
  output logic ev_write_back,
  output logic ev_upd_drop,
  output logic ev_rs_start
);

endmodule
