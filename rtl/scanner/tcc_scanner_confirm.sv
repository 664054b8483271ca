// Confirmation output

module tcc_scanner_confirm
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // confirmation straight from stage 4
  input  logic state_release,
  input  logic [CONN_W-1:0] release_conn,
  input  logic [SEQ_W-1:0] release_seq,

  // confirmations held in their slots
  input  logic held_any,
  input  logic look_hit,
  input  logic [55:0] file_read_data,
  output logic output_free,
  output logic drain,

  // slot freed by the idle time
  input  logic timeout,
  input  logic [CONN_W-1:0] timeout_conn,
  output logic timeout_pending,

  // confirmed record boundary
  output logic cfm_valid,
  input  logic cfm_ready,
  output logic [CONN_W-1:0] cfm_conn,
  output logic [SEQ_W-1:0] cfm_seq,
  output logic cfm_timeout,
  output logic ev_confirm
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = 1 + CONN_W + SEQ_W;

  logic drain_wait;
  logic timeout_load;
  logic push;
  logic pop;
  logic pending_clock;
  logic [CONN_W-1:0] pending_conn;
  logic [ENTRY_W-1:0] push_entry;
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;
  logic [DEPTH-1:0] entry_clock;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  // Confirmations wait in a short queue ahead of the port, so that one that
  // finds the port busy does not wait for a cycle without payload to leave the
  // register file. Only a confirmation that finds the queue nearly full is
  // held in its slot, and is read from the register file in a cycle without
  // a payload lookup, then queued when its row arrives a cycle later.
  assign output_free = count <= 3'd2 && !drain_wait;
  assign drain = held_any && output_free && !state_release && !look_hit && !timeout_pending;
  assign timeout_load = timeout_pending && output_free && !state_release;
  assign push = drain_wait || state_release || timeout_load;
  assign pop = cfm_valid && cfm_ready;

  // hold a freed slot's connection until the queue takes it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timeout_pending <= 1'b0;
    end else begin
      timeout_pending <= timeout || (timeout_pending && !timeout_load);
    end
  end

  tcc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(timeout),
    .test_enable(scan_en),
    .gclk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_conn <= timeout_conn;
  end

  // queue the held row, the pipeline's confirmation or the freed slot
  always_comb begin
    if (drain_wait) begin
      push_entry = {1'b0, file_read_data[55:32], file_read_data[31:0]};
    end else if (state_release) begin
      push_entry = {1'b0, release_conn, release_seq};
    end else begin
      push_entry = {1'b1, pending_conn, {SEQ_W{1'b0}}};
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(push && tail == 2'(e)),
      .test_enable(scan_en),
      .gclk(entry_clock[e])
    );

    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge entry_clock[e]) begin
      entry <= push_entry;
    end

    assign entries[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      drain_wait <= 1'b0;
      ev_confirm <= 1'b0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      count <= count + 3'(push) - 3'(pop);
      drain_wait <= drain;
      ev_confirm <= pop && !cfm_timeout;
    end
  end

  // the port shows the oldest entry
  assign cfm_valid = count != 3'd0;
  assign {cfm_timeout, cfm_conn, cfm_seq} = entries[head];

endmodule
