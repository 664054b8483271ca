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
  output logic done,
  output logic done_resync
);

  logic data_clk;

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

  // take the resync flag, state bit 480, from word 19
  assign done_resync = write_data[96];

endmodule
