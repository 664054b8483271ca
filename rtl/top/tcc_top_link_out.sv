// Outbound context link

module tcc_top_link_out
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic link_up,

  // bank queues
  input  logic [BANKS-1:0] wbq_valid,
  output logic [BANKS-1:0] wbq_ready,
  input  logic [BANKS-1:0][WBQ_W-1:0] wbq_data,
  input  logic [BANKS-1:0] wbq_last,

  // link port
  output logic out_valid,
  output logic [1:0] out_type,
  output logic [CONN_W-1:0] out_conn,
  output logic out_dir,
  output logic [LINE_W-1:0] out_line,
  output logic [LINK_W-1:0] out_data,
  input  logic out_credit
);

  localparam int SLOTS = LINK_W / WBQ_W;

  logic [BANKS-1:0] intake;
  logic [BANKS-1:0] last_intake;
  logic [BANKS-1:0] pick;
  logic take;
  logic [WBQ_W-1:0] beat_data;
  logic beat_last;
  logic [2:0] beat;
  logic message_ready;
  logic send;
  logic credit_seen;
  logic [3:0] credits;
  logic header_clock;
  logic [SLOTS-1:0] slot_clock;

  // take one bank's message at a time
  assign wbq_ready = intake;
  assign take = (intake & wbq_valid) != '0;

  always_comb begin
    beat_data = '0;
    beat_last = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      beat_data |= wbq_data[b] & {WBQ_W{intake[b]}};
      beat_last |= wbq_last[b] & intake[b];
    end
  end

  tcc_top_round_robin #(
    .WIDTH(BANKS)
  ) u_pick (
    .request(wbq_valid),
    .last(last_intake),
    .grant(pick)
  );

  // choose the next bank once the message register is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake <= '0;
      last_intake <= {1'b1, {(BANKS-1){1'b0}}};
      beat <= '0;
      message_ready <= 1'b0;
    end else begin
      if (intake == '0 && !message_ready && wbq_valid != '0) begin
        intake <= pick;
        last_intake <= pick;
      end else if (take && beat_last) begin
        intake <= '0;
      end
      if (take) begin
        beat <= beat_last ? 3'd0 : beat + 3'd1;
      end
      message_ready <= (message_ready && !send) || (take && beat_last);
    end
  end

  // collect the header beat and the four state beats
  tcc_clock_gate u_header_gate (
    .clk(clk),
    .enable(take && beat == 3'd0),
    .test_enable(scan_en),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock) begin
    out_type <= beat_data[1:0];
    out_conn <= beat_data[25:2];
    out_dir <= beat_data[26];
    out_line <= beat_data[33:27];
  end

  // zero the data on a header, for fill requests
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(take && (beat == 3'd0 || beat == 3'(s + 1))),
      .test_enable(scan_en),
      .gclk(slot_clock[s])
    );

    logic [WBQ_W-1:0] slot;

    always_ff @(posedge slot_clock[s]) begin
      slot <= (beat == 3'd0) ? '0 : beat_data;
    end

    assign out_data[WBQ_W*s +: WBQ_W] = slot;
  end

  // send a whole message when a credit is held
  assign send = message_ready && credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit_seen <= 1'b0;
      credits <= '0;
    end else begin
      out_valid <= send;
      credit_seen <= out_credit && link_up;
      credits <= credits + {3'd0, credit_seen} - {3'd0, send};
    end
  end

endmodule
