// Update ports and per-bank update arbitration

module tcc_top_update
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_enable,

  // RX update port
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [CONN_W-1:0] rx_conn,
  input  logic [RSEQ_W-1:0] rx_rec_seq,
  input  logic [SEQ_W-1:0] rx_next_hdr,
  input  logic [OFFSET_W-1:0] rx_offset,
  input  logic [GHASH_W-1:0] rx_ghash,
  input  logic [FLAGS_W-1:0] rx_flags,

  // TX update port
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [CONN_W-1:0] tx_conn,
  input  logic [RSEQ_W-1:0] tx_rec_seq,
  input  logic [SEQ_W-1:0] tx_next_hdr,
  input  logic [OFFSET_W-1:0] tx_offset,
  input  logic [GHASH_W-1:0] tx_ghash,
  input  logic [FLAGS_W-1:0] tx_flags,

  // scanner confirmations and idle-time restarts
  input  logic confirm_valid,
  output logic confirm_ready,
  input  logic [CONN_W-1:0] confirm_conn,
  input  logic [SEQ_W-1:0] confirm_seq,
  input  logic confirm_timeout,

  // record-number commits from the register block
  input  logic commit_valid,
  output logic commit_ready,
  input  logic [CONN_W-1:0] commit_conn,
  input  logic [RSEQ_W-1:0] commit_record,
  input  logic [SEQ_W-1:0] commit_position,

  // confirmation queue
  input  logic queue_pop,
  output logic queue_valid,
  output logic [CONN_W-1:0] queue_conn,
  output logic [SEQ_W-1:0] queue_position,
  output logic retried,

  // bank update ports
  output logic [BANKS-1:0] upd_valid,
  input  logic [BANKS-1:0] upd_ready,
  output logic [BANKS-1:0] upd_dir,
  output logic [BANKS-1:0] upd_confirm,
  output logic [BANKS-1:0][CONN_W-1:0] upd_conn,
  output logic [BANKS-1:0][RSEQ_W-1:0] upd_rec_seq,
  output logic [BANKS-1:0][SEQ_W-1:0] upd_next_hdr,
  output logic [BANKS-1:0][OFFSET_W-1:0] upd_offset,
  output logic [BANKS-1:0][GHASH_W-1:0] upd_ghash,
  output logic [BANKS-1:0][FLAGS_W-1:0] upd_flags
);

  localparam int RX = 0;
  localparam int TX = 1;
  localparam int CONFIRM = 2;
  localparam int COMMIT = 3;
  localparam int SOURCES = 4;
  localparam int RECORD_W = CONN_W + RSEQ_W + SEQ_W + OFFSET_W + GHASH_W + FLAGS_W;
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_W = CONN_W + SEQ_W;

  // kinds in flag bits 2:1 of a message with upd_confirm set
  localparam logic [FLAGS_W-1:0] FLAGS_CONFIRM = 4'b0000;
  localparam logic [FLAGS_W-1:0] FLAGS_RESTART = 4'b0010;
  localparam logic [FLAGS_W-1:0] FLAGS_COMMIT = 4'b0100;

  logic rx_accept;
  logic tx_accept;
  logic confirm_accept;
  logic commit_accept;
  logic rx_full;
  logic tx_full;
  logic confirm_full;
  logic commit_full;
  logic rx_clock;
  logic tx_clock;
  logic confirm_clock;
  logic commit_clock;
  logic [RECORD_W-1:0] rx_record;
  logic [RECORD_W-1:0] tx_record;
  logic [CONN_W-1:0] confirm_held_conn;
  logic [SEQ_W-1:0] confirm_held_seq;
  logic confirm_held_timeout;
  logic confirm_held_restart;
  logic [RECORD_W-1:0] confirm_record;
  logic [CONN_W-1:0] commit_held_conn;
  logic [RSEQ_W-1:0] commit_held_record;
  logic [SEQ_W-1:0] commit_held_position;
  logic [RECORD_W-1:0] commit_update;
  logic queue_full;
  logic queue_push;
  logic queue_take;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_write;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_read;
  logic [QUEUE_DEPTH-1:0][QUEUE_W-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0] queue_clock;
  logic [SOURCES-1:0] drained;
  logic [BANKS-1:0][SOURCES-1:0] choice;

  // port registers
  assign rx_accept = rx_valid && rx_ready;
  assign tx_accept = tx_valid && tx_ready;
  assign confirm_accept = confirm_valid && confirm_ready;
  assign commit_accept = commit_valid && commit_ready;

  tcc_clock_gate u_rx_gate (
    .clk(clk),
    .enable(rx_accept),
    .test_enable(scan_en),
    .gclk(rx_clock)
  );

  tcc_clock_gate u_tx_gate (
    .clk(clk),
    .enable(tx_accept),
    .test_enable(scan_en),
    .gclk(tx_clock)
  );

  tcc_clock_gate u_confirm_gate (
    .clk(clk),
    .enable(confirm_accept),
    .test_enable(scan_en),
    .gclk(confirm_clock)
  );

  always_ff @(posedge rx_clock) begin
    rx_record <= {rx_conn, rx_rec_seq, rx_next_hdr, rx_offset, rx_ghash, rx_flags};
  end

  always_ff @(posedge tx_clock) begin
    tx_record <= {tx_conn, tx_rec_seq, tx_next_hdr, tx_offset, tx_ghash, tx_flags};
  end

  tcc_clock_gate u_commit_gate (
    .clk(clk),
    .enable(commit_accept),
    .test_enable(scan_en),
    .gclk(commit_clock)
  );

  // Decide a confirmation's kind as it is taken. Only this register fills
  // the queue, so a queue with room now still has room when the bank takes
  // the confirmation.
  always_ff @(posedge confirm_clock) begin
    confirm_held_conn <= confirm_conn;
    confirm_held_seq <= confirm_seq;
    confirm_held_timeout <= confirm_timeout;
    confirm_held_restart <= confirm_timeout || queue_full;
  end

  always_ff @(posedge commit_clock) begin
    commit_held_conn <= commit_conn;
    commit_held_record <= commit_record;
    commit_held_position <= commit_position;
  end

  // format confirmations, restarts and commits as updates
  assign confirm_record = {confirm_held_conn, {RSEQ_W{1'b0}}, confirm_held_seq, {(OFFSET_W+GHASH_W){1'b0}}, confirm_held_restart ? FLAGS_RESTART : FLAGS_CONFIRM};
  assign commit_update = {commit_held_conn, commit_held_record, commit_held_position, {(OFFSET_W+GHASH_W){1'b0}}, FLAGS_COMMIT};

  // track the port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_full <= 1'b0;
      tx_full <= 1'b0;
      confirm_full <= 1'b0;
      commit_full <= 1'b0;
      rx_ready <= 1'b0;
      tx_ready <= 1'b0;
      confirm_ready <= 1'b0;
      commit_ready <= 1'b0;
    end else begin
      rx_full <= (rx_full && !drained[RX]) || rx_accept;
      tx_full <= (tx_full && !drained[TX]) || tx_accept;
      confirm_full <= (confirm_full && !drained[CONFIRM]) || confirm_accept;
      commit_full <= (commit_full && !drained[COMMIT]) || commit_accept;
      rx_ready <= accept_enable && !((rx_full && !drained[RX]) || rx_accept);
      tx_ready <= accept_enable && !((tx_full && !drained[TX]) || tx_accept);
      confirm_ready <= accept_enable && !((confirm_full && !drained[CONFIRM]) || confirm_accept);
      commit_ready <= accept_enable && !((commit_full && !drained[COMMIT]) || commit_accept);
    end
  end

  // arbitrate each bank's update port
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SOURCES-1:0] request;
    logic [SOURCES-1:0] pick;
    logic [SOURCES-1:0] last;
    logic [SOURCES-1:0] held;
    logic held_valid;
    logic transfer;
    logic [RECORD_W-1:0] record;

    assign request[RX] = rx_full && (rx_record[RECORD_W-CONN_W +: 2] == 2'(b));
    assign request[TX] = tx_full && (tx_record[RECORD_W-CONN_W +: 2] == 2'(b));
    assign request[CONFIRM] = confirm_full && (confirm_held_conn[1:0] == 2'(b));
    assign request[COMMIT] = commit_full && (commit_held_conn[1:0] == 2'(b));

    tcc_top_round_robin #(
      .WIDTH(SOURCES)
    ) u_pick (
      .request(request),
      .last(last),
      .grant(pick)
    );

    // keep showing the same source until the bank takes it
    assign choice[b] = held_valid ? held : pick;
    assign upd_valid[b] = request != '0;
    assign transfer = upd_valid[b] && upd_ready[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        last <= {1'b1, {(SOURCES-1){1'b0}}};
      end else begin
        held_valid <= upd_valid[b] && !upd_ready[b];
        if (transfer) begin
          last <= choice[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      held <= choice[b];
    end

    // select the chosen record with an AND-OR
    assign record = (rx_record & {RECORD_W{choice[b][RX]}}) | (tx_record & {RECORD_W{choice[b][TX]}}) | (confirm_record & {RECORD_W{choice[b][CONFIRM]}}) | (commit_update & {RECORD_W{choice[b][COMMIT]}});
    assign {upd_conn[b], upd_rec_seq[b], upd_next_hdr[b], upd_offset[b], upd_ghash[b], upd_flags[b]} = record;
    assign upd_dir[b] = choice[b][TX];
    assign upd_confirm[b] = choice[b][CONFIRM] || choice[b][COMMIT];
  end

  // free a port register once its bank has taken it
  always_comb begin
    drained = '0;
    for (int b = 0; b < BANKS; b++) begin
      drained |= choice[b] & {SOURCES{upd_valid[b] && upd_ready[b]}};
    end
  end

  // Enter a confirmation into the queue as its bank takes it. A confirmation
  // that found the queue full went to the bank as a restart, and is counted.
  assign queue_push = drained[CONFIRM] && !confirm_held_restart;
  assign queue_take = queue_pop && queue_valid;
  assign queue_valid = queue_count != '0;
  assign queue_full = queue_count == ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH);
  assign retried = drained[CONFIRM] && confirm_held_restart && !confirm_held_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(queue_push) - ($clog2(QUEUE_DEPTH)+1)'(queue_take);
      queue_write <= queue_write + ($clog2(QUEUE_DEPTH))'(queue_push);
      queue_read <= queue_read + ($clog2(QUEUE_DEPTH))'(queue_take);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && queue_write == ($clog2(QUEUE_DEPTH))'(e)),
      .test_enable(scan_en),
      .gclk(queue_clock[e])
    );

    logic [QUEUE_W-1:0] entry;

    always_ff @(posedge queue_clock[e]) begin
      entry <= {confirm_held_conn, confirm_held_seq};
    end

    assign queue_entry[e] = entry;
  end

  assign {queue_conn, queue_position} = queue_entry[queue_read];

endmodule
