// AES key expander

module tcc_top_expander
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic step,
  input  logic [255:0] key,
  input  logic key_aes256,
  output logic aes256,
  output logic [FILL_W-1:0] round_key
);

  logic key_clock;
  logic [FILL_W-1:0] older;
  logic [FILL_W-1:0] newest;
  logic [7:0] round_constant;
  logic odd_key;
  logic rotate;
  logic [31:0] substitute_out;
  logic [31:0] mixed_word;
  logic [FILL_W-1:0] base;
  logic [FILL_W-1:0] folded;
  logic [FILL_W-1:0] next_key;

  tcc_clock_gate u_key_gate (
    .clk(clk),
    .enable(load | step),
    .test_enable(scan_en),
    .gclk(key_clock)
  );

  // Feed the S-boxes straight from a register: the newest round key always
  // holds the word that the next key substitutes, for both key sizes.
  for (genvar i = 0; i < 4; i++) begin : g_sbox
    tcc_top_sbox u_sbox (
      .data_in(newest[8*i +: 8]),
      .data_out(substitute_out[8*i +: 8])
    );
  end

  // rotate and add the round constant, except for the odd AES-256 keys
  assign rotate = !aes256 || !odd_key;
  assign mixed_word = rotate ? ({substitute_out[23:0], substitute_out[31:24]} ^ {round_constant, 24'h000000}) : substitute_out;

  // Chain the four words onto the key one place back (AES-128) or two
  // (AES-256). Fold the base words first, so that the substituted word,
  // which arrives last, passes a single XOR.
  assign base = aes256 ? older : newest;
  assign folded[127:96] = base[127:96];
  assign folded[95:64] = folded[127:96] ^ base[95:64];
  assign folded[63:32] = folded[95:64] ^ base[63:32];
  assign folded[31:0] = folded[63:32] ^ base[31:0];
  assign next_key = folded ^ {4{mixed_word}};

  // load the raw key, then step one round key a cycle
  always_ff @(posedge key_clock) begin
    if (load) begin
      older <= key[255:128];
      newest <= key_aes256 ? key[127:0] : key[255:128];
      aes256 <= key_aes256;
      round_constant <= 8'h01;
      odd_key <= 1'b0;
    end else begin
      older <= newest;
      newest <= next_key;
      round_constant <= rotate ? ({round_constant[6:0], 1'b0} ^ (8'h1b & {8{round_constant[7]}})) : round_constant;
      odd_key <= !odd_key;
    end
  end

  // show the oldest round key not yet written
  assign round_key = aes256 ? older : newest;

endmodule
