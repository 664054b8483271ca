// Key schedule memories

module tcc_bank_keys
  import tcc_pkg::*;
(
  input  logic clk,

  // beat 0 row at the end of the compare cycle, beat 1 row a cycle later
  input  logic compare_read,
  input  logic [LINE_W-1:0] compare_line,
  input  logic result_read,
  input  logic [LINE_W-1:0] result_line,

  // fill words 0 to 15
  input  logic fill_valid,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [FILL_WORD_W-1:0] fill_word,
  input  logic [FILL_W-1:0] fill_data,

  output logic [BEAT_W-1:0] read_data
);

  localparam int MACROS = BEAT_W / FILL_W;

  logic [LINE_W:0] address;
  logic key_word;

  // share one address bus among the eight macros
  assign address = compare_read ? {compare_line, 1'b0} : (result_read ? {result_line, 1'b1} : {fill_line, fill_word[3]});
  assign key_word = fill_valid && !fill_word[4];

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    logic write;

    assign write = key_word && fill_word[2:0] == k;

    tcc_sram_256x128 u_key (
      .clk(clk),
      .ce(compare_read || result_read || write),
      .we(write),
      .addr(address),
      .wdata(fill_data),
      .rdata(read_data[FILL_W*k +: FILL_W])
    );
  end

endmodule
