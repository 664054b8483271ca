// Response bus and register

module tcc_top_response
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic issued,

  // bank output registers
  input  logic [BANKS-1:0] select,
  input  logic [BANKS-1:0] bank_beat,
  input  logic [BANKS-1:0][TAG_W-1:0] bank_tag,
  input  logic [BANKS-1:0][STATUS_W-1:0] bank_status,
  input  logic [BANKS-1:0][BEAT_W-1:0] bank_data,
  input  logic [BANKS-1:0][SIDE_W-1:0] bank_side,

  // response port
  output logic rsp_valid,
  output logic rsp_beat,
  output logic [TAG_W-1:0] rsp_tag,
  output logic [STATUS_W-1:0] rsp_status,
  output logic [BEAT_W-1:0] rsp_data,
  output logic [SIDE_W-1:0] rsp_side
);

  localparam int SLICES = (BEAT_W + SIDE_W) / 128;

  logic merged_valid;
  logic merged_beat;
  logic [TAG_W-1:0] merged_tag;
  logic [STATUS_W-1:0] merged_status;
  logic [BEAT_W+SIDE_W-1:0] merged_payload;
  logic [BEAT_W+SIDE_W-1:0] payload;
  logic [3:0] issue_history;
  logic payload_enable;
  logic [SLICES-1:0] payload_clock;

  // merge the four banks with an AND-OR
  always_comb begin
    merged_valid = 1'b0;
    merged_beat = 1'b0;
    merged_tag = '0;
    merged_status = '0;
    merged_payload = '0;
    for (int b = 0; b < BANKS; b++) begin
      merged_valid |= select[b];
      merged_beat |= bank_beat[b] & select[b];
      merged_tag |= bank_tag[b] & {TAG_W{select[b]}};
      merged_status |= bank_status[b] & {STATUS_W{select[b]}};
      merged_payload |= {bank_side[b], bank_data[b]} & {(BEAT_W+SIDE_W){select[b]}};
    end
  end

  // load the control fields every cycle
  always_ff @(posedge clk) begin
    rsp_valid <= merged_valid;
    rsp_beat <= merged_beat;
    rsp_tag <= merged_tag;
    rsp_status <= merged_status;
  end

  // track this engine's issues to find the cycles its beats arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[2:0], issued};
    end
  end

  // Open the payload gates three and four cycles after an issue, while a
  // beat is shown and throughout reset, so the bank-to-register path
  // carries the AND-OR alone and the payload clears to zero.
  assign payload_enable = !rst_n || issue_history[2] || issue_history[3] || rsp_valid;

  for (genvar s = 0; s < SLICES; s++) begin : g_payload
    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(payload_enable),
      .test_enable(scan_en),
      .gclk(payload_clock[s])
    );

    logic [127:0] slice;

    always_ff @(posedge payload_clock[s]) begin
      slice <= merged_payload[128*s +: 128];
    end

    assign payload[128*s +: 128] = slice;
  end

  assign rsp_data = payload[BEAT_W-1:0];
  assign rsp_side = payload[BEAT_W +: SIDE_W];

endmodule
