// Fill write register

module tcc_bank_fill
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,

  // fill pins
  input  logic fill_we,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [FILL_WORD_W-1:0] fill_word,
  input  logic [FILL_W-1:0] fill_data,
  input  logic fill_last,

  // registered word, written at the end of the next cycle
  output logic write_valid,
  output logic [LINE_W-1:0] write_line,
  output logic [FILL_WORD_W-1:0] write_word,
  output logic [FILL_W-1:0] write_data,
  output logic [63:0] carry_data,
  output logic done,
  output logic done_resync
);

  logic data_clk;
  logic carry_clk;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      write_valid <= fill_we;
      done <= fill_we && fill_last;
    end
  end

  tcc_clock_gate u_data_gate (
    .clk(clk),
    .enable(fill_we),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_line <= fill_line;
    write_word <= fill_word;
    write_data <= fill_data;
  end

  // Keep the upper half of word 17 (state bits 255:192) until word 18 of the same line is
  // written, because state macro 3 takes bits from both words.
  tcc_clock_gate u_carry_gate (
    .clk(clk),
    .enable(write_valid && write_word == 5'd17),
    .test_enable(scan_en),
    .gclk(carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_data <= write_data[FILL_W-1:64];
  end

  // take the resync flag, state bit 480, from word 19
  assign done_resync = write_data[96];

endmodule
