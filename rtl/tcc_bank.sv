// Cache bank partition

module tcc_bank
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // issue slot; the tag SRAMs sample iss_valid and the set straight from these pins
  input  logic iss_valid,
  input  logic iss_replay,
  input  logic iss_eng,
  input  logic [CONN_W-1:0] iss_conn,
  input  logic [SEQ_W-1:0] iss_seq,
  input  logic [LEN_W-1:0] iss_len,
  input  logic [TAG_W-1:0] iss_tag,
  output logic req_replay,
  output logic req_replay_eng,
  output logic stop,

  // fill writes, one word a cycle in granted fill pairs
  input  logic fill_we,
  input  logic [LINE_W-1:0] fill_line,
  input  logic [FILL_WORD_W-1:0] fill_word,
  input  logic [FILL_W-1:0] fill_data,
  input  logic fill_last,

  // bank output register
  output logic rsp_valid,
  output logic rsp_beat,
  output logic rsp_eng,
  output logic [TAG_W-1:0] rsp_tag,
  output logic [STATUS_W-1:0] rsp_status,
  output logic [BEAT_W-1:0] rsp_data,
  output logic [SIDE_W-1:0] rsp_side,

  // record-advance updates and scanner confirmations
  input  logic upd_valid,
  output logic upd_ready,
  input  logic upd_dir,
  input  logic upd_confirm,
  input  logic [CONN_W-1:0] upd_conn,
  input  logic [RSEQ_W-1:0] upd_rec_seq,
  input  logic [SEQ_W-1:0] upd_next_hdr,
  input  logic [OFFSET_W-1:0] upd_offset,
  input  logic [GHASH_W-1:0] upd_ghash,
  input  logic [FLAGS_W-1:0] upd_flags,

  // fill requests and write-backs, in order
  output logic wbq_valid,
  input  logic wbq_ready,
  output logic [WBQ_W-1:0] wbq_data,
  output logic wbq_last,

  // resync starts and cancels, and the scanner's answers
  output logic rs_valid,
  input  logic rs_ready,
  output logic rs_cancel,
  output logic [CONN_W-1:0] rs_conn,
  input  logic ans_valid,
  input  logic ans_taken,
  input  logic [CONN_W-1:0] ans_conn,

  // event pulses for the counters
  output logic ev_hit,
  output logic ev_miss,
  output logic ev_evict,
  output logic ev_write_back,
  output logic ev_upd_drop,
  output logic ev_rs_start
);

  // register the partition reset once more
  logic rst_delayed_n;
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_delayed_n <= rst_n;
  end

  assign rst_local_n = test_mode ? rst_n : rst_delayed_n;

  // tie the scan outputs low; chains are stitched in the layout
  assign scan_out = '0;

  // tags
  logic [4:0] replay_set;
  logic [4:0] read_set;
  logic [CTAG_W:0] compare_key;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0][WAY_ENTRY_W-1:0] ways;
  logic [WAYS-1:0][4:0] way_owed;
  logic row_pending;
  logic update_tag_request;
  logic [4:0] update_tag_set;
  logic update_tag_granted;
  logic [CTAG_W:0] update_key;

  // line state of the compared set
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_filling;
  logic [WAYS-1:0] way_resync;
  logic [WAYS-1:0] way_pinned;
  logic [WAYS-1:0][4:0] way_pins;
  logic [WAYS-1:0] way_waiting;
  logic victim_found;
  logic [1:0] victim_way;
  logic victim_valid;
  logic victim_dirty;
  logic victim_resync;
  logic victim_slot;
  logic [SETS*WAYS-1:0] waiting_lines;
  logic [WAYS-1:0] way_starting;

  // lookup in its compare cycle
  logic compare_valid;
  logic compare_replay;
  logic [1:0] compare_index;
  logic [CONN_W-1:0] lookup_conn;
  logic lookup_eng;
  logic [SEQ_W-1:0] lookup_seq;
  logic [LEN_W-1:0] lookup_len;
  logic [TAG_W-1:0] lookup_tag;
  logic [CONN_W-1:0] compare_conn;
  logic compare_eng;
  logic hit;
  logic allocate;
  logic [1:0] lookup_way;
  logic [LINE_W-1:0] compare_line;
  logic [WAY_ENTRY_W-1:0] allocate_entry;
  logic insert;
  logic insert_has_line;
  logic [1:0] insert_way;
  logic insert_filled;
  logic [1:0] insert_index;
  logic retire;
  logic [1:0] push_entry;
  logic [CONN_W-1:0] victim_conn;
  logic victim_dir;
  logic cancel;
  logic flow_waiting;
  logic retry_failed;
  logic wake;

  // miss table
  logic [1:0] replay_index;
  logic [3:0][CONN_W-1:0] entry_conn;
  logic [3:0][SEQ_W-1:0] entry_seq;
  logic [3:0][LEN_W-1:0] entry_len;
  logic [3:0][TAG_W-1:0] entry_tag;
  logic [3:0] entry_eng;
  logic [3:0][1:0] entry_way;

  // hit in its result cycle
  logic result_hit;
  logic [LINE_W-1:0] result_line;
  logic result_eng;
  logic [TAG_W-1:0] result_tag;
  logic [CONN_W-1:0] result_conn;
  logic [SEQ_W-1:0] result_seq;
  logic [SEQ_W-1:0] result_next;
  logic result_resync;
  logic result_slot;
  logic sequence_write;
  logic [63:0] sequence_data;
  logic hit_dirty;
  logic hit_resync;
  logic start_wanted;
  logic hit_waiting;
  logic wait_end;
  logic [LINE_W-1:0] wait_line;

  // updates
  logic update_comparing;
  logic [1:0] update_way;
  logic [1:0] decide_way;
  logic pin_decrement;
  logic make_dirty;
  logic confirm;
  logic confirm_restart;
  logic restart;
  logic commit_done;
  logic update_count_write;
  logic [1:0] update_count_way;
  logic [4:0] update_count_value;
  logic update_read;
  logic update_read_expected;
  logic update_write;
  logic update_record;
  logic update_ghash;
  logic [LINE_W-1:0] update_line;
  logic [3:0][63:0] update_data;
  logic update_port_free;
  logic update_expected_free;
  logic update_fill_busy;
  logic update_holding;
  logic [LINE_W-1:0] update_holding_line;
  logic update_holding_waiting;
  logic update_finished;

  // memories and fills
  logic fill_valid;
  logic [LINE_W-1:0] fill_write_line;
  logic [FILL_WORD_W-1:0] fill_write_word;
  logic [FILL_W-1:0] fill_write_data;
  logic fill_done;
  logic fill_resync;
  logic [7:0][63:0] state_data;
  logic [BEAT_W-1:0] key_data;

  // write-back and resync
  logic write_back_available;
  logic context_leaving;
  logic cancel_available;
  logic slot_taken;
  logic [LINE_W-1:0] slot_line;

  // compare for the update or the lookup that owns the cycle
  assign compare_key = update_comparing ? update_key : {compare_conn[CONN_W-1:7], compare_eng};

  assign decide_way = update_comparing ? update_way : lookup_way;

  // owed-update counts in the spare bits of the compared ways
  for (genvar w = 0; w < WAYS; w++) begin : g_owed
    assign way_owed[w] = ways[w][4:0];
  end

  // wake waiting misses on events that can give them a victim
  assign wake = pin_decrement || retire || fill_done || update_finished || ev_write_back || (rs_valid && rs_ready);

  tcc_bank_tags u_tags (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .iss_valid(iss_valid),
    .iss_replay(iss_replay),
    .iss_set(iss_conn[6:2]),
    .replay_set(replay_set),
    .update_request(update_tag_request),
    .update_set(update_tag_set),
    .update_granted(update_tag_granted),
    .allocate(allocate),
    .allocate_way(lookup_way),
    .allocate_entry(allocate_entry),
    .count_write(update_count_write),
    .count_way(update_count_way),
    .count_value(update_count_value),
    .row_pending(row_pending),
    .compare_key(compare_key),
    .read_set(read_set),
    .match(match),
    .ways(ways)
  );

  tcc_bank_lines u_lines (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .waiting_lines(waiting_lines),
    .holding(update_holding),
    .holding_line(update_holding_line),
    .holding_waiting(update_holding_waiting),
    .set(read_set),
    .way_valid(way_valid),
    .way_filling(way_filling),
    .way_resync(way_resync),
    .way_pinned(way_pinned),
    .way_pins(way_pins),
    .way_waiting(way_waiting),
    .victim_found(victim_found),
    .victim_way(victim_way),
    .victim_valid(victim_valid),
    .victim_dirty(victim_dirty),
    .victim_resync(victim_resync),
    .victim_slot(victim_slot),
    .decide_way(decide_way),
    .count_down(update_comparing),
    .pin_increment(hit),
    .pin_decrement(pin_decrement),
    .allocate(allocate),
    .make_dirty(make_dirty),
    .restart(restart),
    .touch(hit),
    .confirm(confirm),
    .confirm_restart(confirm_restart),
    .commit_done(commit_done),
    .hit_line(result_line),
    .hit_dirty(hit_dirty),
    .hit_resync(hit_resync),
    .hit_slot(result_slot),
    .hit_waiting(hit_waiting),
    .wait_end(wait_end),
    .wait_line(wait_line),
    .fill_done(fill_done),
    .fill_line(fill_write_line),
    .fill_resync(fill_resync),
    .slot_taken(slot_taken),
    .slot_line(slot_line)
  );

  tcc_bank_miss_table u_miss_table (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .iss_valid(iss_valid),
    .iss_replay(iss_replay),
    .iss_eng(iss_eng),
    .req_replay(req_replay),
    .req_replay_eng(req_replay_eng),
    .stop(stop),
    .holding(update_holding),
    .replay_index(replay_index),
    .replay_set(replay_set),
    .compare_replay(compare_replay),
    .compare_eng(compare_eng),
    .compare_index(compare_index),
    .lookup_conn(lookup_conn),
    .lookup_eng(lookup_eng),
    .lookup_seq(lookup_seq),
    .lookup_len(lookup_len),
    .lookup_tag(lookup_tag),
    .flow_waiting(flow_waiting),
    .waiting_lines(waiting_lines),
    .insert_index(insert_index),
    .insert(insert),
    .insert_has_line(insert_has_line),
    .insert_way(insert_way),
    .insert_filled(insert_filled),
    .place(allocate && compare_replay),
    .place_way(lookup_way),
    .retire(retire),
    .retry_failed(retry_failed),
    .wake(wake),
    .fill_done(fill_done),
    .fill_line(fill_write_line),
    .entry_conn(entry_conn),
    .entry_seq(entry_seq),
    .entry_len(entry_len),
    .entry_tag(entry_tag),
    .entry_eng(entry_eng),
    .entry_way(entry_way)
  );

  tcc_bank_lookup u_lookup (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .iss_valid(iss_valid),
    .iss_replay(iss_replay),
    .iss_eng(iss_eng),
    .iss_conn(iss_conn),
    .iss_seq(iss_seq),
    .iss_len(iss_len),
    .iss_tag(iss_tag),
    .replay_index(replay_index),
    .entry_conn(entry_conn),
    .entry_seq(entry_seq),
    .entry_len(entry_len),
    .entry_tag(entry_tag),
    .entry_eng(entry_eng),
    .compare_valid(compare_valid),
    .compare_replay(compare_replay),
    .compare_index(compare_index),
    .lookup_conn(lookup_conn),
    .lookup_eng(lookup_eng),
    .lookup_seq(lookup_seq),
    .lookup_len(lookup_len),
    .lookup_tag(lookup_tag),
    .compare_conn(compare_conn),
    .compare_eng(compare_eng),
    .set(read_set),
    .match(match),
    .ways(ways),
    .way_valid(way_valid),
    .way_filling(way_filling),
    .way_resync(way_resync),
    .victim_found(victim_found),
    .victim_way(victim_way),
    .victim_valid(victim_valid),
    .victim_dirty(victim_dirty),
    .victim_slot(victim_slot),
    .way_starting(way_starting),
    .flow_waiting(flow_waiting),
    .insert_index(insert_index),
    .write_back_available(write_back_available),
    .context_leaving(context_leaving),
    .cancel_available(cancel_available),
    .hit(hit),
    .allocate(allocate),
    .decide_way(lookup_way),
    .compare_line(compare_line),
    .allocate_entry(allocate_entry),
    .insert(insert),
    .insert_has_line(insert_has_line),
    .insert_way(insert_way),
    .insert_filled(insert_filled),
    .retire(retire),
    .retry_failed(retry_failed),
    .push_entry(push_entry),
    .victim_conn(victim_conn),
    .victim_dir(victim_dir),
    .cancel(cancel),
    .result_hit(result_hit),
    .result_line(result_line),
    .result_eng(result_eng),
    .result_tag(result_tag),
    .result_conn(result_conn),
    .result_seq(result_seq),
    .result_next(result_next),
    .result_resync(result_resync),
    .ev_hit(ev_hit),
    .ev_miss(ev_miss),
    .ev_evict(ev_evict)
  );

  tcc_bank_result u_result (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .result_hit(result_hit),
    .result_eng(result_eng),
    .result_tag(result_tag),
    .result_seq(result_seq),
    .result_next(result_next),
    .result_resync(result_resync),
    .result_slot(result_slot),
    .result_line(result_line),
    .result_waiting(hit_waiting),
    .state_data(state_data),
    .key_data(key_data),
    .sequence_write(sequence_write),
    .sequence_data(sequence_data),
    .hit_dirty(hit_dirty),
    .hit_resync(hit_resync),
    .start_wanted(start_wanted),
    .wait_end(wait_end),
    .wait_line(wait_line),
    .rsp_valid(rsp_valid),
    .rsp_beat(rsp_beat),
    .rsp_eng(rsp_eng),
    .rsp_tag(rsp_tag),
    .rsp_status(rsp_status),
    .rsp_data(rsp_data),
    .rsp_side(rsp_side)
  );

  tcc_bank_update u_update (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_dir(upd_dir),
    .upd_confirm(upd_confirm),
    .upd_conn(upd_conn),
    .upd_rec_seq(upd_rec_seq),
    .upd_next_hdr(upd_next_hdr),
    .upd_offset(upd_offset),
    .upd_ghash(upd_ghash),
    .upd_flags(upd_flags),
    .tag_request(update_tag_request),
    .tag_set(update_tag_set),
    .tag_granted(update_tag_granted),
    .compare_key(update_key),
    .comparing(update_comparing),
    .set(read_set),
    .match(match),
    .way_valid(way_valid),
    .way_filling(way_filling),
    .way_pinned(way_pinned),
    .way_resync(way_resync),
    .way_waiting(way_waiting),
    .way_pins(way_pins),
    .way_owed(way_owed),
    .fill_busy(update_fill_busy),
    .decide_way(update_way),
    .pin_decrement(pin_decrement),
    .make_dirty(make_dirty),
    .restart(restart),
    .row_pending(row_pending),
    .count_write(update_count_write),
    .count_way(update_count_way),
    .count_value(update_count_value),
    .compare_valid(compare_valid),
    .result_hit(result_hit),
    .result_line(result_line),
    .result_next(result_next),
    .wait_end(wait_end),
    .wait_line(wait_line),
    .port_free(update_port_free),
    .expected_free(update_expected_free),
    .state_read(update_read),
    .state_read_expected(update_read_expected),
    .state_write(update_write),
    .state_record(update_record),
    .state_ghash(update_ghash),
    .state_line(update_line),
    .state_data(update_data),
    .word3_header(state_data[3][63:32]),
    .word7_expected(state_data[7][SEQ_W-1:0]),
    .holding_waiting(update_holding_waiting),
    .holding(update_holding),
    .holding_line(update_holding_line),
    .finished(update_finished),
    .confirm(confirm),
    .confirm_restart(confirm_restart),
    .commit_done(commit_done),
    .ev_upd_drop(ev_upd_drop)
  );

  tcc_bank_fill u_fill (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .fill_we(fill_we),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .write_valid(fill_valid),
    .write_line(fill_write_line),
    .write_word(fill_write_word),
    .write_data(fill_write_data),
    .done(fill_done),
    .done_resync(fill_resync)
  );

  tcc_bank_keys u_keys (
    .clk(clk),
    .compare_read(compare_valid),
    .compare_line(compare_line),
    .result_read(result_hit),
    .result_line(result_line),
    .fill_valid(fill_valid),
    .fill_line(fill_write_line),
    .fill_word(fill_write_word),
    .fill_data(fill_write_data),
    .read_data(key_data)
  );

  tcc_bank_state u_state (
    .clk(clk),
    .compare_read(compare_valid),
    .compare_line(compare_line),
    .result_line(result_line),
    .sequence_write(sequence_write),
    .sequence_data(sequence_data),
    .fill_valid(fill_valid),
    .fill_line(fill_write_line),
    .fill_word(fill_write_word),
    .fill_data(fill_write_data),
    .fill_busy(update_fill_busy),
    .port_free(update_port_free),
    .expected_free(update_expected_free),
    .update_read(update_read),
    .update_read_expected(update_read_expected),
    .update_write(update_write),
    .update_record(update_record),
    .update_ghash(update_ghash),
    .update_line(update_line),
    .update_data(update_data),
    .read_data(state_data)
  );

  tcc_bank_write_back u_write_back (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .compare_conn(compare_conn),
    .compare_eng(compare_eng),
    .available(write_back_available),
    .context_leaving(context_leaving),
    .push(allocate),
    .push_dirty(victim_dirty),
    .push_entry(push_entry),
    .victim_conn(victim_conn),
    .victim_dir(victim_dir),
    .victim_line(compare_line),
    .victim_resync(victim_resync),
    .state_data(state_data),
    .entry_conn(entry_conn),
    .entry_eng(entry_eng),
    .entry_way(entry_way),
    .wbq_valid(wbq_valid),
    .wbq_ready(wbq_ready),
    .wbq_data(wbq_data),
    .wbq_last(wbq_last),
    .ev_write_back(ev_write_back)
  );

  tcc_bank_resync u_resync (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .set(read_set),
    .victim_way(victim_way),
    .allocate(allocate),
    .cancel(cancel),
    .cancel_conn(victim_conn),
    .cancel_available(cancel_available),
    .way_starting(way_starting),
    .start_wanted(start_wanted),
    .start_conn(result_conn),
    .start_line(result_line),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_cancel(rs_cancel),
    .rs_conn(rs_conn),
    .ans_valid(ans_valid),
    .ans_taken(ans_taken),
    .slot_taken(slot_taken),
    .slot_line(slot_line),
    .ev_rs_start(ev_rs_start)
  );

endmodule
