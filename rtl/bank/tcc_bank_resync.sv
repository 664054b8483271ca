// Resync starts and cancels

module tcc_bank_resync
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,

  // cancel for an evicted line, at the end of its compare cycle
  input  logic cancel,
  input  logic [CONN_W-1:0] cancel_conn,
  input  logic allocate,
  input  logic [LINE_W-1:0] allocate_line,
  output logic cancel_available,

  // start from an RX hit in its result cycle
  input  logic start_wanted,
  input  logic [CONN_W-1:0] start_conn,
  input  logic [LINE_W-1:0] start_line,
  output logic start_pending,
  output logic [LINE_W-1:0] started_line,

  // to the scanner and back
  output logic rs_valid,
  input  logic rs_ready,
  output logic rs_cancel,
  output logic [CONN_W-1:0] rs_conn,
  input  logic ans_valid,
  input  logic ans_taken,

  // slot taken for the started line
  output logic slot_taken,
  output logic [LINE_W-1:0] slot_line,
  output logic ev_rs_start
);

  logic outstanding;
  logic line_kept;
  logic start;
  logic answer_valid;
  logic answer_taken;

  assign cancel_available = !rs_valid;
  assign start = start_wanted && !rs_valid && !outstanding;

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rs_valid <= 1'b0;
      ev_rs_start <= 1'b0;
    end else begin
      ev_rs_start <= rs_valid && rs_ready && !rs_cancel;
      if (cancel || start) begin
        rs_valid <= 1'b1;
      end else if (rs_ready) begin
        rs_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cancel || start) begin
      rs_cancel <= cancel;
      rs_conn <= cancel ? cancel_conn : start_conn;
    end
  end

  // register the answer
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      answer_valid <= 1'b0;
      answer_taken <= 1'b0;
    end else begin
      answer_valid <= ans_valid;
      answer_taken <= ans_taken;
    end
  end

  // Keep one start outstanding until answered. Forget its line when the line is evicted
  // first, because a late answer must not mark the line's next context.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      outstanding <= 1'b0;
      line_kept <= 1'b0;
    end else if (start) begin
      outstanding <= 1'b1;
      line_kept <= 1'b1;
    end else begin
      if (answer_valid) begin
        outstanding <= 1'b0;
      end
      if (allocate && allocate_line == started_line) begin
        line_kept <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      started_line <= start_line;
    end
  end

  assign start_pending = outstanding && line_kept;
  assign slot_taken = answer_valid && answer_taken && start_pending;
  assign slot_line = started_line;

  // check that a cancel never meets a start or a busy port
  assert property (@(posedge clk) disable iff (!rst_local_n) !(cancel && start));
  assert property (@(posedge clk) disable iff (!rst_local_n) cancel |-> !rs_valid);

endmodule
