// Inbound context link and fill sequencer

module tcc_top_fill
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic link_up,

  // link port
  input  logic in_valid,
  input  logic in_beat,
  input  logic [1:0] in_bank,
  input  logic [LINE_W-1:0] in_line,
  input  logic [LINK_W-1:0] in_data,
  output logic in_credit,

  // fill pairs; the request and its bank are for the next cycle
  output logic pair_request,
  output logic [1:0] pair_bank_next,
  input  logic pair_grant,

  // shared fill bus
  output logic [BANKS-1:0] fill_we,
  output logic [LINE_W-1:0] fill_line,
  output logic [FILL_WORD_W-1:0] fill_word,
  output logic [FILL_W-1:0] fill_data,
  output logic fill_last
);

  localparam int SLICES = LINK_W / FILL_W;

  logic take;
  logic [SLICES-1:0] port_clock;
  logic arrived;
  logic port_beat;
  logic [1:0] port_bank;
  logic [LINE_W-1:0] port_line;
  logic [LINK_W-1:0] port_data;
  logic key_arrived;
  logic key_clock;
  logic [1:0] pair_bank;
  logic active;
  logic active_next;
  logic state_ready;
  logic state_ready_next;
  logic [FILL_WORD_W-1:0] word_next;
  logic second;
  logic bus_active;
  logic aes256;
  logic [FILL_W-1:0] ghash_key;
  logic [FILL_W-1:0] round_key;
  logic [LINK_W-1:0] state_words;
  logic [1:0] owed;
  logic give_credit;

  // Keep the state beat in the port register until the fill is done. With
  // two credits it is the last beat to arrive, so nothing overwrites it.
  assign take = in_valid && link_up;

  for (genvar s = 0; s < SLICES; s++) begin : g_port
    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gclk(port_clock[s])
    );

    logic [FILL_W-1:0] slice;

    always_ff @(posedge port_clock[s]) begin
      slice <= in_data[FILL_W*s +: FILL_W];
    end

    assign port_data[FILL_W*s +: FILL_W] = slice;
  end

  always_ff @(posedge port_clock[0]) begin
    port_beat <= in_beat;
    port_bank <= in_bank;
    port_line <= in_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= take;
    end
  end

  // move the key beat into the expander and the fill's own registers
  assign key_arrived = arrived && !port_beat;

  tcc_clock_gate u_key_gate (
    .clk(clk),
    .enable(key_arrived),
    .test_enable(scan_en),
    .gclk(key_clock)
  );

  assign pair_bank_next = key_arrived ? port_bank : pair_bank;

  always_ff @(posedge key_clock) begin
    pair_bank <= port_bank;
    fill_line <= port_line;
    ghash_key <= port_data[383:256];
  end

  tcc_top_expander u_expander (
    .clk(clk),
    .scan_en(scan_en),
    .load(key_arrived),
    .step(bus_active),
    .key(port_data[255:0]),
    .key_aes256(port_data[384]),
    .aes256(aes256),
    .round_key(round_key)
  );

  // step through the 20 words, one for each bus cycle
  assign bus_active = pair_grant || second;
  assign fill_last = second && fill_word == 5'd19;
  assign active_next = key_arrived || (active && !fill_last);
  assign word_next = key_arrived ? 5'd0 : fill_word + {4'd0, bus_active};
  assign state_ready_next = (state_ready && !fill_last) || (arrived && port_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      state_ready <= 1'b0;
      second <= 1'b0;
      fill_word <= '0;
    end else begin
      active <= active_next;
      state_ready <= state_ready_next;
      second <= pair_grant;
      fill_word <= word_next;
    end
  end

  // request the next cycle's pair
  assign pair_request = active_next && (!word_next[4] || state_ready_next);

  // drive the fill bus
  assign state_words = {port_data[511:385], aes256, port_data[383:0]};

  always_comb begin
    if (fill_word[4]) begin
      fill_data = state_words[FILL_W*fill_word[1:0] +: FILL_W];
    end else if (fill_word == 5'd15) begin
      fill_data = ghash_key;
    end else if (aes256 || fill_word < 5'd11) begin
      fill_data = round_key;
    end else begin
      fill_data = '0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign fill_we[b] = bus_active && (pair_bank == 2'(b));
  end

  // Owe two credits from reset, sent once the link is up, and owe both
  // again after each fill.
  assign give_credit = link_up && owed != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 2'd2;
      in_credit <= 1'b0;
    end else begin
      owed <= owed - {1'b0, give_credit} + (fill_last ? 2'd2 : 2'd0);
      in_credit <= give_credit;
    end
  end

endmodule
