// Testbench shared state

`timescale 1ns/1ps

package tcc_tb_pkg;

  import tcc_pkg::*;
  import tcc_model_pkg::*;

  tcc_model model;

  // core cycle count, advanced at every rising edge of clk
  longint cycle = 0;

  // Random numbers (xorshift64*). Each agent draws from its own source, so
  // the order in which processes run at one edge never changes a run.
  class random_source;
    logic [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = {32'h9e3779b9 ^ seed, 32'h7f4a7c15 ^ (stream * 32'h2545f491) ^ (seed << 7)};
      if (state == 0) state = 64'h1;
      for (int i = 0; i < 8; i++) void'(next32());
    endfunction

    function int unsigned next32();
      logic [127:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545f4914f6cdd1d;
      return product[63:32];
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low) return low;
      return low + next32() % (high - low + 1);
    endfunction

    function bit percent(int unsigned value);
      return next32() % 100 < value;
    endfunction

    // Build wide values word by word, because the order in which the
    // operands of a concatenation are evaluated is not defined.
    function logic [127:0] wide128();
      logic [127:0] value;
      for (int i = 0; i < 4; i++) value[32*i +: 32] = next32();
      return value;
    endfunction

    function logic [255:0] wide256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next32();
      return value;
    endfunction

    function logic [511:0] wide512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = next32();
      return value;
    endfunction
  endclass

  int unsigned bench_seed = 1;
  random_source test_random;

  // the test sequence's own source
  function automatic void seed_random(int unsigned seed);
    bench_seed = seed;
    test_random = new(seed, 0);
  endfunction

  function automatic int unsigned random32();
    return test_random.next32();
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return test_random.range(low, high);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return test_random.percent(percent);
  endfunction

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[31:0] = test_random.next32();
    value[63:32] = test_random.next32();
    return value;
  endfunction

  function automatic logic [127:0] random128();
    return test_random.wide128();
  endfunction

  function automatic logic [255:0] random256();
    return test_random.wide256();
  endfunction

  function automatic logic [511:0] random512();
    return test_random.wide512();
  endfunction

  function automatic logic [CONN_W-1:0] make_conn(int bank, int set, int index);
    return {17'(index), 5'(set), 2'(bank)};
  endfunction

  // payload byte streams
  typedef logic [7:0] byte_queue_t [$];

  // Pick a filler byte that can never begin or continue a plausible header.
  function automatic logic [7:0] filler_byte();
    logic [7:0] value;
    do begin
      value = 8'(random32());
    end while (value == 8'h03 || (value >= 20 && value <= 24));
    return value;
  endfunction

  function automatic void fill_stream(output byte_queue_t stream, input int length);
    stream.delete();
    for (int i = 0; i < length; i++) stream.push_back(filler_byte());
  endfunction

  function automatic void put_header(inout byte_queue_t stream, input int position, input logic [7:0] record_type,
                                     input logic [15:0] version, input int length);
    stream[position] = record_type;
    stream[position + 1] = version[15:8];
    stream[position + 2] = version[7:0];
    stream[position + 3] = 8'(length >> 8);
    stream[position + 4] = 8'(length);
  endfunction

  function automatic logic [PAY_W-1:0] word_from_stream(byte_queue_t stream, int first, int bytes);
    logic [PAY_W-1:0] word;
    word = '0;
    for (int i = 0; i < bytes; i++) word[8*i +: 8] = stream[first + i];
    return word;
  endfunction

endpackage
