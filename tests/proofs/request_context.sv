// Scanner start port behind the top's resync arbiter

module request_context
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_ready,
  input  logic [BANKS-1:0] bank_cancel,
  input  logic [BANKS-1:0][CONN_W-1:0] bank_conn,
  output logic [BANKS-1:0] bank_answer_valid,
  output logic bank_answer_taken,
  output logic [CONN_W-1:0] bank_answer_conn,
  input  logic request_hit,
  input  logic vacancy,
  output logic [CONN_W-1:0] request_conn,
  output logic request_start,
  output logic request_stop,
  output logic allocate,
  output logic restart,
  output logic cancel,
  output logic ans_valid,
  output logic ans_taken,
  output logic [CONN_W-1:0] ans_conn,
  output logic ev_taken,
  output logic ev_refused
);

  logic reset_held_n;
  logic reset_n;
  logic rs_valid;
  logic rs_ready;
  logic rs_cancel;
  logic [CONN_W-1:0] rs_conn;

  // the partition reset register of tcc_scanner
  always_ff @(posedge clk) begin
    reset_held_n <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_held_n;

  tcc_top_resync u_resync (
    .clk(clk),
    .rst_n(rst_n),
    .bank_valid(bank_valid),
    .bank_ready(bank_ready),
    .bank_cancel(bank_cancel),
    .bank_conn(bank_conn),
    .scan_valid(rs_valid),
    .scan_ready(rs_ready),
    .scan_cancel(rs_cancel),
    .scan_conn(rs_conn),
    .answer_valid(ans_valid),
    .answer_taken(ans_taken),
    .answer_conn(ans_conn),
    .bank_answer_valid(bank_answer_valid),
    .bank_answer_taken(bank_answer_taken),
    .bank_answer_conn(bank_answer_conn)
  );

  tcc_scanner_request u_request (
    .clk(clk),
    .reset_n(reset_n),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_cancel(rs_cancel),
    .rs_conn(rs_conn),
    .request_conn(request_conn),
    .request_start(request_start),
    .request_stop(request_stop),
    .request_hit(request_hit),
    .vacancy(vacancy),
    .allocate(allocate),
    .restart(restart),
    .cancel(cancel),
    .ans_valid(ans_valid),
    .ans_taken(ans_taken),
    .ans_conn(ans_conn),
    .ev_taken(ev_taken),
    .ev_refused(ev_refused)
  );

endmodule
