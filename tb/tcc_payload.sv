// Payload tap generator

`timescale 1ns/1ps

module tcc_payload
  import tcc_pkg::*;
  import tcc_model_pkg::*;
  import tcc_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic rx_pay_valid,
  output logic [PAY_W-1:0] rx_pay_data,
  output logic [CONN_W-1:0] rx_pay_conn,
  output logic [SEQ_W-1:0] rx_pay_seq,
  output logic [PAY_BYTES_W-1:0] rx_pay_bytes,
  output logic rx_pay_sop,
  output logic rx_pay_eop
);

  typedef struct {
    logic [CONN_W-1:0] conn;
    logic [SEQ_W-1:0] seq;
    int bytes;
    logic [PAY_W-1:0] data;
    bit sop;
    bit eop;
    longint earliest;
  } word_t;

  word_t words[$];
  word_t current;
  bit driving = 0;
  longint words_sent = 0;
  longint first_word_cycle = -1;
  longint last_word_cycle = -1;

  initial begin
    rx_pay_valid = 1'b0;
    rx_pay_data = '0;
    rx_pay_conn = '0;
    rx_pay_seq = '0;
    rx_pay_bytes = '0;
    rx_pay_sop = 1'b0;
    rx_pay_eop = 1'b0;
  end

  function void queue_word(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] seq, int bytes, logic [PAY_W-1:0] data,
                           longint earliest = 0);
    word_t word;
    word.conn = conn;
    word.seq = seq;
    word.bytes = bytes;
    word.data = data;
    word.sop = random_percent(20);
    word.eop = random_percent(20);
    word.earliest = (earliest > cycle + 2) ? earliest : cycle + 2;
    words.push_back(word);
  endfunction

  // Queue a stretch of a flow's byte stream as full words and a short tail.
  function void queue_stream(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] seq, byte_queue_t stream,
                             int first, int length, longint earliest = 0);
    int position;
    int bytes;
    position = first;
    while (position < first + length) begin
      bytes = (first + length - position > 64) ? 64 : first + length - position;
      queue_word(conn, seq + SEQ_W'(position), bytes, word_from_stream(stream, position, bytes), earliest);
      position += bytes;
    end
  endfunction

  function bit idle();
    return words.size() == 0 && !driving;
  endfunction

  function void clear_statistics();
    words_sent = 0;
    first_word_cycle = -1;
    last_word_cycle = -1;
  endfunction

  // decide the next word after the other agents
  function void step();
    driving = 0;
    if (!rst_n) begin
      words.delete();
    end else if (words.size() > 0 && words[0].earliest <= cycle + 1) begin
      current = words.pop_front();
      driving = 1;
      model.payload_word(current.conn, current.seq, current.bytes, current.data, cycle + 1);
      words_sent++;
      if (first_word_cycle < 0) first_word_cycle = cycle + 1;
      last_word_cycle = cycle + 1;
    end
  endfunction

  always @(posedge clk) begin
    rx_pay_valid <= driving;
    rx_pay_data <= driving ? current.data : '0;
    rx_pay_conn <= driving ? current.conn : '0;
    rx_pay_seq <= driving ? current.seq : '0;
    rx_pay_bytes <= driving ? PAY_BYTES_W'(current.bytes) : '0;
    rx_pay_sop <= driving && current.sop;
    rx_pay_eop <= driving && current.eop;
  end

endmodule
