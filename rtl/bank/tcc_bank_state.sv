// Record state memories

module tcc_bank_state
  import tcc_pkg::*;
(
  input  logic clk,

  // lookup read at the end of its compare cycle
  input  logic compare_read,
  input  logic [LINE_W-1:0] compare_line,

  // expected-sequence write in the result cycle
  input  logic [LINE_W-1:0] result_line,
  input  logic sequence_write,
  input  logic [63:0] sequence_data,

  // fill words 16 to 19
  input  logic fill_valid,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [FILL_WORD_W-1:0] fill_word,
  input  logic [FILL_W-1:0] fill_data,
  output logic fill_busy,

  // update read and write
  output logic port_free,
  output logic expected_free,
  input  logic update_read,
  input  logic update_read_expected,
  input  logic update_write,
  input  logic update_record,
  input  logic update_ghash,
  input  logic [LINE_W-1:0] update_line,
  input  logic [3:0][63:0] update_data,

  output logic [7:0][63:0] read_data
);

  localparam int MACROS = 8;

  logic [3:0] fill_words;
  logic [MACROS-1:0] fill_write;
  logic [MACROS-1:0][63:0] fill_value;
  logic [MACROS-1:0] update_writes;
  logic [MACROS-1:0] update_reads;
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write;
  logic [MACROS-1:0][LINE_W-1:0] address;
  logic [MACROS-1:0][63:0] write_data;

  // decode the fill word
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      fill_words[m] = fill_valid && fill_word == FILL_WORD_W'(16 + m);
    end
  end

  assign fill_write = {{2{fill_words[3]}}, {2{fill_words[2]}}, {2{fill_words[1]}}, {2{fill_words[0]}}};

  // SRAM j holds state bits 64j+63:64j; the fill writes bits 223:208 as zero
  assign fill_value[0] = fill_data[63:0];
  assign fill_value[1] = fill_data[127:64];
  assign fill_value[2] = fill_data[63:0];
  assign fill_value[3] = {fill_data[127:96], 16'd0, fill_data[79:64]};
  assign fill_value[4] = fill_data[63:0];
  assign fill_value[5] = fill_data[127:64];
  assign fill_value[6] = fill_data[63:0];
  assign fill_value[7] = fill_data[127:64];

  // tell the update stage when a fill or a lookup takes the SRAMs it writes
  assign fill_busy = fill_words[1] || fill_words[2];
  assign port_free = !compare_read && !fill_words[1];
  assign expected_free = !compare_read && !fill_words[3] && !sequence_write;

  // read SRAM 3 for a commit and SRAM 7 for a confirmation
  assign update_reads = {update_read_expected, 3'b000, update_read, 3'b000};

  // write SRAM 3 always, SRAM 2 with a record number and SRAMs 4 and 5 with a GHASH
  assign update_writes = {2'b00, {2{update_write && update_ghash}}, update_write, update_write && update_record, 2'b00};

  // drive the SRAM ports
  for (genvar j = 0; j < MACROS; j++) begin : g_port
    if (j == 7) begin : g_sequence
      assign enable[j] = compare_read || fill_write[j] || sequence_write || update_reads[j];
      assign address[j] = compare_read ? compare_line : (fill_write[j] ? fill_line : (sequence_write ? result_line : update_line));
    end else begin : g_lookup
      assign enable[j] = compare_read || fill_write[j] || update_reads[j] || update_writes[j];
      assign address[j] = compare_read ? compare_line : (fill_write[j] ? fill_line : update_line);
    end

    if (j >= 2 && j <= 5) begin : g_update_data
      assign write_data[j] = fill_write[j] ? fill_value[j] : update_data[j-2];
    end else if (j == 7) begin : g_sequence_data
      assign write_data[j] = fill_write[j] ? fill_value[j] : sequence_data;
    end else begin : g_fill_data
      assign write_data[j] = fill_value[j];
    end

    assign write[j] = fill_write[j] || update_writes[j] || (j == 7 && sequence_write);

    tcc_sram_128x64 u_state (
      .clk(clk),
      .ce(enable[j]),
      .we(write[j]),
      .addr(address[j]),
      .wdata(write_data[j]),
      .rdata(read_data[j])
    );
  end

endmodule
