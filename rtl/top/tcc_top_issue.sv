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
  output logic [BANKS-1:0] rx_replay_request,
  output logic [BANKS-1:0] rx_priority,
  input  logic [BANKS-1:0] rx_offer,
  input  logic [BANKS-1:0] rx_issue,
  input  logic [BANKS-1:0] rx_issue_replay,
  input  logic [BANKS-1:0][CONN_W-1:0] rx_conn,
  input  logic [BANKS-1:0][SEQ_W-1:0] rx_seq,
  input  logic [BANKS-1:0][LEN_W-1:0] rx_len,
  input  logic [BANKS-1:0][TAG_W-1:0] rx_tag,

  // TX dispatcher
  output logic [BANKS-1:0] tx_replay_request,
  output logic [BANKS-1:0] tx_priority,
  input  logic [BANKS-1:0] tx_chosen,
  input  logic [BANKS-1:0] tx_offer,
  input  logic [BANKS-1:0] tx_issue,
  input  logic [BANKS-1:0] tx_issue_replay,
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

  logic [BANKS-1:0] replay_pending;
  logic [BANKS-1:0] replay_engine;
  logic [BANKS-1:0] replay_recent;
  logic [BANKS-1:0] replay_open;
  logic [BANKS-1:0] turn;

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
  // bank clears its request at the issue edge, so the register is current
  // again one cycle later.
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

  // give each bank's turn to the engine that did not issue to it last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= (turn | tx_issue) & ~rx_issue;
    end
  end

  assign rx_priority = turn;
  assign tx_priority = ~turn;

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

  // Drive the bank pins from TX's choice register, which keeps the field
  // select one register deep. TX also wins the rare bank that two arriving
  // lookups choose together, so its choice always names the issue.
  assign iss_valid = rx_offer | tx_offer;
  assign iss_replay = rx_issue_replay | tx_issue_replay;
  assign iss_eng = tx_chosen;

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign iss_conn[b] = tx_chosen[b] ? tx_conn[b] : rx_conn[b];
    assign iss_seq[b] = tx_chosen[b] ? tx_seq[b] : rx_seq[b];
    assign iss_len[b] = tx_chosen[b] ? tx_len[b] : rx_len[b];
    assign iss_tag[b] = tx_chosen[b] ? tx_tag[b] : rx_tag[b];
  end

endmodule
