// Lookup issue and compare stage

module tcc_bank_lookup
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,

  // issue pins
  input  logic iss_valid,
  input  logic iss_replay,
  input  logic iss_eng,
  input  logic [CONN_W-1:0] iss_conn,
  input  logic [SEQ_W-1:0] iss_seq,
  input  logic [LEN_W-1:0] iss_len,
  input  logic [TAG_W-1:0] iss_tag,
  input  logic [1:0] replay_index,

  // miss-table entries, for replays
  input  logic [3:0][CONN_W-1:0] entry_conn,
  input  logic [3:0][SEQ_W-1:0] entry_seq,
  input  logic [3:0][LEN_W-1:0] entry_len,
  input  logic [3:0][TAG_W-1:0] entry_tag,
  input  logic [3:0] entry_eng,

  // the lookup in its compare cycle
  output logic compare_valid,
  output logic compare_replay,
  output logic [1:0] compare_index,
  output logic [CONN_W-1:0] lookup_conn,
  output logic lookup_eng,
  output logic [SEQ_W-1:0] lookup_seq,
  output logic [LEN_W-1:0] lookup_len,
  output logic [TAG_W-1:0] lookup_tag,
  output logic [CONN_W-1:0] compare_conn,
  output logic compare_eng,

  // tags and line state of its set
  input  logic [4:0] set,
  input  logic [WAYS-1:0] match,
  input  logic [WAYS-1:0][WAY_ENTRY_W-1:0] ways,
  input  logic [WAYS-1:0] way_valid,
  input  logic [WAYS-1:0] way_filling,
  input  logic [WAYS-1:0] way_resync,
  input  logic victim_found,
  input  logic [1:0] victim_way,
  input  logic victim_valid,
  input  logic victim_dirty,
  input  logic victim_slot,
  input  logic [WAYS-1:0] way_starting,
  input  logic flow_waiting,
  input  logic [1:0] insert_index,
  input  logic write_back_available,
  input  logic context_leaving,
  input  logic cancel_available,

  // decisions
  output logic hit,
  output logic allocate,
  output logic [1:0] decide_way,
  output logic [LINE_W-1:0] compare_line,
  output logic [WAY_ENTRY_W-1:0] allocate_entry,
  output logic insert,
  output logic insert_has_line,
  output logic [1:0] insert_way,
  output logic insert_filled,
  output logic retire,
  output logic retry_failed,
  output logic [1:0] push_entry,
  output logic [CONN_W-1:0] victim_conn,
  output logic victim_dir,
  output logic cancel,

  // hit in its result cycle
  output logic result_hit,
  output logic [LINE_W-1:0] result_line,
  output logic result_eng,
  output logic [TAG_W-1:0] result_tag,
  output logic [CONN_W-1:0] result_conn,
  output logic [SEQ_W-1:0] result_seq,
  output logic [SEQ_W-1:0] result_next,
  output logic result_resync,

  // event pulses
  output logic ev_hit,
  output logic ev_miss,
  output logic ev_evict
);

  logic input_clk;
  logic result_clk;
  logic [SEQ_W-1:0] compare_seq;
  logic [LEN_W-1:0] compare_len;
  logic [TAG_W-1:0] compare_tag;

  logic [WAYS-1:0] present;
  logic [WAYS-1:0] hit_ways;
  logic any_present;
  logic any_hit;
  logic [1:0] present_way;
  logic [1:0] hit_way;
  logic queue_behind;
  logic miss;
  logic victim_cancel;

  // register the issue
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      compare_valid <= 1'b0;
      compare_replay <= 1'b0;
    end else begin
      compare_valid <= iss_valid;
      compare_replay <= iss_valid && iss_replay;
    end
  end

  tcc_clock_gate u_input_gate (
    .clk(clk),
    .enable(iss_valid),
    .test_enable(scan_en),
    .gclk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    lookup_eng <= iss_eng;
    lookup_conn <= iss_conn;
    lookup_seq <= iss_seq;
    lookup_len <= iss_len;
    lookup_tag <= iss_tag;
    compare_index <= replay_index;
  end

  // take a replay's fields from its miss-table entry
  assign compare_conn = compare_replay ? entry_conn[compare_index] : lookup_conn;
  assign compare_eng = compare_replay ? entry_eng[compare_index] : lookup_eng;
  assign compare_seq = compare_replay ? entry_seq[compare_index] : lookup_seq;
  assign compare_len = compare_replay ? entry_len[compare_index] : lookup_len;
  assign compare_tag = compare_replay ? entry_tag[compare_index] : lookup_tag;

  // compare the tags
  assign present = match & way_valid;
  assign hit_ways = present & ~way_filling;
  assign any_present = present != '0;
  assign any_hit = hit_ways != '0;
  assign present_way = {present[3] | present[2], present[3] | present[1]};
  assign hit_way = {hit_ways[3] | hit_ways[2], hit_ways[3] | hit_ways[1]};

  // queue a new lookup behind any waiting lookup of its context
  assign queue_behind = !compare_replay && flow_waiting;
  assign hit = compare_valid && any_hit && !queue_behind;
  assign miss = compare_valid && !any_hit && !queue_behind;

  // allocate only with room for the write-back and the cancel
  assign victim_cancel = victim_slot || way_starting[victim_way];
  assign allocate = miss && victim_found && !context_leaving
                    && (!victim_dirty || write_back_available)
                    && (!victim_cancel || cancel_available);
  assign cancel = allocate && victim_cancel;
  assign retry_failed = miss && !allocate;

  assign decide_way = any_hit ? hit_way : victim_way;
  assign compare_line = {set, decide_way};
  assign allocate_entry = {compare_conn[CONN_W-1:7], compare_eng, 5'b00000};
  assign victim_conn = {ways[victim_way][WAY_ENTRY_W-1:WAY_ENTRY_W-CTAG_W], set, compare_conn[1:0]};
  assign victim_dir = ways[victim_way][WAY_ENTRY_W-CTAG_W-1];

  // change the miss table
  assign insert = compare_valid && !compare_replay && !hit;
  assign insert_has_line = allocate || any_present;
  assign insert_way = allocate ? victim_way : present_way;
  assign insert_filled = !allocate && any_hit;
  assign retire = hit && compare_replay;
  assign push_entry = compare_replay ? compare_index : insert_index;

  // register the result
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      result_hit <= 1'b0;
      result_line <= '0;
      ev_miss <= 1'b0;
      ev_evict <= 1'b0;
    end else begin
      result_hit <= hit;
      result_line <= compare_line;
      ev_miss <= insert;
      ev_evict <= allocate && victim_valid;
    end
  end

  assign ev_hit = result_hit;

  tcc_clock_gate u_result_gate (
    .clk(clk),
    .enable(hit),
    .test_enable(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_eng <= compare_eng;
    result_tag <= compare_tag;
    result_conn <= compare_conn;
    result_seq <= compare_seq;
    result_next <= compare_seq + SEQ_W'(compare_len);
    result_resync <= way_resync[hit_way];
  end

endmodule
