// Top with one ready that reset never clears

module tcc_top
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,

  // RX lookups
  input  logic rx_lkp_valid,
  output logic rx_lkp_ready,
  input  logic [CONN_W-1:0] rx_lkp_conn,
  input  logic [SEQ_W-1:0] rx_lkp_seq,
  input  logic [LEN_W-1:0] rx_lkp_len,
  input  logic [TAG_W-1:0] rx_lkp_tag,

  // TX lookups
  input  logic tx_lkp_valid,
  output logic tx_lkp_ready,
  input  logic [CONN_W-1:0] tx_lkp_conn,
  input  logic [SEQ_W-1:0] tx_lkp_seq,
  input  logic [LEN_W-1:0] tx_lkp_len,
  input  logic [TAG_W-1:0] tx_lkp_tag,

  // RX responses
  output logic rx_rsp_valid,
  output logic rx_rsp_beat,
  output logic [TAG_W-1:0] rx_rsp_tag,
  output logic [STATUS_W-1:0] rx_rsp_status,
  output logic [BEAT_W-1:0] rx_rsp_data,
  output logic [SIDE_W-1:0] rx_rsp_side,

  // TX responses
  output logic tx_rsp_valid,
  output logic tx_rsp_beat,
  output logic [TAG_W-1:0] tx_rsp_tag,
  output logic [STATUS_W-1:0] tx_rsp_status,
  output logic [BEAT_W-1:0] tx_rsp_data,
  output logic [SIDE_W-1:0] tx_rsp_side,

  // RX record-advance updates
  input  logic rx_upd_valid,
  output logic rx_upd_ready,
  input  logic [CONN_W-1:0] rx_upd_conn,
  input  logic [RSEQ_W-1:0] rx_upd_rec_seq,
  input  logic [SEQ_W-1:0] rx_upd_next_hdr,
  input  logic [OFFSET_W-1:0] rx_upd_offset,
  input  logic [GHASH_W-1:0] rx_upd_ghash,
  input  logic [FLAGS_W-1:0] rx_upd_flags,

  // TX record-advance updates
  input  logic tx_upd_valid,
  output logic tx_upd_ready,
  input  logic [CONN_W-1:0] tx_upd_conn,
  input  logic [RSEQ_W-1:0] tx_upd_rec_seq,
  input  logic [SEQ_W-1:0] tx_upd_next_hdr,
  input  logic [OFFSET_W-1:0] tx_upd_offset,
  input  logic [GHASH_W-1:0] tx_upd_ghash,
  input  logic [FLAGS_W-1:0] tx_upd_flags,

  // RX payload tap
  input  logic rx_pay_valid,
  input  logic [PAY_W-1:0] rx_pay_data,
  input  logic [CONN_W-1:0] rx_pay_conn,
  input  logic [SEQ_W-1:0] rx_pay_seq,
  input  logic [PAY_BYTES_W-1:0] rx_pay_bytes,
  input  logic rx_pay_sop,
  input  logic rx_pay_eop,

  // context link, outbound
  output logic ctx_out_valid,
  output logic [1:0] ctx_out_type,
  output logic [CONN_W-1:0] ctx_out_conn,
  output logic ctx_out_dir,
  output logic [LINE_W-1:0] ctx_out_line,
  output logic [LINK_W-1:0] ctx_out_data,
  input  logic ctx_out_credit,

  // context link, inbound
  input  logic ctx_in_valid,
  input  logic ctx_in_beat,
  input  logic [CONN_W-1:0] ctx_in_conn,
  input  logic ctx_in_dir,
  input  logic [LINE_W-1:0] ctx_in_line,
  input  logic [LINK_W-1:0] ctx_in_data,
  output logic ctx_in_credit,
  output logic ctx_link_up,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  logic ready;

  // no reset on this flop, so the ready stays X
  always_ff @(posedge clk) begin
    ready <= ready;
  end

  assign rx_lkp_ready = ready;
  assign tx_lkp_ready = 1'b0;
  assign rx_upd_ready = 1'b0;
  assign tx_upd_ready = 1'b0;
  assign rx_rsp_valid = 1'b0;
  assign rx_rsp_beat = 1'b0;
  assign rx_rsp_tag = '0;
  assign rx_rsp_status = '0;
  assign rx_rsp_data = '0;
  assign rx_rsp_side = '0;
  assign tx_rsp_valid = 1'b0;
  assign tx_rsp_beat = 1'b0;
  assign tx_rsp_tag = '0;
  assign tx_rsp_status = '0;
  assign tx_rsp_data = '0;
  assign tx_rsp_side = '0;
  assign ctx_out_valid = 1'b0;
  assign ctx_out_type = '0;
  assign ctx_out_conn = '0;
  assign ctx_out_dir = 1'b0;
  assign ctx_out_line = '0;
  assign ctx_out_data = '0;
  assign ctx_in_credit = 1'b0;
  assign ctx_link_up = 1'b0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
