// Context cache reference model

`timescale 1ns/1ps

package tcc_model_pkg;

  import tcc_pkg::*;

  // error accounting
  int unsigned error_count = 0;
  int unsigned printed_errors = 0;

  function automatic void report_error(string text);
    error_count++;
    if (printed_errors < 60) begin
      printed_errors++;
      $display("ERROR at %0t ps: %s", $time, text);
    end
  endfunction

  // counter registers, by word address
  localparam int COUNTER_FIRST = 4;
  localparam int COUNTER_LAST = 15;
  localparam int HITS = 4;
  localparam int MISSES = 5;
  localparam int EVICTIONS = 6;
  localparam int WRITE_BACKS = 7;
  localparam int UPDATES_DROPPED = 8;
  localparam int RESYNC_STARTS = 9;
  localparam int RESYNC_TAKEN = 10;
  localparam int RESYNC_REFUSED = 11;
  localparam int RESYNC_CONFIRMED = 12;
  localparam int RESYNC_TIMEOUTS = 13;
  localparam int FILLS = 14;
  localparam int RESYNC_RETRIED = 15;

  function automatic string counter_name(int index);
    case (index)
      HITS: return "HITS";
      MISSES: return "MISSES";
      EVICTIONS: return "EVICTIONS";
      WRITE_BACKS: return "WRITE_BACKS";
      UPDATES_DROPPED: return "UPDATES_DROPPED";
      RESYNC_STARTS: return "RESYNC_STARTS";
      RESYNC_TAKEN: return "RESYNC_TAKEN";
      RESYNC_REFUSED: return "RESYNC_REFUSED";
      RESYNC_CONFIRMED: return "RESYNC_CONFIRMED";
      RESYNC_TIMEOUTS: return "RESYNC_TIMEOUTS";
      FILLS: return "FILLS";
      RESYNC_RETRIED: return "RESYNC_RETRIED";
      default: return "?";
    endcase
  endfunction

  // record state fields
  localparam int STATE_RESYNC = 480;
  localparam int STATE_KEY_SIZE = 384;

  // scanner timing
  localparam int CONFIRM_CYCLES = 32;
  localparam int UPDATE_CYCLES = 16;
  localparam int IDLE_UNIT = 256;
  localparam int IDLE_MARGIN = 64;
  localparam int SCANNER_SLOTS = 64;
  localparam int START_QUEUE = 4;
  // Longest a start can hold its place in its bank's queue, from its lookup's
  // response to the scanner's answer. Kept well above the round trip through
  // the start arbiter and the scanner, because a value too low makes the
  // model expect a start that the bank may have dropped.
  localparam int START_HOLD_CYCLES = 24;
  localparam int QUEUE_DEPTH = 8;

  // AES S-box, built from the field inverse
  logic [7:0] sbox_table [256];
  bit sbox_built = 0;

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] x;
    product = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_byte(logic [7:0] b, int n);
    logic [15:0] doubled;
    doubled = {b, b};
    return doubled[15-n -: 8];
  endfunction

  function automatic void build_sbox();
    logic [7:0] inverse;
    for (int v = 0; v < 256; v++) begin
      inverse = 8'h00;
      for (int u = 1; u < 256; u++) begin
        if (v != 0 && gf_multiply(8'(v), 8'(u)) == 8'h01) inverse = 8'(u);
      end
      sbox_table[v] = inverse ^ rotate_byte(inverse, 1) ^ rotate_byte(inverse, 2)
                    ^ rotate_byte(inverse, 3) ^ rotate_byte(inverse, 4) ^ 8'h63;
    end
    sbox_built = 1;
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] w);
    return {sbox_table[w[31:24]], sbox_table[w[23:16]], sbox_table[w[15:8]], sbox_table[w[7:0]]};
  endfunction

  // Expand a key by FIPS-197 section 5.2. Round key r is {w[4r], .., w[4r+3]}
  // and lands in bits 128r+127:128r; unused round keys stay zero.
  function automatic logic [1919:0] round_keys(logic [255:0] key, bit aes256);
    logic [31:0] w [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    logic [1919:0] keys;
    int nk;
    int total;
    if (!sbox_built) build_sbox();
    nk = aes256 ? 8 : 4;
    total = aes256 ? 60 : 44;
    rcon = 8'h01;
    keys = '0;
    for (int i = 0; i < 60; i++) w[i] = 32'h0;
    for (int i = 0; i < nk; i++) w[i] = key[255-32*i -: 32];
    for (int i = nk; i < total; i++) begin
      temp = w[i-1];
      if (i % nk == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = {rcon[6:0], 1'b0} ^ (rcon[7] ? 8'h1b : 8'h00);
      end else if (nk > 6 && i % nk == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i-nk] ^ temp;
    end
    for (int r = 0; r < total / 4; r++) begin
      keys[128*r +: 128] = {w[4*r], w[4*r+1], w[4*r+2], w[4*r+3]};
    end
    return keys;
  endfunction

  function automatic void key_beats(input logic [255:0] key, input logic [127:0] ghash, input bit aes256,
                                    output logic [BEAT_W-1:0] beat0, output logic [BEAT_W-1:0] beat1);
    logic [1919:0] keys;
    keys = round_keys(key, aes256);
    beat0 = keys[1023:0];
    beat1 = {ghash, keys[1919:1024]};
  endfunction

  // Check the expansion against FIPS-197 Appendix A (A.1 and A.3).
  function automatic bit aes_self_test();
    logic [1919:0] keys;
    bit ok;
    ok = 1;
    keys = round_keys({128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h0}, 0);
    if (keys[128*1 +: 128] !== 128'ha0fafe1788542cb123a339392a6c7605) ok = 0;
    if (keys[128*10 +: 128] !== 128'hd014f9a8c9ee2589e13f0cc8b6630ca6) ok = 0;
    if (keys[1919:1408] !== '0) ok = 0;
    keys = round_keys(256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4, 1);
    if (keys[128*2 +: 128] !== 128'h9ba354118e6925afa51a8b5f2067fcde) ok = 0;
    if (keys[128*14 +: 128] !== 128'hfe4890d1e6188d0b046df344706c631e) ok = 0;
    return ok;
  endfunction

  // sideband of a lookup
  function automatic logic [SIDE_W-1:0] sideband_of(logic [STATE_W-1:0] state, bit resync_after);
    logic [SIDE_W-1:0] side;
    side = '0;
    side[95:0] = state[95:0];
    side[159:96] = state[191:128];
    side[175:160] = state[207:192];
    side[207:176] = state[255:224];
    side[208] = state[STATE_KEY_SIZE];
    side[209] = resync_after;
    return side;
  endfunction

  // beat 1 carries the partial GHASH of the same snapshot
  function automatic logic [SIDE_W-1:0] ghash_sideband_of(logic [STATE_W-1:0] state);
    logic [SIDE_W-1:0] side;
    side = '0;
    side[127:0] = state[383:256];
    return side;
  endfunction

  // Tell whether a segment ending at seq_end runs past a position, modulo 2^32.
  function automatic bit runs_past(logic [SEQ_W-1:0] seq_end, logic [SEQ_W-1:0] position);
    logic [SEQ_W-1:0] distance;
    distance = seq_end - position;
    return distance != 0 && !distance[SEQ_W-1];
  endfunction

  function automatic int unsigned context_id(logic [CONN_W-1:0] conn, bit direction);
    return {7'h0, direction, conn};
  endfunction

  function automatic string context_name(logic [CONN_W-1:0] conn, bit direction);
    return $sformatf("%s conn 0x%06h (bank %0d set %0d)", direction ? "TX" : "RX", conn, conn[1:0], conn[6:2]);
  endfunction

  // Name the first differing 128-bit word of two beats.
  function automatic string beat_difference(logic [BEAT_W-1:0] seen, logic [BEAT_W-1:0] expected);
    for (int i = 0; i < 8; i++) begin
      if (seen[128*i +: 128] !== expected[128*i +: 128]) begin
        return $sformatf("word %0d is %032h, expected %032h", i, seen[128*i +: 128], expected[128*i +: 128]);
      end
    end
    return "equal";
  endfunction

  // a change of record state that may land late
  class state_event;
    bit is_confirm;
    bit wait_cancelled;
    bit receive;
    bit undecided;
    logic [RSEQ_W-1:0] rec_seq;
    logic [SEQ_W-1:0] next_hdr;
    logic [OFFSET_W-1:0] offset;
    logic [GHASH_W-1:0] ghash;
    longint accept_cycle;
    longint deadline;

    // An RX update that lands in resync releases its pin and writes nothing,
    // unless it is undecided and taken as written.
    function logic [STATE_W-1:0] apply(logic [STATE_W-1:0] state, bit written_in_resync = 0);
      logic [STATE_W-1:0] result;
      result = state;
      if (is_confirm) begin
        if (!passed(state)) begin
          result[255:224] = next_hdr;
          result[207:192] = '0;
        end
      end else if (!(receive && state[STATE_RESYNC]) || written_in_resync) begin
        result[191:128] = rec_seq;
        result[207:192] = offset;
        result[255:224] = next_hdr;
        result[383:256] = ghash;
      end
      return result;
    endfunction

    // A confirmation behind the flow's expected sequence number writes nothing.
    function bit passed(logic [STATE_W-1:0] state);
      return is_confirm && runs_past(state[479:448], next_hdr);
    endfunction
  endclass

  // One state that the block may hold: the base state it grew from and the
  // undecided updates, by place in the event list, that it took as written.
  class outcome;
    logic [STATE_W-1:0] state;
    int base;
    bit [63:0] written;
  endclass

  // A confirmation on its way into the host's queue. Confirmations made
  // within CONFIRM_CYCLES of each other may enter in either order, so when
  // the queue can overflow, which of them were retried stays open until the
  // host reads the queue.
  class confirmation;
    logic [CONN_W-1:0] conn;
    logic [SEQ_W-1:0] position;
    longint cycle;
    state_event change;
    bit open;
  endclass

  class lookup_record;
    bit direction;
    logic [TAG_W-1:0] tag;
    logic [CONN_W-1:0] conn;
    logic [SEQ_W-1:0] seq;
    logic [LEN_W-1:0] len;
    longint launch_edge;
    longint accept_cycle;
    bit may_miss;
  endclass

  class context_entry;
    logic [CONN_W-1:0] conn;
    bit direction;
    bit resident;
    bit filled;
    int line;
    int generation;
    logic [BEAT_W-1:0] beat0;
    logic [BEAT_W-1:0] beat1;
    logic [STATE_W-1:0] state;
    logic [STATE_W-1:0] alternates[$];
    state_event pending[$];
    longint resync_end;
    bit dirty;
    bit written_back;
    bit write_back_owed;
    logic [STATE_W-1:0] evicted_state;
    logic [STATE_W-1:0] evicted_alternates[$];
    state_event evicted_pending[$];
    lookup_record lookups[$];
    int pins[$];
    bit start_owed;
    bit start_doubtful;
    longint start_held_until;
    longint fill_cycle;
    int fill_requests;
    int responses;
    int last_status;
    logic [SIDE_W-1:0] last_side;
    logic [SIDE_W-1:0] last_ghash_side;
    bit waiting;
    bit commit_sent;
    bit commit_applied;
    logic [RSEQ_W-1:0] commit_record;
    logic [SEQ_W-1:0] commit_position;
    int commit_pins;

    function new(logic [CONN_W-1:0] conn_value, bit direction_value);
      conn = conn_value;
      direction = direction_value;
      resident = 0;
      filled = 0;
      line = -1;
      generation = 0;
      beat0 = '0;
      beat1 = '0;
      state = '0;
      resync_end = -1;
      dirty = 0;
      written_back = 0;
      write_back_owed = 0;
      evicted_state = '0;
      start_owed = 0;
      start_doubtful = 0;
      start_held_until = -1;
      fill_cycle = -1;
      fill_requests = 0;
      responses = 0;
      last_status = -1;
      last_side = '0;
      last_ghash_side = '0;
      waiting = 0;
      commit_sent = 0;
      commit_applied = 0;
      commit_record = '0;
      commit_position = '0;
      commit_pins = 0;
    endfunction
  endclass

  class scanner_slot;
    logic [CONN_W-1:0] conn;
    bit has_chain;
    int chain_length;
    logic [SEQ_W-1:0] next_position;
    bit has_previous;
    logic [SEQ_W-1:0] previous_end;
    logic [31:0] previous_tail;
    longint last_activity;
  endclass

  class tcc_model;
    context_entry contexts[int unsigned];
    int unsigned line_owner[int unsigned];
    int line_set[int unsigned];
    lookup_record outstanding[2][16];
    bit tag_busy[2][16];
    longint unsigned counter[16];
    longint unsigned possible_misses;
    longint unsigned fill_request_total;
    scanner_slot slots[$];
    int scan_chain;
    int scan_idle;
    longint idle_pause_start;
    bit core_in_reset;
    int confirmations_sent;
    bit verbose;
    confirmation queue[$];
    bit confirmed_flow[int unsigned];
    longint start_release[4][$];
    int starts_in_doubt;
    int starts_maybe_dropped;

    function new();
      scan_chain = 3;
      scan_idle = 16'h0100;
      idle_pause_start = -1;
      core_in_reset = 1;
      verbose = 0;
      clear_counters();
      for (int d = 0; d < 2; d++) for (int t = 0; t < 16; t++) tag_busy[d][t] = 0;
    endfunction

    function void clear_counters();
      for (int i = 0; i < 16; i++) counter[i] = 0;
      for (int b = 0; b < 4; b++) start_release[b].delete();
      starts_in_doubt = 0;
      starts_maybe_dropped = 0;
      possible_misses = 0;
      fill_request_total = 0;
    endfunction

    function context_entry entry(logic [CONN_W-1:0] conn, bit direction);
      int unsigned id;
      id = context_id(conn, direction);
      if (!contexts.exists(id)) contexts[id] = new(conn, direction);
      return contexts[id];
    endfunction

    function bit is_resident(logic [CONN_W-1:0] conn, bit direction);
      context_entry ctx;
      ctx = entry(conn, direction);
      return ctx.resident && ctx.filled;
    endfunction

    // Give the state as the last answered lookup left it, with every event
    // applied and undecided updates taken as not written. Its resync flag and
    // expected sequence number hold whichever way they went.
    function logic [STATE_W-1:0] latest_state(logic [CONN_W-1:0] conn, bit direction);
      context_entry ctx;
      logic [STATE_W-1:0] state;
      ctx = entry(conn, direction);
      state = ctx.state;
      foreach (ctx.pending[i]) state = ctx.pending[i].apply(state);
      return state;
    endfunction

    // outcomes of undecided updates
    function void keep_outcome(inout outcome list[$], input logic [STATE_W-1:0] state, input int base,
                               input bit [63:0] written);
      outcome fresh;
      foreach (list[i]) if (list[i].state === state) return;
      fresh = new();
      fresh.state = state;
      fresh.base = base;
      fresh.written = written;
      list.push_back(fresh);
    endfunction

    function void start_outcomes(output outcome list[$], input logic [STATE_W-1:0] bases[$]);
      list.delete();
      foreach (bases[b]) keep_outcome(list, bases[b], b, '0);
    endfunction

    // Apply event number place to every outcome. An undecided update splits
    // each outcome in two, written first as not written; equal states are
    // kept once, so the list stays short. The first outcome is always the one
    // from the first base with every undecided update not written.
    function void advance_outcomes(inout outcome list[$], input state_event change, input int place);
      outcome next[$];
      if (change.undecided && place >= 64) begin
        report_error($sformatf("model: undecided update at place %0d of an event list, beyond 64", place));
      end
      foreach (list[i]) begin
        keep_outcome(next, change.apply(list[i].state), list[i].base, list[i].written);
        if (change.undecided && place < 64) begin
          keep_outcome(next, change.apply(list[i].state, 1), list[i].base, list[i].written | (64'h1 << place));
        end
      end
      list = next;
    endfunction

    function void context_bases(context_entry ctx, output logic [STATE_W-1:0] bases[$]);
      bases.delete();
      bases.push_back(ctx.state);
      foreach (ctx.alternates[i]) bases.push_back(ctx.alternates[i]);
    endfunction

    function int pins_held(logic [CONN_W-1:0] conn, bit direction);
      context_entry ctx;
      ctx = entry(conn, direction);
      return ctx.pins.size();
    endfunction

    function int outstanding_lookups();
      int count;
      count = 0;
      for (int d = 0; d < 2; d++) for (int t = 0; t < 16; t++) count += tag_busy[d][t];
      return count;
    endfunction

    function int write_backs_owed();
      int count;
      count = 0;
      foreach (contexts[id]) count += contexts[id].write_back_owed;
      return count;
    endfunction

    function bit has_slot(logic [CONN_W-1:0] conn);
      return find_slot(conn) >= 0;
    endfunction

    // resets and configuration
    function void core_reset();
      foreach (contexts[id]) begin
        contexts[id].resident = 0;
        contexts[id].filled = 0;
        contexts[id].pending.delete();
        contexts[id].alternates.delete();
        contexts[id].evicted_pending.delete();
        contexts[id].evicted_alternates.delete();
        contexts[id].lookups.delete();
        contexts[id].pins.delete();
        contexts[id].dirty = 0;
        contexts[id].written_back = 0;
        contexts[id].write_back_owed = 0;
        contexts[id].start_owed = 0;
        contexts[id].start_doubtful = 0;
        contexts[id].waiting = 0;
        contexts[id].commit_sent = 0;
        contexts[id].commit_applied = 0;
        contexts[id].commit_pins = 0;
      end
      line_owner.delete();
      queue.delete();
      for (int d = 0; d < 2; d++) for (int t = 0; t < 16; t++) tag_busy[d][t] = 0;
      slots.delete();
      clear_counters();
      core_in_reset = 1;
    endfunction

    function void core_released();
      core_in_reset = 0;
    endfunction

    function void apb_reset(longint cycle = 0);
      scan_chain = 3;
      configure_idle(16'h0100, cycle);
    endfunction

    // Slots keep the idle time counted before SCAN_IDLE was written 0, so
    // the time at 0 is added to each slot's last activity. A slot touched
    // meanwhile counts from the new value.
    function void configure_idle(int value, longint cycle);
      if (scan_idle != 0 && value == 0) begin
        expire_idle(cycle);
        idle_pause_start = cycle;
      end
      if (scan_idle == 0 && value != 0 && idle_pause_start >= 0) begin
        foreach (slots[i]) begin
          if (slots[i].last_activity <= idle_pause_start) slots[i].last_activity += cycle - idle_pause_start;
          else slots[i].last_activity = cycle;
        end
        idle_pause_start = -1;
      end
      scan_idle = value;
    endfunction

    // lookups
    function void lookup_accepted(bit direction, logic [TAG_W-1:0] tag, logic [CONN_W-1:0] conn,
                                  logic [SEQ_W-1:0] seq, logic [LEN_W-1:0] len,
                                  longint launch_edge, longint accept_cycle);
      lookup_record lookup;
      context_entry ctx;
      if (tag_busy[direction][tag]) begin
        report_error($sformatf("%s tag %0d reused while outstanding", direction ? "TX" : "RX", tag));
      end
      lookup = new();
      lookup.direction = direction;
      lookup.tag = tag;
      lookup.conn = conn;
      lookup.seq = seq;
      lookup.len = len;
      lookup.launch_edge = launch_edge;
      lookup.accept_cycle = accept_cycle;
      ctx = entry(conn, direction);
      lookup.may_miss = !(ctx.resident && ctx.filled);
      if (ctx.lookups.size() > 0 && ctx.lookups[$].may_miss) lookup.may_miss = 1;
      ctx.lookups.push_back(lookup);
      outstanding[direction][tag] = lookup;
      tag_busy[direction][tag] = 1;
    endfunction

    function void predict(bit direction, logic [STATE_W-1:0] state, logic [SEQ_W-1:0] seq,
                          output logic [STATUS_W-1:0] status, output bit resync_after);
      if (direction) begin
        status = ST_HIT;
        resync_after = state[STATE_RESYNC];
      end else if (state[STATE_RESYNC]) begin
        status = ST_RESYNC;
        resync_after = 1;
      end else if (seq != state[479:448]) begin
        status = ST_OUT_OF_ORDER;
        resync_after = 1;
      end else begin
        status = ST_HIT;
        resync_after = 0;
      end
    endfunction

    // Check one response. Responses of different contexts may come in any
    // order, so only the order within the context is held. Pending updates
    // and confirmations may or may not have landed unless their deadline has
    // passed, so the state after each prefix of them is tried.
    function void check_response(bit direction, logic [TAG_W-1:0] tag, logic [STATUS_W-1:0] status,
                                 logic [BEAT_W-1:0] data0, logic [SIDE_W-1:0] side,
                                 logic [BEAT_W-1:0] data1, logic [SIDE_W-1:0] side1, longint cycle);
      lookup_record lookup;
      context_entry ctx;
      logic [STATE_W-1:0] bases[$];
      outcome candidates[$];
      outcome chosen;
      logic [STATE_W-1:0] first_candidate;
      logic [STATUS_W-1:0] expected_status;
      logic [STATUS_W-1:0] first_status;
      bit resync_after;
      bit first_resync;
      int required;
      int matched;
      string name;

      if (!tag_busy[direction][tag]) begin
        report_error($sformatf("%s response with tag %0d, which is not outstanding", direction ? "TX" : "RX", tag));
        return;
      end
      lookup = outstanding[direction][tag];
      tag_busy[direction][tag] = 0;
      ctx = entry(lookup.conn, direction);
      name = context_name(lookup.conn, direction);
      counter[HITS]++;
      expire_idle(lookup.accept_cycle);
      if (lookup.may_miss || ctx.fill_cycle > lookup.accept_cycle) possible_misses++;

      // acceptance order within the context
      if (ctx.lookups.size() == 0 || ctx.lookups[0] != lookup) begin
        report_error($sformatf("%s tag %0d: response overtakes an earlier lookup of %s", direction ? "TX" : "RX", tag, name));
        foreach (ctx.lookups[i]) if (ctx.lookups[i] == lookup) ctx.lookups.delete(i);
      end else begin
        void'(ctx.lookups.pop_front());
      end

      if (!(ctx.resident && ctx.filled)) begin
        report_error($sformatf("%s tag %0d answered while %s is not filled in the cache", direction ? "TX" : "RX", tag, name));
        return;
      end
      if (ctx.written_back) begin
        report_error($sformatf("%s tag %0d answered after %s was written back", direction ? "TX" : "RX", tag, name));
      end

      // keys
      if (data0 !== ctx.beat0) begin
        report_error($sformatf("%s tag %0d %s beat 0 keys: %s", direction ? "TX" : "RX", tag, name, beat_difference(data0, ctx.beat0)));
      end
      if (data1 !== ctx.beat1) begin
        report_error($sformatf("%s tag %0d %s beat 1 keys: %s", direction ? "TX" : "RX", tag, name, beat_difference(data1, ctx.beat1)));
      end

      // status and sideband, from each outcome of the undecided updates
      required = 0;
      foreach (ctx.pending[i]) if (ctx.pending[i].deadline <= lookup.accept_cycle) required = i + 1;
      matched = -1;
      context_bases(ctx, bases);
      start_outcomes(candidates, bases);
      for (int k = 0; k <= ctx.pending.size() && matched < 0; k++) begin
        if (k > 0) advance_outcomes(candidates, ctx.pending[k-1], k - 1);
        if (k < required) continue;
        foreach (candidates[c]) begin
          predict(direction, candidates[c].state, lookup.seq, expected_status, resync_after);
          if (k == required && c == 0) begin
            first_candidate = candidates[c].state;
            first_status = expected_status;
            first_resync = resync_after;
            chosen = candidates[c];
          end
          if (matched < 0 && status === expected_status && side === sideband_of(candidates[c].state, resync_after)
              && side1 === ghash_sideband_of(candidates[c].state)) begin
            matched = k;
            chosen = candidates[c];
          end
        end
      end
      if (matched < 0 && response_after_commit(ctx, lookup, status, side, side1)) begin
        matched = 0;
        chosen = new();
        chosen.state = ctx.state;
        chosen.base = 0;
        chosen.written = '0;
        bases.delete();
        bases.push_back(ctx.state);
      end
      if (matched < 0) begin
        report_error($sformatf("%s tag %0d %s seq 0x%08h: status %0d side %064h beat 1 %032h, expected status %0d side %064h beat 1 %032h",
                               direction ? "TX" : "RX", tag, name, lookup.seq, status, side, side1[127:0],
                               first_status, sideband_of(first_candidate, first_resync),
                               first_candidate[383:256]));
        matched = required;
      end

      // Commit the events the block has shown, settling the undecided
      // updates among them as it showed them, then the lookup's own change.
      ctx.state = bases[chosen.base];
      ctx.alternates.delete();
      for (int k = 0; k < matched; k++) begin
        land_event(ctx, chosen.written[k]);
      end
      predict(direction, ctx.state, lookup.seq, expected_status, resync_after);
      if (!direction) begin
        ctx.state[479:448] = lookup.seq + SEQ_W'(lookup.len);
        ctx.state[STATE_RESYNC] = resync_after;
        ctx.dirty = 1;
        if (expected_status == ST_OUT_OF_ORDER || (expected_status == ST_RESYNC && ctx.start_owed)) begin
          queue_start(lookup.conn, cycle);
        end

        // Updates near a lookup that puts the flow into resync stay undecided
        // until a response or the write-back shows whether they were written.
        // The window ends UPDATE_CYCLES after acceptance or with beat 0,
        // whichever is later, because a lookup held in its bank's queue or
        // behind a fill acts late. An update in the beat 0 cycle counts as
        // inside the window.
        if (expected_status == ST_OUT_OF_ORDER) begin
          ctx.resync_end = lookup.accept_cycle + UPDATE_CYCLES;
          if (cycle + 1 > ctx.resync_end) ctx.resync_end = cycle + 1;
          foreach (ctx.pending[i]) begin
            if (!ctx.pending[i].is_confirm && ctx.pending[i].receive
                && ctx.pending[i].accept_cycle < ctx.resync_end
                && lookup.accept_cycle - ctx.pending[i].accept_cycle < UPDATE_CYCLES) begin
              ctx.pending[i].undecided = 1;
            end
          end
        end

        // A segment past the confirmed position ends the wait, and the next
        // lookup sends a new start.
        if (ctx.waiting && runs_past(lookup.seq + SEQ_W'(lookup.len), ctx.state[255:224])) begin
          ctx.waiting = 0;
          ctx.start_owed = 1;
          if (verbose) $display("  model %0d: %s passes its confirmed position", cycle, name);
        end
      end
      if (verbose) begin
        $display("  model %0d: %s tag %0d %s status %0d, %0d events pending", cycle, direction ? "TX" : "RX", tag,
                 name, expected_status, ctx.pending.size());
      end
      ctx.pins.push_back(ctx.generation);
      ctx.responses++;
      ctx.last_status = status;
      ctx.last_side = side;
      ctx.last_ghash_side = side1;
    endfunction

    // Apply the oldest pending event; a confirmation makes the line wait.
    // One that the flow's expected sequence number has passed is dropped and
    // acts as a restart.
    function void land_event(context_entry ctx, bit written_in_resync = 0);
      state_event change;
      change = ctx.pending.pop_front();
      if (change.passed(ctx.state)) begin
        counter[UPDATES_DROPPED]++;
        ctx.waiting = 0;
        if (ctx.state[STATE_RESYNC]) ctx.start_owed = 1;
        if (verbose) $display("  model: confirmation of conn 0x%06h at 0x%08h lands behind the flow", ctx.conn,
                              change.next_hdr);
      end else if (change.is_confirm && !change.wait_cancelled) begin
        ctx.waiting = 1;
      end
      ctx.state = change.apply(ctx.state, written_in_resync);
    endfunction

    function bit waits_after_pending(context_entry ctx, logic [STATE_W-1:0] state);
      bit waits;
      waits = ctx.waiting;
      foreach (ctx.pending[i]) begin
        if (ctx.pending[i].passed(state)) waits = 0;
        else if (ctx.pending[i].is_confirm && !ctx.pending[i].wait_cancelled) waits = 1;
        state = ctx.pending[i].apply(state);
      end
      return waits;
    endfunction

    function logic [STATE_W-1:0] committed_state(context_entry ctx, logic [STATE_W-1:0] state);
      state[191:128] = ctx.commit_record;
      state[255:224] = ctx.commit_position;
      state[207:192] = '0;
      state[STATE_RESYNC] = 1'b0;
      return state;
    endfunction

    // Write a commit into a context that waits at its position. The pins
    // held now belong to responses sent before the commit, and their updates
    // write nothing.
    function void apply_commit(context_entry ctx);
      ctx.state = committed_state(ctx, ctx.state);
      foreach (ctx.alternates[i]) ctx.alternates[i] = committed_state(ctx, ctx.alternates[i]);
      ctx.commit_pins = ctx.pins.size();
      ctx.resync_end = -1;
      ctx.waiting = 0;
      ctx.dirty = 1;
      ctx.commit_applied = 1;
    endfunction

    // Try a response against the commit on its way: every pending event
    // lands first, then the commit, then the lookup. Returns 1 and keeps
    // that order when the response shows it.
    function bit response_after_commit(context_entry ctx, lookup_record lookup, logic [STATUS_W-1:0] status,
                                       logic [SIDE_W-1:0] side, logic [SIDE_W-1:0] side1);
      logic [STATE_W-1:0] bases[$];
      outcome candidates[$];
      logic [STATE_W-1:0] state;
      logic [STATUS_W-1:0] expected_status;
      bit resync_after;
      if (!ctx.commit_sent || ctx.commit_applied || lookup.direction) return 0;
      context_bases(ctx, bases);
      start_outcomes(candidates, bases);
      foreach (ctx.pending[i]) advance_outcomes(candidates, ctx.pending[i], i);
      foreach (candidates[c]) begin
        if (!waits_after_pending(ctx, bases[candidates[c].base])) continue;
        if (candidates[c].state[255:224] != ctx.commit_position) continue;
        state = committed_state(ctx, candidates[c].state);
        predict(1'b0, state, lookup.seq, expected_status, resync_after);
        if (status === expected_status && side === sideband_of(state, resync_after)
            && side1 === ghash_sideband_of(state)) begin
          ctx.state = bases[candidates[c].base];
          ctx.alternates.delete();
          for (int k = 0; ctx.pending.size() > 0; k++) land_event(ctx, candidates[c].written[k]);
          apply_commit(ctx);
          if (verbose) $display("  model: commit of conn 0x%06h lands before tag %0d", ctx.conn, lookup.tag);
          return 1;
        end
      end
      return 0;
    endfunction

    // updates
    function void update_accepted(bit direction, logic [CONN_W-1:0] conn, logic [RSEQ_W-1:0] rec_seq,
                                  logic [SEQ_W-1:0] next_hdr, logic [OFFSET_W-1:0] offset,
                                  logic [GHASH_W-1:0] ghash, logic [FLAGS_W-1:0] flags,
                                  longint cycle, bit expect_drop);
      context_entry ctx;
      state_event change;
      int generation;
      ctx = entry(conn, direction);
      if (!(ctx.resident && ctx.filled) || ctx.pins.size() == 0) begin
        if (!expect_drop) begin
          report_error($sformatf("update for %s finds it not cached or unpinned: a pinned context was evicted",
                                 context_name(conn, direction)));
        end
        counter[UPDATES_DROPPED]++;
        return;
      end
      if (expect_drop) begin
        report_error($sformatf("bench sent an unpinned update to %s while it holds pins", context_name(conn, direction)));
        return;
      end
      generation = ctx.pins.pop_front();
      if (generation != ctx.generation) begin
        report_error($sformatf("%s was evicted and filled again while pinned", context_name(conn, direction)));
      end
      if (ctx.written_back) begin
        report_error($sformatf("update for %s after its write-back: it was evicted while pinned", context_name(conn, direction)));
      end
      if (!direction && ctx.commit_pins > 0) begin
        ctx.commit_pins--;
        if (verbose) $display("  model %0d: update of %s owed from before its commit writes nothing", cycle,
                              context_name(conn, direction));
        return;
      end
      if (flags[0]) begin
        change = new();
        change.is_confirm = 0;
        change.rec_seq = rec_seq;
        change.next_hdr = next_hdr;
        change.offset = offset;
        change.ghash = ghash;
        change.receive = !direction;
        change.accept_cycle = cycle;
        change.deadline = cycle + UPDATE_CYCLES;
        change.undecided = !direction && cycle < ctx.resync_end;
        ctx.pending.push_back(change);
        ctx.dirty = 1;
      end
    endfunction

    // context link
    function void fill_request(logic [CONN_W-1:0] conn, bit direction, int line, longint cycle);
      context_entry ctx;
      context_entry victim;
      int unsigned place;
      int lines_in_set;
      ctx = entry(conn, direction);
      place = conn[1:0] * 128 + line;
      fill_request_total++;
      if (ctx.resident) begin
        report_error($sformatf("fill request for %s, which is already cached", context_name(conn, direction)));
        return;
      end
      if (ctx.write_back_owed) begin
        report_error($sformatf("fill request for %s before its write-back left", context_name(conn, direction)));
      end
      if (ctx.lookups.size() == 0) begin
        report_error($sformatf("fill request for %s with no lookup waiting", context_name(conn, direction)));
      end
      if (line_set.exists(place) && line_set[place] != conn[6:2]) begin
        report_error($sformatf("line %0d of bank %0d used for sets %0d and %0d", line, conn[1:0], line_set[place], conn[6:2]));
      end
      line_set[place] = conn[6:2];
      lines_in_set = 0;
      foreach (line_set[p]) if (p / 128 == conn[1:0] && line_set[p] == conn[6:2]) lines_in_set++;
      if (lines_in_set > WAYS) begin
        report_error($sformatf("bank %0d set %0d uses %0d lines", conn[1:0], conn[6:2], lines_in_set));
      end
      if (line_owner.exists(place)) begin
        victim = contexts[line_owner[place]];
        if (!victim.filled) begin
          report_error($sformatf("%s evicts %s while its fill is in flight", context_name(conn, direction),
                                 context_name(victim.conn, victim.direction)));
        end
        if (victim.pins.size() > 0) begin
          report_error($sformatf("%s evicts %s, which holds %0d pins", context_name(conn, direction),
                                 context_name(victim.conn, victim.direction), victim.pins.size()));
        end
        counter[EVICTIONS]++;
        evict(victim, cycle);
      end
      line_owner[place] = context_id(conn, direction);
      ctx.resident = 1;
      ctx.filled = 0;
      ctx.commit_pins = 0;
      ctx.line = line;
      ctx.generation++;
      ctx.fill_requests++;
      if (verbose) $display("  model %0d: fill request %s line %0d", cycle, context_name(conn, direction), line);
    endfunction

    function void evict(context_entry victim, longint cycle);
      int slot;

      // A start that may still wait in the bank's queue is dropped with its
      // line and never counted, so hold it in doubt from below.
      if (!victim.direction && !victim.start_doubtful && cycle < victim.start_held_until) starts_maybe_dropped++;
      victim.resident = 0;
      victim.filled = 0;
      if (victim.written_back) begin
        victim.written_back = 0;
      end else if (victim.dirty) begin
        victim.write_back_owed = 1;
        victim.evicted_state = victim.state;
        victim.evicted_alternates = victim.alternates;
        victim.evicted_pending = victim.pending;
      end
      victim.pending.delete();
      victim.alternates.delete();
      victim.start_owed = 0;
      victim.start_doubtful = 0;
      victim.waiting = 0;
      victim.commit_pins = 0;
      if (!victim.direction) begin
        slot = find_slot(victim.conn);
        if (slot >= 0) slots.delete(slot);
      end
    endfunction

    // Match written-back state. Every update was applied before eviction
    // because it held a pin; a confirmation may have been dropped.
    function void check_written_state(context_entry ctx, logic [STATE_W-1:0] bases[$], state_event events[$],
                                       logic [STATE_W-1:0] data);
      outcome candidates[$];
      logic [STATE_W-1:0] expected;
      int required;
      int matched;
      required = 0;
      foreach (events[i]) if (!events[i].is_confirm) required = i + 1;
      matched = -1;
      start_outcomes(candidates, bases);
      for (int k = 0; k <= events.size() && matched < 0; k++) begin
        if (k > 0) advance_outcomes(candidates, events[k-1], k - 1);
        if (k < required) continue;
        foreach (candidates[c]) if (matched < 0 && candidates[c].state === data) matched = k;
      end
      if (matched < 0) begin
        expected = bases[0];
        foreach (events[i]) expected = events[i].apply(expected);
        report_error($sformatf("write-back of %s: state %0128h, expected %0128h",
                               context_name(ctx.conn, ctx.direction), data, expected));
        return;
      end
      for (int k = matched; k < events.size(); k++) counter[UPDATES_DROPPED] += events[k].is_confirm;
    endfunction

    // The order of a victim's write-back and the fill request that replaced
    // it is free, so a write-back of a context still cached is taken as the
    // first half of its eviction.
    function void write_back(logic [CONN_W-1:0] conn, bit direction, logic [STATE_W-1:0] data, longint cycle);
      context_entry ctx;
      logic [STATE_W-1:0] bases[$];
      ctx = entry(conn, direction);
      counter[WRITE_BACKS]++;
      if (ctx.write_back_owed) begin
        bases.push_back(ctx.evicted_state);
        foreach (ctx.evicted_alternates[i]) bases.push_back(ctx.evicted_alternates[i]);
        check_written_state(ctx, bases, ctx.evicted_pending, data);
        ctx.write_back_owed = 0;
        ctx.evicted_pending.delete();
        ctx.evicted_alternates.delete();
        ctx.state = data;
      end else if (ctx.resident && ctx.filled && !ctx.written_back) begin
        if (!ctx.dirty) begin
          report_error($sformatf("write-back of %s, whose state did not change", context_name(conn, direction)));
        end
        context_bases(ctx, bases);
        check_written_state(ctx, bases, ctx.pending, data);
        ctx.written_back = 1;
      end else begin
        report_error($sformatf("unexpected write-back of %s", context_name(conn, direction)));
      end
      if (verbose) $display("  model %0d: write-back %s", cycle, context_name(conn, direction));
    endfunction

    function void fill_delivered(logic [CONN_W-1:0] conn, bit direction, int line,
                                 logic [LINK_W-1:0] key_beat, logic [LINK_W-1:0] state_beat, longint cycle);
      context_entry ctx;
      bit aes256;
      ctx = entry(conn, direction);
      if (!ctx.resident || ctx.filled || ctx.line != line) begin
        report_error($sformatf("fill of %s line %0d does not answer a request", context_name(conn, direction), line));
        return;
      end
      aes256 = key_beat[384];
      key_beats(key_beat[255:0], key_beat[383:256], aes256, ctx.beat0, ctx.beat1);
      ctx.state = state_beat;
      ctx.state[STATE_KEY_SIZE] = aes256;
      ctx.state[223:208] = '0;
      ctx.alternates.delete();
      ctx.resync_end = -1;
      ctx.pending.delete();
      ctx.dirty = 0;
      ctx.filled = 1;
      ctx.fill_cycle = cycle;
      ctx.start_owed = !direction && ctx.state[STATE_RESYNC];
      ctx.waiting = 0;
      ctx.commit_pins = 0;
      counter[FILLS]++;
    endfunction

    // scanner
    function int find_slot(logic [CONN_W-1:0] conn);
      foreach (slots[i]) if (slots[i].conn == conn) return i;
      return -1;
    endfunction

    function int chain_target();
      return (scan_chain == 0) ? 1 : scan_chain;
    endfunction

    // Free slots idle beyond the limit. The block counts idle time in units
    // of 256 cycles, so a slot is only taken as freed once the margin passes.
    function void expire_idle(longint cycle);
      longint limit;
      if (scan_idle == 0) return;
      limit = longint'(scan_idle) * IDLE_UNIT + IDLE_MARGIN;
      for (int i = slots.size() - 1; i >= 0; i--) begin
        if (cycle - slots[i].last_activity >= limit) begin
          if (verbose) $display("  model %0d: slot of conn 0x%06h idles out", cycle, slots[i].conn);
          counter[RESYNC_TIMEOUTS]++;
          restart(slots[i].conn, cycle);
          slots.delete(i);
        end
      end
    endfunction

    // Count the starts that may still hold a place in a bank's queue. The
    // places drain one at a time, so each start is taken to hold its place
    // until START_HOLD_CYCLES after the later of its own lookup and the
    // previous start's release.
    function int starts_held(int bank, longint cycle);
      while (start_release[bank].size() > 0 && start_release[bank][0] <= cycle) void'(start_release[bank].pop_front());
      return start_release[bank].size();
    endfunction

    function int start_hold_remaining(int bank, longint cycle);
      if (starts_held(bank, cycle) == 0) return 0;
      return int'(start_release[bank][$] - cycle);
    endfunction

    // Send a start through its bank's queue. With fewer than four queued and
    // one outstanding the start surely finds a place. Otherwise it may have
    // been dropped, so the flow is held in doubt, out of the counters, until
    // its next RX lookup, which sends it in either case.
    function void queue_start(logic [CONN_W-1:0] conn, longint cycle);
      context_entry ctx;
      int bank;
      int held;
      longint freed;
      ctx = entry(conn, 0);
      bank = int'(conn[1:0]);
      held = starts_held(bank, cycle);
      freed = (held > 0) ? start_release[bank][$] : cycle;
      start_release[bank].push_back(freed + START_HOLD_CYCLES);
      ctx.start_held_until = freed + START_HOLD_CYCLES;
      if (held <= START_QUEUE) begin
        scanner_start(conn, cycle);
        return;
      end

      if (!ctx.start_doubtful) starts_in_doubt++;
      ctx.start_doubtful = 1;
      ctx.start_owed = 1;
      $display("  model %0d: start of conn 0x%06h may find bank %0d's queue full", cycle, conn, bank);
    endfunction

    // Check a start counter read from the block. A start in doubt was either
    // sent, and then taken or refused, or dropped uncounted.
    function bit start_count_matches(int index, logic [31:0] data);
      longint unsigned low;
      low = counter[index];
      if (index == RESYNC_STARTS || index == RESYNC_TAKEN || index == RESYNC_REFUSED) begin
        return longint'(data) + longint'(starts_maybe_dropped) >= longint'(low[31:0])
               && longint'(data) <= longint'(low) + starts_in_doubt;
      end
      return data === low[31:0];
    endfunction

    function void scanner_start(logic [CONN_W-1:0] conn, longint cycle);
      int slot;
      scanner_slot fresh;
      context_entry ctx;
      ctx = entry(conn, 0);
      expire_idle(cycle);
      if (ctx.start_doubtful) starts_in_doubt--;
      ctx.start_doubtful = 0;
      counter[RESYNC_STARTS]++;
      slot = find_slot(conn);
      if (slot >= 0) begin
        slots[slot].has_chain = 0;
        slots[slot].last_activity = cycle;
        counter[RESYNC_TAKEN]++;
        ctx.start_owed = 0;
      end else if (slots.size() < SCANNER_SLOTS) begin
        fresh = new();
        fresh.conn = conn;
        fresh.has_chain = 0;
        fresh.chain_length = 0;
        fresh.next_position = '0;
        fresh.has_previous = 0;
        fresh.previous_end = '0;
        fresh.previous_tail = '0;
        fresh.last_activity = cycle;
        slots.push_back(fresh);
        counter[RESYNC_TAKEN]++;
        ctx.start_owed = 0;
      end else begin
        counter[RESYNC_REFUSED]++;
        ctx.start_owed = 1;
      end
      if (verbose) $display("  model %0d: resync start conn 0x%06h, %0d slots in use", cycle, conn, slots.size());
    endfunction

    function void confirm(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] position, longint cycle);
      context_entry ctx;
      state_event change;
      confirmation entered;
      logic [STATE_W-1:0] state;
      ctx = entry(conn, 0);
      counter[RESYNC_CONFIRMED]++;
      confirmations_sent++;
      confirmed_flow[int'(conn)] = 1;
      if (verbose) $display("  model %0d: confirm conn 0x%06h at 0x%08h", cycle, conn, position);

      entered = new();
      entered.conn = conn;
      entered.position = position;
      entered.cycle = cycle;
      entered.open = 0;
      // A flow out of resync drops its confirmation, which still enters the queue.
      state = latest_state(conn, 0);
      if (ctx.resident && ctx.filled && state[STATE_RESYNC]) begin
        change = new();
        change.is_confirm = 1;
        change.next_hdr = position;
        change.deadline = cycle + CONFIRM_CYCLES;
        entered.change = change;
      end

      // room in the queue whatever the order
      if (queue.size() < QUEUE_DEPTH) begin
        queue.push_back(entered);
        land_confirmation(entered);
        return;
      end

      // The queue may be full, so this one or a recent one is retried.
      entered.open = 1;
      queue.push_back(entered);
      foreach (queue[i]) begin
        if (!queue[i].open && cycle - queue[i].cycle <= CONFIRM_CYCLES) reopen(queue[i]);
      end
    endfunction

    function void land_confirmation(confirmation entered);
      context_entry ctx;
      ctx = entry(entered.conn, 0);
      if (entered.change == null) counter[UPDATES_DROPPED]++;
      else ctx.pending.push_back(entered.change);
    endfunction

    // Take back a confirmation's effect until the queue shows whether it
    // entered. One that a lookup has already shown stays entered.
    function void reopen(confirmation entered);
      context_entry ctx;
      ctx = entry(entered.conn, 0);
      if (entered.change == null) begin
        counter[UPDATES_DROPPED]--;
        entered.open = 1;
        return;
      end
      foreach (ctx.pending[i]) begin
        if (ctx.pending[i] == entered.change) begin
          ctx.pending.delete(i);
          entered.open = 1;
          return;
        end
      end
    endfunction

    // The host read an entry: find it among the confirmations that can be
    // oldest and remove it. Returns 0 when none matches.
    function bit take_confirmation(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] position);
      confirmation entered;
      foreach (queue[i]) begin
        if (queue[i].conn == conn && queue[i].position == position
            && queue[i].cycle - queue[0].cycle <= CONFIRM_CYCLES) begin
          entered = queue[i];
          queue.delete(i);
          if (entered.open) land_confirmation(entered);
          return 1;
        end
      end
      return 0;
    endfunction

    // The host found the queue empty: every open confirmation was retried.
    // Returns the number of entered ones the block has lost.
    function int settle_confirmations(longint cycle);
      int missing;
      missing = 0;
      foreach (queue[i]) begin
        if (queue[i].open) begin
          counter[RESYNC_RETRIED]++;
          restart(queue[i].conn, cycle);
        end else begin
          missing++;
        end
      end
      queue.delete();
      return missing;
    endfunction

    // A restart makes a resident line in resync send a new start on its next
    // RX lookup and stop waiting. Confirmations still in flight land without
    // a wait.
    function void restart(logic [CONN_W-1:0] conn, longint cycle);
      context_entry ctx;
      logic [STATE_W-1:0] state;
      ctx = entry(conn, 0);
      if (!(ctx.resident && ctx.filled)) return;
      state = latest_state(conn, 0);
      if (!state[STATE_RESYNC]) return;
      ctx.start_owed = 1;
      ctx.waiting = 0;
      foreach (ctx.pending[i]) ctx.pending[i].wait_cancelled = 1;
      if (verbose) $display("  model %0d: restart conn 0x%06h", cycle, conn);
    endfunction

    // The host has begun a commit. Until commit() is called, a lookup of
    // the flow may see it or not, and the model follows the response.
    function void commit_sent(logic [CONN_W-1:0] conn, logic [RSEQ_W-1:0] record, logic [SEQ_W-1:0] position);
      context_entry ctx;
      ctx = entry(conn, 0);
      ctx.commit_sent = 1;
      ctx.commit_applied = 0;
      ctx.commit_record = record;
      ctx.commit_position = position;
    endfunction

    // The host's commit of a record number, taken when every earlier event
    // has landed. Undecided updates that no response has shown are landed
    // as not written, and the states they could have left are kept as
    // alternates for the next response or write-back to choose from.
    function void commit(logic [CONN_W-1:0] conn, logic [RSEQ_W-1:0] record, logic [SEQ_W-1:0] position,
                         longint cycle);
      context_entry ctx;
      logic [STATE_W-1:0] bases[$];
      outcome candidates[$];
      ctx = entry(conn, 0);
      ctx.commit_sent = 0;
      if (ctx.commit_applied) begin
        ctx.commit_applied = 0;
        if (verbose) $display("  model %0d: commit conn 0x%06h at 0x%08h, shown by a lookup", cycle, conn, position);
        return;
      end
      context_bases(ctx, bases);
      start_outcomes(candidates, bases);
      foreach (ctx.pending[i]) advance_outcomes(candidates, ctx.pending[i], i);
      while (ctx.pending.size() > 0) land_event(ctx);
      ctx.alternates.delete();
      for (int c = 1; c < candidates.size(); c++) ctx.alternates.push_back(candidates[c].state);
      if (!(ctx.resident && ctx.filled) || !ctx.waiting || ctx.state[255:224] != position) begin
        counter[UPDATES_DROPPED]++;
        if (verbose) $display("  model %0d: commit conn 0x%06h at 0x%08h dropped", cycle, conn, position);
        return;
      end
      ctx.commit_record = record;
      ctx.commit_position = position;
      apply_commit(ctx);
      ctx.commit_applied = 0;
      if (verbose) $display("  model %0d: commit conn 0x%06h at 0x%08h", cycle, conn, position);
    endfunction

    function void payload_word(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] seq, int bytes,
                               logic [PAY_W-1:0] data, longint cycle);
      int slot;
      scanner_slot flow;
      logic [7:0] window [68];
      int window_length;
      logic [SEQ_W-1:0] window_start;
      logic [SEQ_W-1:0] word_end;
      int target;
      bit broke;
      bit done;
      int offset;
      int length;

      if (core_in_reset) return;
      expire_idle(cycle);
      slot = find_slot(conn);
      if (slot < 0) return;
      flow = slots[slot];
      flow.last_activity = cycle;
      target = chain_target();

      // bytes checkable in this word, with the tail of a contiguous previous word
      window_length = 0;
      if (flow.has_previous && flow.previous_end == seq) begin
        for (int i = 0; i < 4; i++) window[i] = flow.previous_tail[8*i +: 8];
        window_length = 4;
        window_start = seq - 4;
      end else begin
        window_start = seq;
      end
      for (int i = 0; i < bytes; i++) window[window_length + i] = data[8*i +: 8];
      window_length += bytes;
      word_end = seq + SEQ_W'(bytes);

      broke = 0;
      done = 0;
      if (!flow.has_chain) begin
        for (int p = 0; p + 4 < window_length && !flow.has_chain; p++) begin
          if (plausible(window, p, length)) begin
            flow.has_chain = 1;
            flow.chain_length = 1;
            flow.next_position = window_start + SEQ_W'(p + 5 + length);
          end
        end
        if (flow.has_chain && flow.chain_length >= target) begin
          confirm(conn, flow.next_position, cycle);
          slots.delete(slot);
          done = 1;
        end
      end
      while (flow.has_chain && !done) begin
        offset = int'(flow.next_position - window_start);
        if (offset < 0) begin
          flow.has_chain = 0;
          broke = 1;
        end else if (offset + 4 >= window_length) begin
          break;
        end else if (plausible(window, offset, length)) begin
          flow.chain_length++;
          flow.next_position = flow.next_position + SEQ_W'(5 + length);
          if (flow.chain_length >= target) begin
            confirm(conn, flow.next_position, cycle);
            slots.delete(slot);
            done = 1;
          end
        end else begin
          flow.has_chain = 0;
          broke = 1;
        end
      end
      if (verbose) begin
        $display("  model %0d: word conn 0x%06h seq 0x%08h bytes %0d, chain %0d next 0x%08h%s", cycle, conn, seq, bytes,
                 flow.has_chain ? flow.chain_length : 0, flow.next_position, broke ? ", broken" : "");
      end
      if (done) return;

      // keep the last four bytes for a header across the word boundary
      flow.previous_end = word_end;
      flow.has_previous = (window_length >= 4);
      if (flow.has_previous) begin
        for (int i = 0; i < 4; i++) flow.previous_tail[8*i +: 8] = window[window_length - 4 + i];
      end
    endfunction

    function bit plausible(logic [7:0] window [68], int p, output int length);
      length = {window[p+3], window[p+4]};
      return window[p] >= 20 && window[p] <= 24 && window[p+1] == 8'h03 && window[p+2] == 8'h03
             && length >= 17 && length <= 16640;
    endfunction
  endclass

endpackage
