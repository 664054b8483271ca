// Issue slots and bank issue pins

module tcc_top_issue
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // bank requests
  input  logic [BANKS-1:0] bank_stop,
  input  logic [BANKS-1:0] bank_replay,
  input  logic [BANKS-1:0] bank_replay_engine,

  // RX dispatcher
  output logic rx_decide,
  output logic [BANKS-1:0] rx_replay_request,
  output logic [BANKS-1:0] rx_other_work,
  output logic [BANKS-1:0] rx_issued_last,
  input  logic [BANKS-1:0] rx_issue,
  input  logic [BANKS-1:0] rx_issue_replay,
  input  logic [BANKS-1:0] rx_work,
  input  logic [BANKS-1:0][CONN_W-1:0] rx_conn,
  input  logic [BANKS-1:0][SEQ_W-1:0] rx_seq,
  input  logic [BANKS-1:0][LEN_W-1:0] rx_len,
  input  logic [BANKS-1:0][TAG_W-1:0] rx_tag,

  // TX dispatcher
  output logic tx_decide,
  output logic [BANKS-1:0] tx_replay_request,
  output logic [BANKS-1:0] tx_other_work,
  output logic [BANKS-1:0] tx_issued_last,
  input  logic [BANKS-1:0] tx_chosen,
  input  logic [BANKS-1:0] tx_issue,
  input  logic [BANKS-1:0] tx_issue_replay,
  input  logic [BANKS-1:0] tx_work,
  input  logic [BANKS-1:0][CONN_W-1:0] tx_conn,
  input  logic [BANKS-1:0][SEQ_W-1:0] tx_seq,
  input  logic [BANKS-1:0][LEN_W-1:0] tx_len,
  input  logic [BANKS-1:0][TAG_W-1:0] tx_tag,

  // both dispatchers
  output logic [BANKS-1:0] available_next,
  output logic [BANKS-1:0] stop,
  output logic [BANKS-1:0] fill_pair,

  // fill pairs
  input  logic pair_request,
  input  logic [1:0] pair_bank_next,
  output logic pair_grant,

  // bank issue pins
  output logic [BANKS-1:0] iss_valid,
  output logic [BANKS-1:0] iss_replay,
  output logic [BANKS-1:0] iss_eng,
  output logic [BANKS-1:0][CONN_W-1:0] iss_conn,
  output logic [BANKS-1:0][SEQ_W-1:0] iss_seq,
  output logic [BANKS-1:0][LEN_W-1:0] iss_len,
  output logic [BANKS-1:0][TAG_W-1:0] iss_tag
);

  logic parity;
  logic [BANKS-1:0] replay_pending;
  logic [BANKS-1:0] replay_engine;
  logic [BANKS-1:0] replay_recent;
  logic [BANKS-1:0] replay_open;
  logic [BANKS-1:0] turn;
  logic [BANKS-1:0] rx_work_seen;
  logic [BANKS-1:0] tx_work_seen;

  // alternate the slots, RX first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  assign rx_decide = parity;
  assign tx_decide = !parity;

  // register the banks' requests at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= '0;
      replay_pending <= '0;
      replay_engine <= '0;
    end else begin
      stop <= bank_stop;
      replay_pending <= bank_replay;
      replay_engine <= bank_replay_engine;
    end
  end

  // Ignore a bank's replay request in the cycle after a replay issue: the
  // request registered then was sampled before the bank saw the issue. The
  // engine's next choice after that is made on a request sampled after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_recent <= '0;
    end else begin
      replay_recent <= iss_replay;
    end
  end

  assign replay_open = replay_pending & ~replay_recent;
  assign rx_replay_request = replay_open & ~replay_engine;
  assign tx_replay_request = replay_open & replay_engine;

  // exchange the work flags through a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_work_seen <= '0;
      tx_work_seen <= '0;
    end else begin
      rx_work_seen <= rx_work;
      tx_work_seen <= tx_work;
    end
  end

  assign rx_other_work = tx_work_seen;
  assign tx_other_work = rx_work_seen;

  // note which engine issued to each bank last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= (turn | tx_issue) & ~rx_issue;
    end
  end

  assign rx_issued_last = ~turn;
  assign tx_issued_last = turn;

  // keep every bank issued this cycle out of the next
  assign available_next = ~(iss_valid | fill_pair);

  // grant fill pairs first
  for (genvar b = 0; b < BANKS; b++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_pair[b] <= 1'b0;
      end else begin
        fill_pair[b] <= pair_request && pair_bank_next == 2'(b) && available_next[b];
      end
    end
  end

  assign pair_grant = fill_pair != '0;

  // Drive the bank pins from the engine that owns the slot. Select the
  // fields with each bank's own choice register, not the slot parity, to
  // keep the select's fan-out local to the bank.
  assign iss_valid = rx_issue | tx_issue;
  assign iss_replay = rx_issue_replay | tx_issue_replay;
  assign iss_eng = tx_chosen;

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign iss_conn[b] = tx_chosen[b] ? tx_conn[b] : rx_conn[b];
    assign iss_seq[b] = tx_chosen[b] ? tx_seq[b] : rx_seq[b];
    assign iss_len[b] = tx_chosen[b] ? tx_len[b] : rx_len[b];
    assign iss_tag[b] = tx_chosen[b] ? tx_tag[b] : rx_tag[b];
  end

endmodule
