// Record state memories

module tcc_bank_state
  import tcc_pkg::*;
(
  input  logic clk,

  // lookup read at the end of its compare cycle
  input  logic compare_read,
  input  logic [LINE_W-1:0] compare_line,

  // expected-sequence write and victim tail read in the result cycle
  input  logic [LINE_W-1:0] result_line,
  input  logic sequence_write,
  input  logic [63:0] sequence_data,
  input  logic tail_read,

  // fill words 16 to 19
  input  logic fill_valid,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [FILL_WORD_W-1:0] fill_word,
  input  logic [FILL_W-1:0] fill_data,
  input  logic [63:0] carry_data,

  // update read and write
  input  logic update_read,
  input  logic update_write,
  input  logic update_confirm,
  input  logic [LINE_W-1:0] update_line,
  input  logic [3:0][63:0] update_data,
  output logic update_read_granted,
  output logic update_write_granted,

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

  assign fill_write = {{2{fill_words[3]}}, {3{fill_words[2]}}, fill_words[1], {2{fill_words[0]}}};

  // Swap state bits 223:208 into macro 4 and GHASH bits 271:256 into macro 3. An engine
  // update then reads back only macro 4, which lookups never read, and keeps pace with them.
  assign fill_value[0] = fill_data[63:0];
  assign fill_value[1] = fill_data[127:64];
  assign fill_value[2] = fill_data[63:0];
  assign fill_value[3] = {carry_data[63:32], fill_data[15:0], carry_data[15:0]};
  assign fill_value[4] = {fill_data[63:16], carry_data[31:16]};
  assign fill_value[5] = fill_data[127:64];
  assign fill_value[6] = fill_data[63:0];
  assign fill_value[7] = fill_data[127:64];

  // grant the update a cycle in which its macros are free
  assign update_read_granted = update_read && (update_confirm ? !(compare_read || fill_write[3]) : !(tail_read || fill_write[4]));
  assign update_write_granted = update_write && !compare_read && !fill_words[2] && (update_confirm || !(tail_read || fill_words[1]));

  // read and write macro 3 for a confirmation, read 4 and write 2 to 5 for an engine update
  assign update_reads = {3'b000, update_read_granted && !update_confirm, update_read_granted && update_confirm, 3'b000};
  assign update_writes = {2'b00, {2{update_write_granted && !update_confirm}}, update_write_granted,
                          update_write_granted && !update_confirm, 2'b00};

  // drive the macro ports
  for (genvar j = 0; j < MACROS; j++) begin : g_port
    if (j == 4 || j == 5) begin : g_tail
      assign enable[j] = tail_read || fill_write[j] || update_reads[j] || update_writes[j];
      assign address[j] = tail_read ? result_line : (fill_write[j] ? fill_line : update_line);
    end else if (j == 7) begin : g_sequence
      assign enable[j] = compare_read || fill_write[j] || sequence_write;
      assign address[j] = compare_read ? compare_line : (fill_write[j] ? fill_line : result_line);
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
