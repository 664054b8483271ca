// Event counters

module tcc_top_counters
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // events
  input  logic [BANKS-1:0] hit,
  input  logic [BANKS-1:0] miss,
  input  logic [BANKS-1:0] evict,
  input  logic [BANKS-1:0] write_back,
  input  logic [BANKS-1:0] update_drop,
  input  logic [BANKS-1:0] resync_start,
  input  logic resync_taken,
  input  logic resync_refused,
  input  logic resync_confirm,
  input  logic resync_timeout,
  input  logic fill,
  input  logic resync_retried,

  // read port
  input  logic [3:0] read_index,
  output logic [31:0] read_value
);

  localparam int COUNTERS = 12;
  localparam int BANK_EVENTS = 6;

  logic [BANK_EVENTS-1:0][BANKS-1:0] bank_seen;
  logic [COUNTERS-BANK_EVENTS-1:0] single_seen;
  logic [COUNTERS-1:0][2:0] increment;
  logic [COUNTERS-1:0][31:0] count;

  // register the pulses where they enter the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_seen <= '0;
      single_seen <= '0;
    end else begin
      bank_seen <= {resync_start, update_drop, write_back, evict, miss, hit};
      single_seen <= {resync_retried, fill, resync_timeout, resync_confirm, resync_refused, resync_taken};
    end
  end

  // count the banks' pulses of each kind, in register order
  for (genvar i = 0; i < BANK_EVENTS; i++) begin : g_bank_increment
    assign increment[i] = 3'(bank_seen[i][0]) + 3'(bank_seen[i][1]) + 3'(bank_seen[i][2]) + 3'(bank_seen[i][3]);
  end

  for (genvar i = BANK_EVENTS; i < COUNTERS; i++) begin : g_single_increment
    assign increment[i] = 3'(single_seen[i-BANK_EVENTS]);
  end

  // add the pulses, wrapping at 2^32
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + 32'(increment[i]);
      end
    end
  end

  // select the counter being read
  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      read_value |= count[i] & {32{read_index == 4'(i)}};
    end
  end

endmodule
