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

  // scanner confirmations
  input  logic confirm_valid,
  output logic confirm_ready,
  input  logic [CONN_W-1:0] confirm_conn,
  input  logic [SEQ_W-1:0] confirm_seq,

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
  localparam int SOURCES = 3;
  localparam int RECORD_W = CONN_W + RSEQ_W + SEQ_W + OFFSET_W + GHASH_W + FLAGS_W;

  logic rx_accept;
  logic tx_accept;
  logic confirm_accept;
  logic rx_full;
  logic tx_full;
  logic confirm_full;
  logic rx_clock;
  logic tx_clock;
  logic confirm_clock;
  logic [RECORD_W-1:0] rx_record;
  logic [RECORD_W-1:0] tx_record;
  logic [CONN_W-1:0] confirm_held_conn;
  logic [SEQ_W-1:0] confirm_held_seq;
  logic [RECORD_W-1:0] confirm_record;
  logic [SOURCES-1:0] drained;
  logic [BANKS-1:0][SOURCES-1:0] choice;

  // port registers
  assign rx_accept = rx_valid && rx_ready;
  assign tx_accept = tx_valid && tx_ready;
  assign confirm_accept = confirm_valid && confirm_ready;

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

  always_ff @(posedge confirm_clock) begin
    confirm_held_conn <= confirm_conn;
    confirm_held_seq <= confirm_seq;
  end

  // format confirmations as updates
  assign confirm_record = {confirm_held_conn, {RSEQ_W{1'b0}}, confirm_held_seq, {(OFFSET_W+GHASH_W+FLAGS_W){1'b0}}};

  // track the port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_full <= 1'b0;
      tx_full <= 1'b0;
      confirm_full <= 1'b0;
      rx_ready <= 1'b0;
      tx_ready <= 1'b0;
      confirm_ready <= 1'b0;
    end else begin
      rx_full <= (rx_full && !drained[RX]) || rx_accept;
      tx_full <= (tx_full && !drained[TX]) || tx_accept;
      confirm_full <= (confirm_full && !drained[CONFIRM]) || confirm_accept;
      rx_ready <= accept_enable && !((rx_full && !drained[RX]) || rx_accept);
      tx_ready <= accept_enable && !((tx_full && !drained[TX]) || tx_accept);
      confirm_ready <= accept_enable && !((confirm_full && !drained[CONFIRM]) || confirm_accept);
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
    assign record = (rx_record & {RECORD_W{choice[b][RX]}}) | (tx_record & {RECORD_W{choice[b][TX]}}) | (confirm_record & {RECORD_W{choice[b][CONFIRM]}});
    assign {upd_conn[b], upd_rec_seq[b], upd_next_hdr[b], upd_offset[b], upd_ghash[b], upd_flags[b]} = record;
    assign upd_dir[b] = choice[b][TX];
    assign upd_confirm[b] = choice[b][CONFIRM];
  end

  // free a port register once its bank has taken it
  always_comb begin
    drained = '0;
    for (int b = 0; b < BANKS; b++) begin
      drained |= choice[b] & {SOURCES{upd_valid[b] && upd_ready[b]}};
    end
  end

endmodule
