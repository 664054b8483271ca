// Resync start arbitration and answer routing

module tcc_top_resync
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // bank requests
  input  logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_ready,
  input  logic [BANKS-1:0] bank_cancel,
  input  logic [BANKS-1:0][CONN_W-1:0] bank_conn,

  // scanner request port
  output logic scan_valid,
  input  logic scan_ready,
  output logic scan_cancel,
  output logic [CONN_W-1:0] scan_conn,

  // scanner answers
  input  logic answer_valid,
  input  logic answer_taken,
  input  logic [CONN_W-1:0] answer_conn,
  output logic [BANKS-1:0] bank_answer_valid,
  output logic bank_answer_taken,
  output logic [CONN_W-1:0] bank_answer_conn
);

  logic [BANKS-1:0] grant;
  logic [BANKS-1:0] pick;
  logic [BANKS-1:0] remaining;
  logic take;
  logic chosen_cancel;
  logic [CONN_W-1:0] chosen_conn;
  logic answer_held;

  // offer the register to one bank at a time
  assign bank_ready = grant & {BANKS{!scan_valid}};
  assign take = (bank_ready & bank_valid) != '0;

  always_comb begin
    chosen_cancel = 1'b0;
    chosen_conn = '0;
    for (int b = 0; b < BANKS; b++) begin
      chosen_cancel |= bank_cancel[b] & grant[b];
      chosen_conn |= bank_conn[b] & {CONN_W{grant[b]}};
    end
  end

  // move the grant on once its bank is served or has nothing to send
  assign remaining = bank_valid & ~(grant & {BANKS{take}});

  tcc_top_round_robin #(
    .WIDTH(BANKS)
  ) u_pick (
    .request(remaining),
    .last(grant),
    .grant(pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      scan_valid <= 1'b0;
    end else begin
      grant <= ((grant & remaining) != '0) ? grant : pick;
      scan_valid <= take || (scan_valid && !scan_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      scan_cancel <= chosen_cancel;
      scan_conn <= chosen_conn;
    end
  end

  // route the answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_held <= 1'b0;
    end else begin
      answer_held <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_answer_taken <= answer_taken;
    bank_answer_conn <= answer_conn;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_answer
    assign bank_answer_valid[b] = answer_held && (bank_answer_conn[1:0] == 2'(b));
  end

endmodule
