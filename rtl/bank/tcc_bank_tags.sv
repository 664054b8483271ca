// Tag memories and row forwarding

module tcc_bank_tags
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,

  // issue pins
  input  logic iss_valid,
  input  logic iss_replay,
  input  logic [4:0] iss_set,

  // reads of the bank's own
  input  logic [4:0] replay_set,
  input  logic update_request,
  input  logic [4:0] update_set,
  output logic update_granted,

  // row write after an allocation
  input  logic allocate,
  input  logic [1:0] allocate_way,
  input  logic [WAY_ENTRY_W-1:0] allocate_entry,

  // owed-update count written into a way's spare bits
  input  logic count_write,
  input  logic [1:0] count_way,
  input  logic [4:0] count_value,
  output logic row_pending,

  // compare cycle
  input  logic [CTAG_W:0] compare_key,
  output logic [4:0] read_set,
  output logic [WAYS-1:0] match,
  output logic [WAYS-1:0][WAY_ENTRY_W-1:0] ways
);

  localparam int ROW_W = 2 * WAY_ENTRY_W;

  logic pending;
  logic [4:0] pending_set;
  logic pending_half;
  logic [ROW_W-1:0] pending_row;
  logic [4:0] address;
  logic [4:0] idle_set;
  logic take_issue;
  logic take_replay;
  logic [1:0] enable;
  logic [1:0] write;
  logic [1:0][ROW_W-1:0] read_data;
  logic [1:0][ROW_W-1:0] row;
  logic [ROW_W-1:0] chosen_row;
  logic [ROW_W-1:0] new_row;
  logic [WAYS-1:0][WAY_ENTRY_W-1:0] counted_ways;
  logic [ROW_W-1:0] count_row;

  // Share the port: issue, replay, pending write, then update read. The address is an
  // AND-OR of three sets so that the issue pins pass one gate after their decode.
  assign update_granted = update_request && !iss_valid && !pending;
  assign idle_set = pending ? pending_set : update_set;
  assign take_issue = iss_valid && !iss_replay;
  assign take_replay = iss_valid && iss_replay;
  assign address = ({5{take_issue}} & iss_set) | ({5{take_replay}} & replay_set) | ({5{!iss_valid}} & idle_set);

  for (genvar h = 0; h < 2; h++) begin : g_macro
    assign write[h] = !iss_valid && pending && pending_half == h;
    assign enable[h] = iss_valid || update_granted || write[h];

    tcc_sram_32x46 u_tag (
      .clk(clk),
      .ce(enable[h]),
      .we(write[h]),
      .addr(address),
      .wdata(pending_row),
      .rdata(read_data[h])
    );
  end

  // remember the set read for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_set <= '0;
    end else begin
      read_set <= address;
    end
  end

  // take the pending row in place of a stale read of its set
  for (genvar h = 0; h < 2; h++) begin : g_forward
    assign row[h] = (pending && pending_set == read_set && pending_half == h) ? pending_row : read_data[h];
    assign ways[2*h] = row[h][WAY_ENTRY_W-1:0];
    assign ways[2*h+1] = row[h][ROW_W-1:WAY_ENTRY_W];
  end

  // compare connection and direction, not the spare bits
  for (genvar w = 0; w < WAYS; w++) begin : g_match
    assign match[w] = ways[w][WAY_ENTRY_W-1:WAY_ENTRY_W-CTAG_W-1] == compare_key;
  end

  // build the new row from the forwarded one
  assign chosen_row = row[allocate_way[1]];
  assign new_row = allocate_way[0] ? {allocate_entry, chosen_row[WAY_ENTRY_W-1:0]}
                                   : {chosen_row[ROW_W-1:WAY_ENTRY_W], allocate_entry};

  // Replace one way's spare bits, which hold its owed-update count, and keep the rest of the
  // forwarded row. The update stage asks for this only in its own compare cycle with no row
  // pending, so it never meets an allocation.
  for (genvar w = 0; w < WAYS; w++) begin : g_count
    assign counted_ways[w] = {ways[w][WAY_ENTRY_W-1:5], count_way == 2'(w) ? count_value : ways[w][4:0]};
  end

  assign count_row = count_way[1] ? {counted_ways[3], counted_ways[2]} : {counted_ways[1], counted_ways[0]};

  // hold the last row written until it lands
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pending <= 1'b0;
    end else if (allocate || count_write) begin
      pending <= 1'b1;
    end else if (write != 2'b00) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      pending_set <= read_set;
      pending_half <= allocate_way[1];
      pending_row <= new_row;
    end else if (count_write) begin
      pending_set <= read_set;
      pending_half <= count_way[1];
      pending_row <= count_row;
    end
  end

  assign row_pending = pending;

endmodule
