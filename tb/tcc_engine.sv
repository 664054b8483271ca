// Crypto engine agent

`timescale 1ns/1ps

module tcc_engine
  import tcc_pkg::*;
  import tcc_model_pkg::*;
  import tcc_tb_pkg::*;
#(
  parameter bit DIRECTION = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  output logic lkp_valid,
  input  logic lkp_ready,
  output logic [CONN_W-1:0] lkp_conn,
  output logic [SEQ_W-1:0] lkp_seq,
  output logic [LEN_W-1:0] lkp_len,
  output logic [TAG_W-1:0] lkp_tag,

  input  logic rsp_valid,
  input  logic rsp_beat,
  input  logic [TAG_W-1:0] rsp_tag,
  input  logic [STATUS_W-1:0] rsp_status,
  input  logic [BEAT_W-1:0] rsp_data,
  input  logic [SIDE_W-1:0] rsp_side,

  output logic upd_valid,
  input  logic upd_ready,
  output logic [CONN_W-1:0] upd_conn,
  output logic [RSEQ_W-1:0] upd_rec_seq,
  output logic [SEQ_W-1:0] upd_next_hdr,
  output logic [OFFSET_W-1:0] upd_offset,
  output logic [GHASH_W-1:0] upd_ghash,
  output logic [FLAGS_W-1:0] upd_flags
);

  localparam string NAME = DIRECTION ? "TX" : "RX";

  typedef struct {
    logic [CONN_W-1:0] conn;
    logic [SEQ_W-1:0] seq;
    logic [LEN_W-1:0] len;
    longint earliest;
  } lookup_request_t;

  typedef struct {
    logic [CONN_W-1:0] conn;
    logic [RSEQ_W-1:0] rec_seq;
    logic [SEQ_W-1:0] next_hdr;
    logic [OFFSET_W-1:0] offset;
    logic [GHASH_W-1:0] ghash;
    logic [FLAGS_W-1:0] flags;
    longint release_cycle;
    bit bogus;
  } update_request_t;

  // queues
  lookup_request_t lookup_queue[$];
  update_request_t update_queue[$];
  bit held[int unsigned];
  int allowance[int unsigned];
  int unreleased[int unsigned];
  logic [GHASH_W-1:0] written_ghash[int unsigned];

  // update timing, set by the tests
  int update_delay_min = 1;
  int update_delay_max = 12;
  int late_update_percent = 5;
  int late_delay_max = 200;
  int flag_percent = 70;
  int response_limit = 6000;
  int pin_budget = 24;

  // lookup port
  bit offering = 0;
  lookup_request_t current;
  logic [TAG_W-1:0] current_tag = '0;
  logic [TAG_W-1:0] next_tag = '0;
  longint launch_edge = 0;
  bit tag_busy[16];
  bit tag_overdue[16];
  longint tag_launch[16];
  longint tag_accept[16];
  logic [CONN_W-1:0] tag_conn[16];

  // response port
  bit expect_beat1 = 0;
  logic [TAG_W-1:0] beat0_tag;
  logic [STATUS_W-1:0] beat0_status;
  logic [BEAT_W-1:0] beat0_data;
  logic [SIDE_W-1:0] beat0_side;
  longint beat0_cycle;
  int reset_cycles = 0;

  // update port
  random_source generator;
  bit update_offering = 0;
  update_request_t current_update;

  // statistics
  longint beat0_count = 0;
  longint accept_count = 0;
  longint update_count = 0;
  longint offer_cycles = 0;
  longint tag_stall_cycles = 0;
  longint pin_stall_cycles = 0;
  longint max_accept_wait = 0;
  longint max_accept_gap = 0;
  longint last_accept_cycle = -1;
  longint offer_start = 0;
  longint max_response_latency = 0;
  longint first_ready_cycle = -1;
  longint first_accept_cycle = -1;
  longint first_update_ready_cycle = -1;
  longint first_update_cycle = -1;
  int latency_log[$];
  int latency_parity_log[$];
  logic [STATUS_W-1:0] status_log[$];

  initial begin
    lkp_valid = 1'b0;
    lkp_conn = '0;
    lkp_seq = '0;
    lkp_len = '0;
    lkp_tag = '0;
    upd_valid = 1'b0;
    upd_conn = '0;
    upd_rec_seq = '0;
    upd_next_hdr = '0;
    upd_offset = '0;
    upd_ghash = '0;
    upd_flags = '0;
    for (int t = 0; t < 16; t++) begin
      tag_busy[t] = 0;
      tag_overdue[t] = 0;
      tag_launch[t] = 0;
      tag_accept[t] = 0;
      tag_conn[t] = '0;
    end
  end

  // test interface
  function void queue_lookup(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] seq, logic [LEN_W-1:0] len,
                             longint earliest = 0);
    lookup_request_t request;
    request.conn = conn;
    request.seq = seq;
    request.len = len;
    // Not before the next falling edge, so the queueing process and the
    // driver never race in one instant.
    request.earliest = (earliest > cycle + 2) ? earliest : cycle + 2;
    lookup_queue.push_back(request);
  endfunction

  function void queue_bogus_update(logic [CONN_W-1:0] conn, logic [FLAGS_W-1:0] flags);
    update_request_t request;
    request.conn = conn;
    request.rec_seq = random64();
    request.next_hdr = random32();
    request.offset = 16'(random32());
    request.ghash = random128();
    request.flags = flags;
    request.release_cycle = cycle + 2;
    request.bogus = 1;
    update_queue.push_back(request);
  endfunction

  function void hold_updates(logic [CONN_W-1:0] conn);
    held[int'(conn)] = 1;
  endfunction

  function void release_updates(logic [CONN_W-1:0] conn);
    if (held.exists(int'(conn))) held.delete(int'(conn));
    if (allowance.exists(int'(conn))) allowance.delete(int'(conn));
  endfunction

  // Let the oldest count updates of a held context go, and hold the rest.
  function void release_some_updates(logic [CONN_W-1:0] conn, int count);
    allowance[int'(conn)] = allowance.exists(int'(conn)) ? allowance[int'(conn)] + count : count;
  endfunction

  function int updates_waiting(logic [CONN_W-1:0] conn);
    int count;
    count = 0;
    foreach (update_queue[i]) count += (update_queue[i].conn == conn);
    return count + (update_offering && current_update.conn == conn);
  endfunction

  function int tags_outstanding();
    int count;
    count = 0;
    for (int t = 0; t < 16; t++) count += tag_busy[t];
    return count;
  endfunction

  function bit idle();
    return lookup_queue.size() == 0 && !offering && tags_outstanding() == 0
           && update_queue.size() == 0 && !update_offering;
  endfunction

  function bit lookups_done();
    return lookup_queue.size() == 0 && !offering && tags_outstanding() == 0;
  endfunction

  function void clear_statistics();
    beat0_count = 0;
    accept_count = 0;
    update_count = 0;
    offer_cycles = 0;
    tag_stall_cycles = 0;
    pin_stall_cycles = 0;
    max_accept_wait = 0;
    max_accept_gap = 0;
    last_accept_cycle = -1;
    max_response_latency = 0;
    latency_log.delete();
    latency_parity_log.delete();
    status_log.delete();
  endfunction

  function void engine_reset();
    first_ready_cycle = -1;
    first_accept_cycle = -1;
    first_update_ready_cycle = -1;
    first_update_cycle = -1;
    offering = 0;
    update_offering = 0;
    expect_beat1 = 0;
    held.delete();
    allowance.delete();
    unreleased.delete();
    lookup_queue.delete();
    update_queue.delete();
    for (int t = 0; t < 16; t++) begin
      tag_busy[t] = 0;
      tag_overdue[t] = 0;
    end
  endfunction

  // Queue the one update that answers a response, at a random delay.
  function void schedule_update(logic [CONN_W-1:0] conn, logic [STATUS_W-1:0] status);
    update_request_t request;
    int delay;
    if (generator == null) generator = new(bench_seed, 1 + DIRECTION);
    request.conn = conn;
    request.rec_seq[31:0] = generator.next32();
    request.rec_seq[63:32] = generator.next32();
    request.next_hdr = generator.next32();
    request.offset = 16'(generator.next32());
    request.ghash = generator.wide128();
    // An engine that has lost the record boundary writes no record fields.
    request.flags = {3'(generator.next32()), status == ST_HIT && generator.percent(flag_percent)};
    if (generator.percent(late_update_percent)) delay = generator.range(update_delay_max, late_delay_max);
    else delay = generator.range(update_delay_min, update_delay_max);
    request.release_cycle = cycle + delay;
    request.bogus = 0;
    update_queue.push_back(request);
  endfunction

  // Readies fall with the reset. Beats already in the pipeline may still
  // drain, but none may remain once the minimum reset length has passed.
  function void check_ready_in_reset();
    if (lkp_ready !== 1'b0) begin
      report_error($sformatf("%s lookup ready is %b during core reset", NAME, lkp_ready));
    end
    if (upd_ready !== 1'b0) begin
      report_error($sformatf("%s update ready is %b during core reset", NAME, upd_ready));
    end
    if (reset_cycles > 16 && rsp_valid !== 1'b0) begin
      report_error($sformatf("%s response valid is %b %0d cycles into a core reset", NAME, rsp_valid, reset_cycles));
    end
  endfunction

  // responses
  function void sample_response();
    if (rsp_valid === 1'b0) begin
      if ({rsp_beat, rsp_tag, rsp_status, rsp_data, rsp_side} !== '0) begin
        report_error($sformatf("%s response outputs not zero without valid", NAME));
      end
      if (expect_beat1) begin
        report_error($sformatf("%s beat 1 of tag %0d missing in the cycle after beat 0", NAME, beat0_tag));
        expect_beat1 = 0;
      end
      return;
    end
    if (rsp_valid !== 1'b1 || $isunknown({rsp_beat, rsp_tag, rsp_status})) begin
      report_error($sformatf("%s response control unknown: valid %b beat %b tag %b status %b",
                             NAME, rsp_valid, rsp_beat, rsp_tag, rsp_status));
      expect_beat1 = 0;
      return;
    end
    if (rsp_beat == 1'b0) begin
      if (expect_beat1) begin
        report_error($sformatf("%s beat 0 of tag %0d where beat 1 of tag %0d is due", NAME, rsp_tag, beat0_tag));
      end
      if (!tag_busy[rsp_tag]) begin
        report_error($sformatf("%s beat 0 with tag %0d, which is not outstanding", NAME, rsp_tag));
        expect_beat1 = 0;
        return;
      end
      expect_beat1 = 1;
      beat0_tag = rsp_tag;
      beat0_status = rsp_status;
      beat0_data = rsp_data;
      beat0_side = rsp_side;
      beat0_cycle = cycle;
      beat0_count++;
      latency_log.push_back(int'(cycle + 1 - tag_launch[rsp_tag]));
      latency_parity_log.push_back(int'(tag_launch[rsp_tag] % 2));
      if (cycle - tag_accept[rsp_tag] > max_response_latency) max_response_latency = cycle - tag_accept[rsp_tag];
      return;
    end
    if (!expect_beat1) begin
      report_error($sformatf("%s beat 1 of tag %0d without beat 0", NAME, rsp_tag));
      return;
    end
    expect_beat1 = 0;
    if (rsp_tag != beat0_tag || rsp_status != beat0_status) begin
      report_error($sformatf("%s beat 1 tag %0d status %0d after beat 0 tag %0d status %0d",
                             NAME, rsp_tag, rsp_status, beat0_tag, beat0_status));
    end
    model.check_response(DIRECTION, beat0_tag, beat0_status, beat0_data, beat0_side, rsp_data, rsp_side, beat0_cycle);
    status_log.push_back(beat0_status);
    tag_busy[beat0_tag] = 0;
    tag_overdue[beat0_tag] = 0;
    schedule_update(tag_conn[beat0_tag], beat0_status);
  endfunction

  // lookups
  function void drive_lookups();
    int free_tag;
    if (offering) offer_cycles++;
    if (first_ready_cycle < 0 && lkp_ready === 1'b1) first_ready_cycle = cycle;
    if (first_accept_cycle < 0 && lkp_valid === 1'b1 && lkp_ready === 1'b1) first_accept_cycle = cycle;
    if (offering && lkp_valid === 1'b1 && lkp_ready === 1'b1) begin
      tag_busy[current_tag] = 1;
      tag_launch[current_tag] = launch_edge;
      tag_accept[current_tag] = cycle;
      tag_conn[current_tag] = current.conn;
      unreleased[int'(current.conn)] = unreleased.exists(int'(current.conn)) ? unreleased[int'(current.conn)] + 1 : 1;
      model.lookup_accepted(DIRECTION, current_tag, current.conn, current.seq, current.len, launch_edge, cycle);
      if (cycle - offer_start > max_accept_wait) max_accept_wait = cycle - offer_start;
      if (last_accept_cycle >= 0 && cycle - last_accept_cycle > max_accept_gap) max_accept_gap = cycle - last_accept_cycle;
      last_accept_cycle = cycle;
      accept_count++;
      offering = 0;
    end else if (lkp_ready === 1'bx || lkp_ready === 1'bz) begin
      report_error($sformatf("%s lookup ready unknown", NAME));
    end
    // Keep each context within its pin budget: lookups outstanding or
    // answered and not yet released by an accepted update.
    if (!offering && lookup_queue.size() > 0 && lookup_queue[0].earliest <= cycle + 1
        && unreleased.exists(int'(lookup_queue[0].conn)) && unreleased[int'(lookup_queue[0].conn)] >= pin_budget) begin
      pin_stall_cycles++;
    end else if (!offering && lookup_queue.size() > 0 && lookup_queue[0].earliest <= cycle + 1) begin
      free_tag = -1;
      for (int i = 0; i < 16 && free_tag < 0; i++) begin
        if (!tag_busy[(int'(next_tag) + i) % 16]) free_tag = (int'(next_tag) + i) % 16;
      end
      if (free_tag < 0) begin
        tag_stall_cycles++;
      end else begin
        current = lookup_queue.pop_front();
        current_tag = 4'(free_tag);
        next_tag = 4'(free_tag + 1);
        launch_edge = cycle + 1;
        offer_start = cycle + 1;
        offering = 1;
      end
    end
  endfunction

  // updates
  function void drive_updates();
    if (first_update_ready_cycle < 0 && upd_ready === 1'b1) first_update_ready_cycle = cycle;
    if (first_update_cycle < 0 && upd_valid === 1'b1 && upd_ready === 1'b1) first_update_cycle = cycle;
    if (update_offering && upd_valid === 1'b1 && upd_ready === 1'b1) begin
      model.update_accepted(DIRECTION, current_update.conn, current_update.rec_seq, current_update.next_hdr,
                            current_update.offset, current_update.ghash, current_update.flags, cycle,
                            current_update.bogus);
      update_count++;
      if (!current_update.bogus && current_update.flags[0]) written_ghash[int'(current_update.conn)] = current_update.ghash;
      if (!current_update.bogus && unreleased.exists(int'(current_update.conn))) begin
        unreleased[int'(current_update.conn)]--;
      end
      update_offering = 0;
    end else if (upd_ready === 1'bx || upd_ready === 1'bz) begin
      report_error($sformatf("%s update ready unknown", NAME));
    end
    // Send the updates of one context in the order of its responses, so an
    // update whose delay ran out waits behind an older one of its context.
    // Contexts still pass each other freely.
    if (!update_offering) begin
      foreach (update_queue[i]) begin
        if (update_queue[i].release_cycle <= cycle + 1 && may_send(update_queue[i].conn)
            && !older_update(i)) begin
          current_update = update_queue[i];
          update_queue.delete(i);
          update_offering = 1;
          if (allowance.exists(int'(current_update.conn))) allowance[int'(current_update.conn)]--;
          break;
        end
      end
    end
  endfunction

  function bit may_send(logic [CONN_W-1:0] conn);
    if (!held.exists(int'(conn))) return 1;
    return allowance.exists(int'(conn)) && allowance[int'(conn)] > 0;
  endfunction

  function bit older_update(int place);
    for (int i = 0; i < place; i++) begin
      if (update_queue[i].conn == update_queue[place].conn) return 1;
    end
    return 0;
  endfunction

  // Report a lookup that has waited far beyond any fill and replay.
  function void check_overdue();
    for (int t = 0; t < 16; t++) begin
      if (tag_busy[t] && !tag_overdue[t] && cycle - tag_accept[t] > response_limit) begin
        report_error($sformatf("%s tag %0d (conn 0x%06h) has no response %0d cycles after acceptance",
                               NAME, t, tag_conn[t], cycle - tag_accept[t]));
        tag_overdue[t] = 1;
      end
    end
  endfunction

  // Sample at the falling edge and drive at the rising edge. The bench
  // steps every agent in turn from one process, so the model sees the
  // agents in a fixed order whatever the simulator.
  function void step();
    if (!rst_n) begin
      reset_cycles++;
      engine_reset();
      check_ready_in_reset();
    end else begin
      reset_cycles = 0;
      sample_response();
      drive_lookups();
      drive_updates();
      check_overdue();
    end
  endfunction

  always @(posedge clk) begin
    lkp_valid <= offering;
    lkp_conn <= offering ? current.conn : '0;
    lkp_seq <= offering ? current.seq : '0;
    lkp_len <= offering ? current.len : '0;
    lkp_tag <= offering ? current_tag : '0;
    upd_valid <= update_offering;
    upd_conn <= update_offering ? current_update.conn : '0;
    upd_rec_seq <= update_offering ? current_update.rec_seq : '0;
    upd_next_hdr <= update_offering ? current_update.next_hdr : '0;
    upd_offset <= update_offering ? current_update.offset : '0;
    upd_ghash <= update_offering ? current_update.ghash : '0;
    upd_flags <= update_offering ? current_update.flags : '0;
  end

endmodule
