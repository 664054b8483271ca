// Context cache top level

module tcc_top
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,

  // RX lookups
  input  logic rx_lkp_valid,
  output logic rx_lkp_ready,
  input  logic [CONN_W-1:0] rx_lkp_conn,
  input  logic [SEQ_W-1:0] rx_lkp_seq,
  input  logic [LEN_W-1:0] rx_lkp_len,
  input  logic [TAG_W-1:0] rx_lkp_tag,

  // TX lookups
  input  logic tx_lkp_valid,
  output logic tx_lkp_ready,
  input  logic [CONN_W-1:0] tx_lkp_conn,
  input  logic [SEQ_W-1:0] tx_lkp_seq,
  input  logic [LEN_W-1:0] tx_lkp_len,
  input  logic [TAG_W-1:0] tx_lkp_tag,

  // RX responses
  output logic rx_rsp_valid,
  output logic rx_rsp_beat,
  output logic [TAG_W-1:0] rx_rsp_tag,
  output logic [STATUS_W-1:0] rx_rsp_status,
  output logic [BEAT_W-1:0] rx_rsp_data,
  output logic [SIDE_W-1:0] rx_rsp_side,

  // TX responses
  output logic tx_rsp_valid,
  output logic tx_rsp_beat,
  output logic [TAG_W-1:0] tx_rsp_tag,
  output logic [STATUS_W-1:0] tx_rsp_status,
  output logic [BEAT_W-1:0] tx_rsp_data,
  output logic [SIDE_W-1:0] tx_rsp_side,

  // RX record-advance updates
  input  logic rx_upd_valid,
  output logic rx_upd_ready,
  input  logic [CONN_W-1:0] rx_upd_conn,
  input  logic [RSEQ_W-1:0] rx_upd_rec_seq,
  input  logic [SEQ_W-1:0] rx_upd_next_hdr,
  input  logic [OFFSET_W-1:0] rx_upd_offset,
  input  logic [GHASH_W-1:0] rx_upd_ghash,
  input  logic [FLAGS_W-1:0] rx_upd_flags,

  // TX record-advance updates
  input  logic tx_upd_valid,
  output logic tx_upd_ready,
  input  logic [CONN_W-1:0] tx_upd_conn,
  input  logic [RSEQ_W-1:0] tx_upd_rec_seq,
  input  logic [SEQ_W-1:0] tx_upd_next_hdr,
  input  logic [OFFSET_W-1:0] tx_upd_offset,
  input  logic [GHASH_W-1:0] tx_upd_ghash,
  input  logic [FLAGS_W-1:0] tx_upd_flags,

  // RX payload tap
  input  logic rx_pay_valid,
  input  logic [PAY_W-1:0] rx_pay_data,
  input  logic [CONN_W-1:0] rx_pay_conn,
  input  logic [SEQ_W-1:0] rx_pay_seq,
  input  logic [PAY_BYTES_W-1:0] rx_pay_bytes,
  input  logic rx_pay_sop,
  input  logic rx_pay_eop,

  // context link, outbound
  output logic ctx_out_valid,
  output logic [1:0] ctx_out_type,
  output logic [CONN_W-1:0] ctx_out_conn,
  output logic ctx_out_dir,
  output logic [LINE_W-1:0] ctx_out_line,
  output logic [LINK_W-1:0] ctx_out_data,
  input  logic ctx_out_credit,

  // context link, inbound
  input  logic ctx_in_valid,
  input  logic ctx_in_beat,
  input  logic [CONN_W-1:0] ctx_in_conn,
  input  logic ctx_in_dir,
  input  logic [LINE_W-1:0] ctx_in_line,
  input  logic [LINK_W-1:0] ctx_in_data,
  output logic ctx_in_credit,
  output logic ctx_link_up,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  logic core_reset_n;
  logic apb_reset_n;
  logic core_ready;
  logic link_up;

  // bank pins
  logic [BANKS-1:0] iss_valid;
  logic [BANKS-1:0] iss_replay;
  logic [BANKS-1:0] iss_eng;
  logic [BANKS-1:0][CONN_W-1:0] iss_conn;
  logic [BANKS-1:0][SEQ_W-1:0] iss_seq;
  logic [BANKS-1:0][LEN_W-1:0] iss_len;
  logic [BANKS-1:0][TAG_W-1:0] iss_tag;
  logic [BANKS-1:0] req_replay;
  logic [BANKS-1:0] req_replay_eng;
  logic [BANKS-1:0] stop;
  logic [BANKS-1:0] fill_we;
  logic [LINE_W-1:0] fill_line;
  logic [FILL_WORD_W-1:0] fill_word;
  logic [FILL_W-1:0] fill_data;
  logic fill_last;
  logic [BANKS-1:0] rsp_valid;
  logic [BANKS-1:0] rsp_beat;
  logic [BANKS-1:0] rsp_eng;
  logic [BANKS-1:0][TAG_W-1:0] rsp_tag;
  logic [BANKS-1:0][STATUS_W-1:0] rsp_status;
  logic [BANKS-1:0][BEAT_W-1:0] rsp_data;
  logic [BANKS-1:0][SIDE_W-1:0] rsp_side;
  logic [BANKS-1:0] upd_valid;
  logic [BANKS-1:0] upd_ready;
  logic [BANKS-1:0] upd_dir;
  logic [BANKS-1:0] upd_confirm;
  logic [BANKS-1:0][CONN_W-1:0] upd_conn;
  logic [BANKS-1:0][RSEQ_W-1:0] upd_rec_seq;
  logic [BANKS-1:0][SEQ_W-1:0] upd_next_hdr;
  logic [BANKS-1:0][OFFSET_W-1:0] upd_offset;
  logic [BANKS-1:0][GHASH_W-1:0] upd_ghash;
  logic [BANKS-1:0][FLAGS_W-1:0] upd_flags;
  logic [BANKS-1:0] wbq_valid;
  logic [BANKS-1:0] wbq_ready;
  logic [BANKS-1:0][WBQ_W-1:0] wbq_data;
  logic [BANKS-1:0] wbq_last;
  logic [BANKS-1:0] rs_valid;
  logic [BANKS-1:0] rs_ready;
  logic [BANKS-1:0] rs_cancel;
  logic [BANKS-1:0][CONN_W-1:0] rs_conn;
  logic [BANKS-1:0] ans_valid;
  logic ans_taken;
  logic [CONN_W-1:0] ans_conn;
  logic [BANKS-1:0] ev_hit;
  logic [BANKS-1:0] ev_miss;
  logic [BANKS-1:0] ev_evict;
  logic [BANKS-1:0] ev_write_back;
  logic [BANKS-1:0] ev_upd_drop;
  logic [BANKS-1:0] ev_rs_start;

  // dispatchers and issue slots
  logic [BANKS-1:0] available_next;
  logic [BANKS-1:0] stop_seen;
  logic [BANKS-1:0] fill_pair;
  logic [BANKS-1:0] rx_replay_request;
  logic [BANKS-1:0] tx_replay_request;
  logic [BANKS-1:0] rx_priority;
  logic [BANKS-1:0] tx_priority;
  logic [BANKS-1:0] rx_request;
  logic [BANKS-1:0] tx_request;
  logic rx_ready;
  logic tx_ready;
  logic [BANKS-1:0] tx_chosen;
  logic [BANKS-1:0] rx_offer;
  logic [BANKS-1:0] tx_offer;
  logic [BANKS-1:0] rx_issue;
  logic [BANKS-1:0] tx_issue;
  logic [BANKS-1:0] rx_issue_replay;
  logic [BANKS-1:0] tx_issue_replay;
  logic [BANKS-1:0][CONN_W-1:0] rx_candidate_conn;
  logic [BANKS-1:0][SEQ_W-1:0] rx_candidate_seq;
  logic [BANKS-1:0][LEN_W-1:0] rx_candidate_len;
  logic [BANKS-1:0][TAG_W-1:0] rx_candidate_tag;
  logic [BANKS-1:0][CONN_W-1:0] tx_candidate_conn;
  logic [BANKS-1:0][SEQ_W-1:0] tx_candidate_seq;
  logic [BANKS-1:0][LEN_W-1:0] tx_candidate_len;
  logic [BANKS-1:0][TAG_W-1:0] tx_candidate_tag;
  logic pair_request;
  logic [1:0] pair_bank_next;
  logic pair_grant;

  // updates, link and scanner
  logic rx_update_ready;
  logic tx_update_ready;
  logic confirm_valid;
  logic confirm_ready;
  logic [CONN_W-1:0] confirm_conn;
  logic [SEQ_W-1:0] confirm_seq;
  logic confirm_timeout;
  logic commit_valid;
  logic commit_ready;
  logic queue_pop;
  logic queue_valid;
  logic [CONN_W-1:0] queue_conn;
  logic [SEQ_W-1:0] queue_position;
  logic ev_retried;
  logic in_credit;
  logic scanner_rs_valid;
  logic scanner_rs_ready;
  logic scanner_rs_cancel;
  logic [CONN_W-1:0] scanner_rs_conn;
  logic scanner_ans_valid;
  logic scanner_ans_taken;
  logic [CONN_W-1:0] scanner_ans_conn;
  logic [2:0] scan_chain_length;
  logic [15:0] scan_idle_time;
  logic ev_taken;
  logic ev_refused;
  logic ev_confirm;
  logic ev_timeout;

  // register crossing
  logic config_request;
  logic [2:0] config_chain;
  logic [15:0] config_idle;
  logic config_acknowledge;
  logic config_loaded;
  logic counter_request;
  logic [3:0] counter_index;
  logic counter_clear;
  logic counter_pop;
  logic counter_commit;
  logic [CONN_W-1:0] commit_conn;
  logic [RSEQ_W-1:0] commit_record;
  logic [SEQ_W-1:0] commit_position;
  logic counter_acknowledge;
  logic [31:0] counter_value;
  logic counter_valid;
  logic clear;
  logic [31:0] read_value;
  logic pready;

  // Scan chains are stitched in the layout, so the scan inputs and the
  // partitions' scan outputs stay open here. A fill is steered by its bank
  // and line alone, so the rest of its connection ID and its direction are
  // not used either. The bank pins take RX's fields unless TX has chosen
  // the bank, so RX's choice is not needed there.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0] rx_chosen;
  logic [TOP_CHAINS-1:0] scan_in_open;
  logic [BANKS-1:0][PART_CHAINS-1:0] bank_scan_out;
  logic [PART_CHAINS-1:0] scanner_scan_out;
  logic [CONN_W-2:0] fill_context_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_open = scan_in;
  assign scan_out = '0;
  assign fill_context_open = {ctx_in_conn[CONN_W-1:2], ctx_in_dir};

  // reset synchronizers
  tcc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  tcc_reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .test_mode(test_mode),
    .rst_sync_n(apb_reset_n)
  );

  // Let the ports accept only from the cycle after the partitions have
  // registered their own reset release.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Raise the link once the configuration has arrived again. Credits and
  // buffers are clear by then, since reset clears them and nothing enters
  // while the link is down.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= link_up || (core_ready && config_loaded);
    end
  end

  // Gate the handshake outputs with the reset pins themselves, so that they
  // fall as a reset is asserted, ahead of the first clock edge in reset,
  // and not behind the synchronized reset's large tree.
  assign rx_lkp_ready = rx_ready && rst_n;
  assign tx_lkp_ready = tx_ready && rst_n;
  assign rx_upd_ready = rx_update_ready && rst_n;
  assign tx_upd_ready = tx_update_ready && rst_n;
  assign ctx_link_up = link_up && rst_n;
  assign ctx_in_credit = in_credit && rst_n;
  assign apb_pready = pready && apb_presetn;

  // lookup dispatchers
  tcc_top_dispatch u_rx_dispatch (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .accept_enable(core_ready),
    .lookup_valid(rx_lkp_valid),
    .lookup_ready(rx_ready),
    .lookup_conn(rx_lkp_conn),
    .lookup_seq(rx_lkp_seq),
    .lookup_len(rx_lkp_len),
    .lookup_tag(rx_lkp_tag),
    .available_next(available_next),
    .stop(stop_seen),
    .fill_pair(fill_pair),
    .replay_request(rx_replay_request),
    .priority_turn(rx_priority),
    .other_request(tx_request),
    .give_way(tx_chosen),
    .request(rx_request),
    .chosen(rx_chosen),
    .offer(rx_offer),
    .issue(rx_issue),
    .issue_replay(rx_issue_replay),
    .candidate_conn(rx_candidate_conn),
    .candidate_seq(rx_candidate_seq),
    .candidate_len(rx_candidate_len),
    .candidate_tag(rx_candidate_tag)
  );

  tcc_top_dispatch u_tx_dispatch (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .accept_enable(core_ready),
    .lookup_valid(tx_lkp_valid),
    .lookup_ready(tx_ready),
    .lookup_conn(tx_lkp_conn),
    .lookup_seq(tx_lkp_seq),
    .lookup_len(tx_lkp_len),
    .lookup_tag(tx_lkp_tag),
    .available_next(available_next),
    .stop(stop_seen),
    .fill_pair(fill_pair),
    .replay_request(tx_replay_request),
    .priority_turn(tx_priority),
    .other_request(rx_request),
    .give_way('0),
    .request(tx_request),
    .chosen(tx_chosen),
    .offer(tx_offer),
    .issue(tx_issue),
    .issue_replay(tx_issue_replay),
    .candidate_conn(tx_candidate_conn),
    .candidate_seq(tx_candidate_seq),
    .candidate_len(tx_candidate_len),
    .candidate_tag(tx_candidate_tag)
  );

  // issue slots, fill pairs and bank issue pins
  tcc_top_issue u_issue (
    .clk(clk),
    .rst_n(core_reset_n),
    .bank_stop(stop),
    .bank_replay(req_replay),
    .bank_replay_engine(req_replay_eng),
    .rx_replay_request(rx_replay_request),
    .rx_priority(rx_priority),
    .rx_offer(rx_offer),
    .rx_issue(rx_issue),
    .rx_issue_replay(rx_issue_replay),
    .rx_conn(rx_candidate_conn),
    .rx_seq(rx_candidate_seq),
    .rx_len(rx_candidate_len),
    .rx_tag(rx_candidate_tag),
    .tx_replay_request(tx_replay_request),
    .tx_priority(tx_priority),
    .tx_chosen(tx_chosen),
    .tx_offer(tx_offer),
    .tx_issue(tx_issue),
    .tx_issue_replay(tx_issue_replay),
    .tx_conn(tx_candidate_conn),
    .tx_seq(tx_candidate_seq),
    .tx_len(tx_candidate_len),
    .tx_tag(tx_candidate_tag),
    .available_next(available_next),
    .stop(stop_seen),
    .fill_pair(fill_pair),
    .pair_request(pair_request),
    .pair_bank_next(pair_bank_next),
    .pair_grant(pair_grant),
    .iss_valid(iss_valid),
    .iss_replay(iss_replay),
    .iss_eng(iss_eng),
    .iss_conn(iss_conn),
    .iss_seq(iss_seq),
    .iss_len(iss_len),
    .iss_tag(iss_tag)
  );

  // response buses
  tcc_top_response u_rx_response (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .issued(rx_issue != '0),
    .select(rsp_valid & ~rsp_eng),
    .bank_beat(rsp_beat),
    .bank_tag(rsp_tag),
    .bank_status(rsp_status),
    .bank_data(rsp_data),
    .bank_side(rsp_side),
    .rsp_valid(rx_rsp_valid),
    .rsp_beat(rx_rsp_beat),
    .rsp_tag(rx_rsp_tag),
    .rsp_status(rx_rsp_status),
    .rsp_data(rx_rsp_data),
    .rsp_side(rx_rsp_side)
  );

  tcc_top_response u_tx_response (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .issued(tx_issue != '0),
    .select(rsp_valid & rsp_eng),
    .bank_beat(rsp_beat),
    .bank_tag(rsp_tag),
    .bank_status(rsp_status),
    .bank_data(rsp_data),
    .bank_side(rsp_side),
    .rsp_valid(tx_rsp_valid),
    .rsp_beat(tx_rsp_beat),
    .rsp_tag(tx_rsp_tag),
    .rsp_status(tx_rsp_status),
    .rsp_data(tx_rsp_data),
    .rsp_side(tx_rsp_side)
  );

  // record-advance updates and confirmations
  tcc_top_update u_update (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .accept_enable(core_ready),
    .rx_valid(rx_upd_valid),
    .rx_ready(rx_update_ready),
    .rx_conn(rx_upd_conn),
    .rx_rec_seq(rx_upd_rec_seq),
    .rx_next_hdr(rx_upd_next_hdr),
    .rx_offset(rx_upd_offset),
    .rx_ghash(rx_upd_ghash),
    .rx_flags(rx_upd_flags),
    .tx_valid(tx_upd_valid),
    .tx_ready(tx_update_ready),
    .tx_conn(tx_upd_conn),
    .tx_rec_seq(tx_upd_rec_seq),
    .tx_next_hdr(tx_upd_next_hdr),
    .tx_offset(tx_upd_offset),
    .tx_ghash(tx_upd_ghash),
    .tx_flags(tx_upd_flags),
    .confirm_valid(confirm_valid),
    .confirm_ready(confirm_ready),
    .confirm_conn(confirm_conn),
    .confirm_seq(confirm_seq),
    .confirm_timeout(confirm_timeout),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_conn(commit_conn),
    .commit_record(commit_record),
    .commit_position(commit_position),
    .queue_pop(queue_pop),
    .queue_valid(queue_valid),
    .queue_conn(queue_conn),
    .queue_position(queue_position),
    .retried(ev_retried),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_dir(upd_dir),
    .upd_confirm(upd_confirm),
    .upd_conn(upd_conn),
    .upd_rec_seq(upd_rec_seq),
    .upd_next_hdr(upd_next_hdr),
    .upd_offset(upd_offset),
    .upd_ghash(upd_ghash),
    .upd_flags(upd_flags)
  );

  // outbound context link
  tcc_top_link_out u_link_out (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .link_up(link_up),
    .wbq_valid(wbq_valid),
    .wbq_ready(wbq_ready),
    .wbq_data(wbq_data),
    .wbq_last(wbq_last),
    .out_valid(ctx_out_valid),
    .out_type(ctx_out_type),
    .out_conn(ctx_out_conn),
    .out_dir(ctx_out_dir),
    .out_line(ctx_out_line),
    .out_data(ctx_out_data),
    .out_credit(ctx_out_credit)
  );

  // inbound context link, key expander and fill sequencer
  tcc_top_fill u_fill (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .link_up(link_up),
    .in_valid(ctx_in_valid),
    .in_beat(ctx_in_beat),
    .in_bank(ctx_in_conn[1:0]),
    .in_line(ctx_in_line),
    .in_data(ctx_in_data),
    .in_credit(in_credit),
    .pair_request(pair_request),
    .pair_bank_next(pair_bank_next),
    .pair_grant(pair_grant),
    .fill_we(fill_we),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .fill_data(fill_data),
    .fill_last(fill_last)
  );

  // resync starts and answers
  tcc_top_resync u_resync (
    .clk(clk),
    .rst_n(core_reset_n),
    .bank_valid(rs_valid),
    .bank_ready(rs_ready),
    .bank_cancel(rs_cancel),
    .bank_conn(rs_conn),
    .scan_valid(scanner_rs_valid),
    .scan_ready(scanner_rs_ready),
    .scan_cancel(scanner_rs_cancel),
    .scan_conn(scanner_rs_conn),
    .answer_valid(scanner_ans_valid),
    .answer_taken(scanner_ans_taken),
    .answer_conn(scanner_ans_conn),
    .bank_answer_valid(ans_valid),
    .bank_answer_taken(ans_taken),
    .bank_answer_conn(ans_conn)
  );

  // counters
  tcc_top_counters u_counters (
    .clk(clk),
    .rst_n(core_reset_n),
    .clear(clear),
    .hit(ev_hit),
    .miss(ev_miss),
    .evict(ev_evict),
    .write_back(ev_write_back),
    .update_drop(ev_upd_drop),
    .resync_start(ev_rs_start),
    .resync_taken(ev_taken),
    .resync_refused(ev_refused),
    .resync_confirm(ev_confirm),
    .resync_timeout(ev_timeout),
    .fill(fill_last),
    .resync_retried(ev_retried),
    .read_index(counter_index),
    .read_value(read_value)
  );

  // register crossing and APB slave
  tcc_top_core_registers u_core_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .config_request(config_request),
    .config_chain(config_chain),
    .config_idle(config_idle),
    .config_acknowledge(config_acknowledge),
    .scan_chain(scan_chain_length),
    .scan_idle(scan_idle_time),
    .config_loaded(config_loaded),
    .counter_request(counter_request),
    .counter_index(counter_index),
    .counter_clear(counter_clear),
    .counter_pop(counter_pop),
    .counter_commit(counter_commit),
    .counter_acknowledge(counter_acknowledge),
    .counter_value(counter_value),
    .counter_valid(counter_valid),
    .clear(clear),
    .read_value(read_value),
    .queue_pop(queue_pop),
    .queue_valid(queue_valid),
    .queue_conn(queue_conn),
    .queue_position(queue_position),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready)
  );

  tcc_top_apb u_apb (
    .apb_pclk(apb_pclk),
    .rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(pready),
    .apb_pslverr(apb_pslverr),
    .config_request(config_request),
    .config_chain(config_chain),
    .config_idle(config_idle),
    .config_acknowledge(config_acknowledge),
    .counter_request(counter_request),
    .counter_index(counter_index),
    .counter_clear(counter_clear),
    .counter_pop(counter_pop),
    .counter_commit(counter_commit),
    .counter_acknowledge(counter_acknowledge),
    .counter_value(counter_value),
    .counter_valid(counter_valid),
    .commit_conn(commit_conn),
    .commit_record(commit_record),
    .commit_position(commit_position),
    .core_ready(core_ready),
    .link_up(link_up)
  );

  // banks
  tcc_bank u_bank0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(bank_scan_out[0]),
    .iss_valid(iss_valid[0]),
    .iss_replay(iss_replay[0]),
    .iss_eng(iss_eng[0]),
    .iss_conn(iss_conn[0]),
    .iss_seq(iss_seq[0]),
    .iss_len(iss_len[0]),
    .iss_tag(iss_tag[0]),
    .req_replay(req_replay[0]),
    .req_replay_eng(req_replay_eng[0]),
    .stop(stop[0]),
    .fill_we(fill_we[0]),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .rsp_valid(rsp_valid[0]),
    .rsp_beat(rsp_beat[0]),
    .rsp_eng(rsp_eng[0]),
    .rsp_tag(rsp_tag[0]),
    .rsp_status(rsp_status[0]),
    .rsp_data(rsp_data[0]),
    .rsp_side(rsp_side[0]),
    .upd_valid(upd_valid[0]),
    .upd_ready(upd_ready[0]),
    .upd_dir(upd_dir[0]),
    .upd_confirm(upd_confirm[0]),
    .upd_conn(upd_conn[0]),
    .upd_rec_seq(upd_rec_seq[0]),
    .upd_next_hdr(upd_next_hdr[0]),
    .upd_offset(upd_offset[0]),
    .upd_ghash(upd_ghash[0]),
    .upd_flags(upd_flags[0]),
    .wbq_valid(wbq_valid[0]),
    .wbq_ready(wbq_ready[0]),
    .wbq_data(wbq_data[0]),
    .wbq_last(wbq_last[0]),
    .rs_valid(rs_valid[0]),
    .rs_ready(rs_ready[0]),
    .rs_cancel(rs_cancel[0]),
    .rs_conn(rs_conn[0]),
    .ans_valid(ans_valid[0]),
    .ans_taken(ans_taken),
    .ans_conn(ans_conn),
    .ev_hit(ev_hit[0]),
    .ev_miss(ev_miss[0]),
    .ev_evict(ev_evict[0]),
    .ev_write_back(ev_write_back[0]),
    .ev_upd_drop(ev_upd_drop[0]),
    .ev_rs_start(ev_rs_start[0])
  );

  tcc_bank u_bank1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(bank_scan_out[1]),
    .iss_valid(iss_valid[1]),
    .iss_replay(iss_replay[1]),
    .iss_eng(iss_eng[1]),
    .iss_conn(iss_conn[1]),
    .iss_seq(iss_seq[1]),
    .iss_len(iss_len[1]),
    .iss_tag(iss_tag[1]),
    .req_replay(req_replay[1]),
    .req_replay_eng(req_replay_eng[1]),
    .stop(stop[1]),
    .fill_we(fill_we[1]),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .rsp_valid(rsp_valid[1]),
    .rsp_beat(rsp_beat[1]),
    .rsp_eng(rsp_eng[1]),
    .rsp_tag(rsp_tag[1]),
    .rsp_status(rsp_status[1]),
    .rsp_data(rsp_data[1]),
    .rsp_side(rsp_side[1]),
    .upd_valid(upd_valid[1]),
    .upd_ready(upd_ready[1]),
    .upd_dir(upd_dir[1]),
    .upd_confirm(upd_confirm[1]),
    .upd_conn(upd_conn[1]),
    .upd_rec_seq(upd_rec_seq[1]),
    .upd_next_hdr(upd_next_hdr[1]),
    .upd_offset(upd_offset[1]),
    .upd_ghash(upd_ghash[1]),
    .upd_flags(upd_flags[1]),
    .wbq_valid(wbq_valid[1]),
    .wbq_ready(wbq_ready[1]),
    .wbq_data(wbq_data[1]),
    .wbq_last(wbq_last[1]),
    .rs_valid(rs_valid[1]),
    .rs_ready(rs_ready[1]),
    .rs_cancel(rs_cancel[1]),
    .rs_conn(rs_conn[1]),
    .ans_valid(ans_valid[1]),
    .ans_taken(ans_taken),
    .ans_conn(ans_conn),
    .ev_hit(ev_hit[1]),
    .ev_miss(ev_miss[1]),
    .ev_evict(ev_evict[1]),
    .ev_write_back(ev_write_back[1]),
    .ev_upd_drop(ev_upd_drop[1]),
    .ev_rs_start(ev_rs_start[1])
  );

  tcc_bank u_bank2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(bank_scan_out[2]),
    .iss_valid(iss_valid[2]),
    .iss_replay(iss_replay[2]),
    .iss_eng(iss_eng[2]),
    .iss_conn(iss_conn[2]),
    .iss_seq(iss_seq[2]),
    .iss_len(iss_len[2]),
    .iss_tag(iss_tag[2]),
    .req_replay(req_replay[2]),
    .req_replay_eng(req_replay_eng[2]),
    .stop(stop[2]),
    .fill_we(fill_we[2]),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .rsp_valid(rsp_valid[2]),
    .rsp_beat(rsp_beat[2]),
    .rsp_eng(rsp_eng[2]),
    .rsp_tag(rsp_tag[2]),
    .rsp_status(rsp_status[2]),
    .rsp_data(rsp_data[2]),
    .rsp_side(rsp_side[2]),
    .upd_valid(upd_valid[2]),
    .upd_ready(upd_ready[2]),
    .upd_dir(upd_dir[2]),
    .upd_confirm(upd_confirm[2]),
    .upd_conn(upd_conn[2]),
    .upd_rec_seq(upd_rec_seq[2]),
    .upd_next_hdr(upd_next_hdr[2]),
    .upd_offset(upd_offset[2]),
    .upd_ghash(upd_ghash[2]),
    .upd_flags(upd_flags[2]),
    .wbq_valid(wbq_valid[2]),
    .wbq_ready(wbq_ready[2]),
    .wbq_data(wbq_data[2]),
    .wbq_last(wbq_last[2]),
    .rs_valid(rs_valid[2]),
    .rs_ready(rs_ready[2]),
    .rs_cancel(rs_cancel[2]),
    .rs_conn(rs_conn[2]),
    .ans_valid(ans_valid[2]),
    .ans_taken(ans_taken),
    .ans_conn(ans_conn),
    .ev_hit(ev_hit[2]),
    .ev_miss(ev_miss[2]),
    .ev_evict(ev_evict[2]),
    .ev_write_back(ev_write_back[2]),
    .ev_upd_drop(ev_upd_drop[2]),
    .ev_rs_start(ev_rs_start[2])
  );

  tcc_bank u_bank3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(bank_scan_out[3]),
    .iss_valid(iss_valid[3]),
    .iss_replay(iss_replay[3]),
    .iss_eng(iss_eng[3]),
    .iss_conn(iss_conn[3]),
    .iss_seq(iss_seq[3]),
    .iss_len(iss_len[3]),
    .iss_tag(iss_tag[3]),
    .req_replay(req_replay[3]),
    .req_replay_eng(req_replay_eng[3]),
    .stop(stop[3]),
    .fill_we(fill_we[3]),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .rsp_valid(rsp_valid[3]),
    .rsp_beat(rsp_beat[3]),
    .rsp_eng(rsp_eng[3]),
    .rsp_tag(rsp_tag[3]),
    .rsp_status(rsp_status[3]),
    .rsp_data(rsp_data[3]),
    .rsp_side(rsp_side[3]),
    .upd_valid(upd_valid[3]),
    .upd_ready(upd_ready[3]),
    .upd_dir(upd_dir[3]),
    .upd_confirm(upd_confirm[3]),
    .upd_conn(upd_conn[3]),
    .upd_rec_seq(upd_rec_seq[3]),
    .upd_next_hdr(upd_next_hdr[3]),
    .upd_offset(upd_offset[3]),
    .upd_ghash(upd_ghash[3]),
    .upd_flags(upd_flags[3]),
    .wbq_valid(wbq_valid[3]),
    .wbq_ready(wbq_ready[3]),
    .wbq_data(wbq_data[3]),
    .wbq_last(wbq_last[3]),
    .rs_valid(rs_valid[3]),
    .rs_ready(rs_ready[3]),
    .rs_cancel(rs_cancel[3]),
    .rs_conn(rs_conn[3]),
    .ans_valid(ans_valid[3]),
    .ans_taken(ans_taken),
    .ans_conn(ans_conn),
    .ev_hit(ev_hit[3]),
    .ev_miss(ev_miss[3]),
    .ev_evict(ev_evict[3]),
    .ev_write_back(ev_write_back[3]),
    .ev_upd_drop(ev_upd_drop[3]),
    .ev_rs_start(ev_rs_start[3])
  );

  // scanner
  tcc_scanner u_scanner (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(scanner_scan_out),
    .pay_valid(rx_pay_valid),
    .pay_data(rx_pay_data),
    .pay_conn(rx_pay_conn),
    .pay_seq(rx_pay_seq),
    .pay_bytes(rx_pay_bytes),
    .pay_sop(rx_pay_sop),
    .pay_eop(rx_pay_eop),
    .rs_valid(scanner_rs_valid),
    .rs_ready(scanner_rs_ready),
    .rs_cancel(scanner_rs_cancel),
    .rs_conn(scanner_rs_conn),
    .ans_valid(scanner_ans_valid),
    .ans_taken(scanner_ans_taken),
    .ans_conn(scanner_ans_conn),
    .cfm_valid(confirm_valid),
    .cfm_ready(confirm_ready),
    .cfm_conn(confirm_conn),
    .cfm_seq(confirm_seq),
    .cfm_timeout(confirm_timeout),
    .cfg_chain(scan_chain_length),
    .cfg_idle(scan_idle_time),
    .ev_taken(ev_taken),
    .ev_refused(ev_refused),
    .ev_confirm(ev_confirm),
    .ev_timeout(ev_timeout)
  );

endmodule
