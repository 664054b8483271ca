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

  // confirmed record boundary
  output logic cfm_valid,
  input  logic cfm_ready,
  output logic [CONN_W-1:0] cfm_conn,
  output logic [SEQ_W-1:0] cfm_seq,
  output logic ev_confirm
);

  logic drain_wait;
  logic load;
  logic output_clock;

  // A held confirmation is read from the register file in a cycle without a
  // payload lookup, and is loaded when its row arrives a cycle later.
  assign output_free = !cfm_valid && !drain_wait;
  assign drain = held_any && output_free && !state_release && !look_hit;
  assign load = drain_wait || state_release;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfm_valid <= 1'b0;
      drain_wait <= 1'b0;
      ev_confirm <= 1'b0;
    end else begin
      cfm_valid <= load || (cfm_valid && !cfm_ready);
      drain_wait <= drain;
      ev_confirm <= cfm_valid && cfm_ready;
    end
  end

  // load the output from the pipeline or the held row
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
    end else begin
      cfm_conn <= release_conn;
      cfm_seq <= release_seq;
    end
  end

endmodule
