// Resync scanner partition

module tcc_scanner
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // RX payload words
  input  logic pay_valid,
  input  logic [PAY_W-1:0] pay_data,
  input  logic [CONN_W-1:0] pay_conn,
  input  logic [SEQ_W-1:0] pay_seq,
  input  logic [PAY_BYTES_W-1:0] pay_bytes,
  input  logic pay_sop,
  input  logic pay_eop,

  // resync starts and cancels from the banks
  input  logic rs_valid,
  output logic rs_ready,
  input  logic rs_cancel,
  input  logic [CONN_W-1:0] rs_conn,

  // answer to each start
  output logic ans_valid,
  output logic ans_taken,
  output logic [CONN_W-1:0] ans_conn,

  // confirmed record boundary
  output logic cfm_valid,
  input  logic cfm_ready,
  output logic [CONN_W-1:0] cfm_conn,
  output logic [SEQ_W-1:0] cfm_seq,

  // configuration from the register block
  input  logic [2:0] cfg_chain,
  input  logic [15:0] cfg_idle,

  // event pulses for the counters
  output logic ev_taken,
  output logic ev_refused,
  output logic ev_confirm,
  output logic ev_timeout
);

endmodule
