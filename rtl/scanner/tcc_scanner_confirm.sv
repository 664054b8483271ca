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

  logic drain_wait;
  logic timeout_load;
  logic load;
  logic output_clock;
  logic pending_clock;
  logic [CONN_W-1:0] pending_conn;

  // A held confirmation is read from the register file in a cycle without a
  // payload lookup, and is loaded when its row arrives a cycle later.
  assign output_free = !cfm_valid && !drain_wait;
  assign drain = held_any && output_free && !state_release && !look_hit && !timeout_pending;
  assign timeout_load = timeout_pending && output_free && !state_release;
  assign load = drain_wait || state_release || timeout_load;

  // hold a freed slot's connection until the port takes it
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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfm_valid <= 1'b0;
      cfm_timeout <= 1'b0;
      drain_wait <= 1'b0;
      ev_confirm <= 1'b0;
    end else begin
      if (load) begin
        cfm_timeout <= timeout_load;
      end
      cfm_valid <= load || (cfm_valid && !cfm_ready);
      drain_wait <= drain;
      ev_confirm <= cfm_valid && cfm_ready && !cfm_timeout;
    end
  end

  // load the output from the pipeline, the held row or the freed slot
  tcc_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (drain_wait) begin
      cfm_conn <= file_read_data[55:32];
      cfm_seq <= file_read_data[31:0];
    end else if (state_release) begin
      cfm_conn <= release_conn;
      cfm_seq <= release_seq;
    end else begin
      cfm_conn <= pending_conn;
      cfm_seq <= '0;
    end
  end

endmodule
