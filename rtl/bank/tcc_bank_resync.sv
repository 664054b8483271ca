// Resync starts and cancels

module tcc_bank_resync
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,

  // eviction and cancel in the compare cycle
  input  logic [4:0] set,
  input  logic [1:0] victim_way,
  input  logic allocate,
  input  logic cancel,
  input  logic [CONN_W-1:0] cancel_conn,
  output logic cancel_available,
  output logic [WAYS-1:0] way_starting,

  // start from an RX hit in its result cycle
  input  logic start_wanted,
  input  logic [CONN_W-1:0] start_conn,
  input  logic [LINE_W-1:0] start_line,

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

  localparam int QUEUE = 4;
  localparam int POINTER_W = $clog2(QUEUE);

  logic [QUEUE-1:0] used;
  logic [QUEUE-1:0] queued;
  logic [QUEUE-1:0][CONN_W-1:0] queue_conn;
  logic [QUEUE-1:0][1:0] queue_way;
  logic [QUEUE-1:0][LINE_W-1:0] queue_line;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [LINE_W-1:0] victim_line;
  logic [LINE_W-1:0] head_line;
  logic known;
  logic push;
  logic send;
  logic pop;

  logic outstanding;
  logic line_kept;
  logic start_pending;
  logic [LINE_W-1:0] started_line;
  logic answer_valid;
  logic answer_taken;

  // line of each entry
  for (genvar e = 0; e < QUEUE; e++) begin : g_line
    assign queue_line[e] = {queue_conn[e][6:2], queue_way[e]};
  end

  assign victim_line = {set, victim_way};
  assign head_line = queue_line[head];
  assign start_pending = outstanding && line_kept;

  // Queue a start unless its line has one queued or outstanding. A start that finds the
  // queue full is dropped, and its flow, still in resync without a slot, asks again on its
  // next RX lookup.
  always_comb begin
    known = start_pending && started_line == start_line;
    for (int e = 0; e < QUEUE; e++) begin
      if (queued[e] && queue_line[e] == start_line) begin
        known = 1'b1;
      end
    end
  end

  assign push = start_wanted && !known && !used[tail];

  // send the head, or skip it once its line has left
  assign send = queued[head] && !rs_valid && !outstanding;
  assign pop = send || (used[head] && !queued[head]);

  // Leave the port to a cancel only in a cycle without a send, and count the head being sent
  // as outstanding, so that evicting its line waits for the port and then cancels the start.
  assign cancel_available = !rs_valid && !send;

  for (genvar w = 0; w < WAYS; w++) begin : g_starting
    assign way_starting[w] = (start_pending && started_line == {set, 2'(w)})
                             || (send && head_line == {set, 2'(w)});
  end

  // move the pointers; QUEUE is a power of two
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + POINTER_W'(pop);
      tail <= tail + POINTER_W'(push);
    end
  end

  // fill and empty the entries, dropping an evicted line's start
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      used <= '0;
      queued <= '0;
    end else begin
      for (int e = 0; e < QUEUE; e++) begin
        if (push && tail == POINTER_W'(e)) begin
          used[e] <= 1'b1;
          queued[e] <= 1'b1;
        end else begin
          if (pop && head == POINTER_W'(e)) begin
            used[e] <= 1'b0;
            queued[e] <= 1'b0;
          end
          if (allocate && queue_line[e] == victim_line) begin
            queued[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (push && tail == POINTER_W'(e)) begin
        queue_conn[e] <= start_conn;
        queue_way[e] <= start_line[1:0];
      end
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rs_valid <= 1'b0;
      ev_rs_start <= 1'b0;
    end else begin
      ev_rs_start <= rs_valid && rs_ready && !rs_cancel;
      if (cancel || send) begin
        rs_valid <= 1'b1;
      end else if (rs_ready) begin
        rs_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cancel || send) begin
      rs_cancel <= cancel;
      rs_conn <= cancel ? cancel_conn : queue_conn[head];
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
    end else if (send) begin
      outstanding <= 1'b1;
      line_kept <= 1'b1;
    end else begin
      if (answer_valid) begin
        outstanding <= 1'b0;
      end
      if (allocate && victim_line == started_line) begin
        line_kept <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      started_line <= head_line;
    end
  end

  assign slot_taken = answer_valid && answer_taken && start_pending;
  assign slot_line = started_line;

endmodule
