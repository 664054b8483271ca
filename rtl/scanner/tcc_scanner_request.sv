// Resync start and cancel port

module tcc_scanner_request
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // starts and cancels from the banks
  input  logic rs_valid,
  output logic rs_ready,
  input  logic rs_cancel,
  input  logic [CONN_W-1:0] rs_conn,

  // slot lookup and actions
  output logic [CONN_W-1:0] request_conn,
  output logic request_start,
  output logic request_stop,
  input  logic request_hit,
  input  logic vacancy,
  output logic allocate,
  output logic restart,
  output logic cancel,

  // answers and events
  output logic ans_valid,
  output logic ans_taken,
  output logic [CONN_W-1:0] ans_conn,
  output logic ev_taken,
  output logic ev_refused
);

  logic ready;
  logic request_valid;
  logic request_cancel;
  logic refuse;

  // hold ready low until the reset has ended
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      request_valid <= rs_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    request_cancel <= rs_cancel;
    request_conn <= rs_conn;
  end

  assign rs_ready = ready;

  // decide each request in the cycle after it arrives
  assign request_start = request_valid && !request_cancel;
  assign request_stop = request_valid && request_cancel;
  assign cancel = request_stop && request_hit;
  assign restart = request_start && request_hit;
  assign allocate = request_start && !request_hit && vacancy;
  assign refuse = request_start && !request_hit && !vacancy;

  // answer every start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ans_valid <= 1'b0;
      ev_taken <= 1'b0;
      ev_refused <= 1'b0;
    end else begin
      ans_valid <= request_start;
      ev_taken <= restart || allocate;
      ev_refused <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    ans_taken <= request_hit || vacancy;
    ans_conn <= request_conn;
  end

endmodule
