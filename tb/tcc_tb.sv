// Context cache top-level testbench

`timescale 1ns/1ps

module tcc_tb;

  import tcc_pkg::*;
  import tcc_model_pkg::*;
  import tcc_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCAN_CHAIN = 12'h004;
  localparam logic [11:0] ADDR_SCAN_IDLE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h040;
  localparam logic [11:0] ADDR_RESYNC_CONN = 12'h044;
  localparam logic [11:0] ADDR_RESYNC_POS = 12'h048;
  localparam logic [11:0] ADDR_RESYNC_POP = 12'h04C;
  localparam logic [11:0] ADDR_RECORD_LO = 12'h050;
  localparam logic [11:0] ADDR_RECORD_HI = 12'h054;
  localparam logic [11:0] ADDR_RECORD_POS = 12'h058;
  localparam logic [11:0] ADDR_RESYNC_COMMIT = 12'h05C;
  localparam logic [31:0] ID_VALUE = 32'h7CC0_0001;
  localparam int COUNTER_WAIT_LIMIT = 12;
  localparam int EVICTION_ROUNDS = 4;

  // clocks and resets
  real period_ns = 1.067;
  real apb_period_ns = 10.0;
  real apb_phase_ns = 0.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  string test_name = "workload";
  int unsigned seed = 1;
  longint timeout_ns = 0;

  // block ports
  logic rx_lkp_valid;
  logic rx_lkp_ready;
  logic [CONN_W-1:0] rx_lkp_conn;
  logic [SEQ_W-1:0] rx_lkp_seq;
  logic [LEN_W-1:0] rx_lkp_len;
  logic [TAG_W-1:0] rx_lkp_tag;
  logic tx_lkp_valid;
  logic tx_lkp_ready;
  logic [CONN_W-1:0] tx_lkp_conn;
  logic [SEQ_W-1:0] tx_lkp_seq;
  logic [LEN_W-1:0] tx_lkp_len;
  logic [TAG_W-1:0] tx_lkp_tag;
  logic rx_rsp_valid;
  logic rx_rsp_beat;
  logic [TAG_W-1:0] rx_rsp_tag;
  logic [STATUS_W-1:0] rx_rsp_status;
  logic [BEAT_W-1:0] rx_rsp_data;
  logic [SIDE_W-1:0] rx_rsp_side;
  logic tx_rsp_valid;
  logic tx_rsp_beat;
  logic [TAG_W-1:0] tx_rsp_tag;
  logic [STATUS_W-1:0] tx_rsp_status;
  logic [BEAT_W-1:0] tx_rsp_data;
  logic [SIDE_W-1:0] tx_rsp_side;
  logic rx_upd_valid;
  logic rx_upd_ready;
  logic [CONN_W-1:0] rx_upd_conn;
  logic [RSEQ_W-1:0] rx_upd_rec_seq;
  logic [SEQ_W-1:0] rx_upd_next_hdr;
  logic [OFFSET_W-1:0] rx_upd_offset;
  logic [GHASH_W-1:0] rx_upd_ghash;
  logic [FLAGS_W-1:0] rx_upd_flags;
  logic tx_upd_valid;
  logic tx_upd_ready;
  logic [CONN_W-1:0] tx_upd_conn;
  logic [RSEQ_W-1:0] tx_upd_rec_seq;
  logic [SEQ_W-1:0] tx_upd_next_hdr;
  logic [OFFSET_W-1:0] tx_upd_offset;
  logic [GHASH_W-1:0] tx_upd_ghash;
  logic [FLAGS_W-1:0] tx_upd_flags;
  logic rx_pay_valid;
  logic [PAY_W-1:0] rx_pay_data;
  logic [CONN_W-1:0] rx_pay_conn;
  logic [SEQ_W-1:0] rx_pay_seq;
  logic [PAY_BYTES_W-1:0] rx_pay_bytes;
  logic rx_pay_sop;
  logic rx_pay_eop;
  logic ctx_out_valid;
  logic [1:0] ctx_out_type;
  logic [CONN_W-1:0] ctx_out_conn;
  logic ctx_out_dir;
  logic [LINE_W-1:0] ctx_out_line;
  logic [LINK_W-1:0] ctx_out_data;
  logic ctx_out_credit;
  logic ctx_in_valid;
  logic ctx_in_beat;
  logic [CONN_W-1:0] ctx_in_conn;
  logic ctx_in_dir;
  logic [LINE_W-1:0] ctx_in_line;
  logic [LINK_W-1:0] ctx_in_data;
  logic ctx_in_credit;
  logic ctx_link_up;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  tcc_top dut (.*);

  tcc_engine #(.DIRECTION(1'b0)) rx_engine (
    .clk(clk),
    .rst_n(rst_n),
    .lkp_valid(rx_lkp_valid),
    .lkp_ready(rx_lkp_ready),
    .lkp_conn(rx_lkp_conn),
    .lkp_seq(rx_lkp_seq),
    .lkp_len(rx_lkp_len),
    .lkp_tag(rx_lkp_tag),
    .rsp_valid(rx_rsp_valid),
    .rsp_beat(rx_rsp_beat),
    .rsp_tag(rx_rsp_tag),
    .rsp_status(rx_rsp_status),
    .rsp_data(rx_rsp_data),
    .rsp_side(rx_rsp_side),
    .upd_valid(rx_upd_valid),
    .upd_ready(rx_upd_ready),
    .upd_conn(rx_upd_conn),
    .upd_rec_seq(rx_upd_rec_seq),
    .upd_next_hdr(rx_upd_next_hdr),
    .upd_offset(rx_upd_offset),
    .upd_ghash(rx_upd_ghash),
    .upd_flags(rx_upd_flags)
  );

  tcc_engine #(.DIRECTION(1'b1)) tx_engine (
    .clk(clk),
    .rst_n(rst_n),
    .lkp_valid(tx_lkp_valid),
    .lkp_ready(tx_lkp_ready),
    .lkp_conn(tx_lkp_conn),
    .lkp_seq(tx_lkp_seq),
    .lkp_len(tx_lkp_len),
    .lkp_tag(tx_lkp_tag),
    .rsp_valid(tx_rsp_valid),
    .rsp_beat(tx_rsp_beat),
    .rsp_tag(tx_rsp_tag),
    .rsp_status(tx_rsp_status),
    .rsp_data(tx_rsp_data),
    .rsp_side(tx_rsp_side),
    .upd_valid(tx_upd_valid),
    .upd_ready(tx_upd_ready),
    .upd_conn(tx_upd_conn),
    .upd_rec_seq(tx_upd_rec_seq),
    .upd_next_hdr(tx_upd_next_hdr),
    .upd_offset(tx_upd_offset),
    .upd_ghash(tx_upd_ghash),
    .upd_flags(tx_upd_flags)
  );

  tcc_ctx_memory context_memory (
    .clk(clk),
    .rst_n(rst_n),
    .ctx_out_valid(ctx_out_valid),
    .ctx_out_type(ctx_out_type),
    .ctx_out_conn(ctx_out_conn),
    .ctx_out_dir(ctx_out_dir),
    .ctx_out_line(ctx_out_line),
    .ctx_out_data(ctx_out_data),
    .ctx_out_credit(ctx_out_credit),
    .ctx_in_valid(ctx_in_valid),
    .ctx_in_beat(ctx_in_beat),
    .ctx_in_conn(ctx_in_conn),
    .ctx_in_dir(ctx_in_dir),
    .ctx_in_line(ctx_in_line),
    .ctx_in_data(ctx_in_data),
    .ctx_in_credit(ctx_in_credit),
    .ctx_link_up(ctx_link_up)
  );

  tcc_payload payload (
    .clk(clk),
    .rst_n(rst_n),
    .rx_pay_valid(rx_pay_valid),
    .rx_pay_data(rx_pay_data),
    .rx_pay_conn(rx_pay_conn),
    .rx_pay_seq(rx_pay_seq),
    .rx_pay_bytes(rx_pay_bytes),
    .rx_pay_sop(rx_pay_sop),
    .rx_pay_eop(rx_pay_eop)
  );

  tcc_apb_master apb (
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // cycle count
  always @(posedge clk) cycle <= cycle + 1;

  // Step the agents at the falling edge, in a fixed order, and the test
  // after them. No output of the block changes at that edge, and a time
  // step of their own would cost the simulator a pass over the whole design.
  event agents_stepped;
  always @(negedge clk) begin
    rx_engine.step();
    tx_engine.step();
    context_memory.step();
    payload.step();
    -> agents_stepped;
  end

  // Check the link stays down through a core reset.
  int core_reset_cycles = 0;
  always @(negedge clk) begin
    if (!rst_n) begin
      core_reset_cycles++;
      if (ctx_link_up !== 1'b0) begin
        report_error($sformatf("ctx_link_up is %b during core reset", ctx_link_up));
      end
    end else begin
      core_reset_cycles = 0;
    end
  end

  // no-contention latency by engine and launch phase
  int latency_seen [2][2];

  // flows
  logic [SEQ_W-1:0] flow_next_seq [int unsigned];

  function automatic logic [SEQ_W-1:0] next_seq(logic [CONN_W-1:0] conn);
    logic [STATE_W-1:0] state;
    if (flow_next_seq.exists(int'(conn))) return flow_next_seq[int'(conn)];
    if (model.is_resident(conn, 1'b0)) begin
      state = model.latest_state(conn, 1'b0);
      return state[479:448];
    end
    return context_memory.expected_seq(conn, 1'b0);
  endfunction

  function automatic logic [LEN_W-1:0] random_length();
    return LEN_W'(random_range(1, 9000));
  endfunction

  function automatic void rx_in_order(logic [CONN_W-1:0] conn, logic [LEN_W-1:0] len = 0, longint earliest = 0);
    logic [SEQ_W-1:0] seq;
    if (len == 0) len = random_length();
    seq = next_seq(conn);
    rx_engine.queue_lookup(conn, seq, len, earliest);
    flow_next_seq[int'(conn)] = seq + SEQ_W'(len);
  endfunction

  function automatic void rx_out_of_order(logic [CONN_W-1:0] conn, logic [LEN_W-1:0] len = 0, longint earliest = 0);
    logic [SEQ_W-1:0] seq;
    if (len == 0) len = random_length();
    seq = next_seq(conn) + SEQ_W'(random_range(1, 100000));
    rx_engine.queue_lookup(conn, seq, len, earliest);
    flow_next_seq[int'(conn)] = seq + SEQ_W'(len);
  endfunction

  // Place a flow's payload ahead of its expected sequence number, so that
  // its confirmations are never behind the flow.
  function automatic logic [SEQ_W-1:0] stream_base(logic [CONN_W-1:0] conn);
    return next_seq(conn) + SEQ_W'(random_range(1, 1 << 20));
  endfunction

  function automatic void tx_lookup(logic [CONN_W-1:0] conn, longint earliest = 0);
    logic [SEQ_W-1:0] seq;
    seq = random32();
    tx_engine.queue_lookup(conn, seq, random_length(), earliest);
  endfunction

  // Give a fresh key to a context in context memory.
  function automatic void new_key(logic [CONN_W-1:0] conn, bit direction, bit aes256);
    logic [255:0] key;
    logic [127:0] ghash;
    key = random256();
    ghash = random128();
    context_memory.set_key(conn, direction, key, ghash, aes256);
  endfunction

  function automatic logic [CONN_W-1:0] random_conn(int index_low, int index_high);
    int bank;
    int set;
    bank = random_range(0, 3);
    set = random_range(0, 31);
    return make_conn(bank, set, random_range(index_low, index_high));
  endfunction

  // Step the test at the falling edge, once every agent has sampled, so its
  // decisions never depend on the order of processes.
  task automatic next_cycle();
    @(agents_stepped);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_quiet(string where, int limit = 40000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 48) begin
      next_cycle();
      if (rx_engine.idle() && tx_engine.idle() && context_memory.idle() && payload.idle()
          && ctx_out_valid !== 1'b1 && ctx_in_valid !== 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle - start > limit) begin
        report_error($sformatf("%s: not quiet after %0d cycles (RX %0d tags, TX %0d tags, %0d lookups in the model)",
                               where, limit, rx_engine.tags_outstanding(), tx_engine.tags_outstanding(),
                               model.outstanding_lookups()));
        break;
      end
    end
    if (model.outstanding_lookups() != 0) begin
      report_error($sformatf("%s: %0d lookups never answered", where, model.outstanding_lookups()));
    end
    if (model.write_backs_owed() != 0) begin
      report_error($sformatf("%s: %0d dirty evictions never written back", where, model.write_backs_owed()));
    end
  endtask

  // APB access
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits);
    bit completed;
    apb.transfer(write, address, wdata, rdata, slverr, waits, completed);
    if (!completed) report_error($sformatf("APB access to 0x%03h did not complete", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff,
                             bit expect_error = 0);
    logic [31:0] data;
    bit slverr;
    int waits;
    apb_access(0, address, 32'h0, data, slverr, waits);
    if (slverr !== expect_error) begin
      report_error($sformatf("read of 0x%03h: pslverr %b, expected %b", address, slverr, expect_error));
    end
    if ((data & mask) !== (expected & mask)) begin
      report_error($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] data;
    bit slverr;
    int waits;
    apb_access(1, address, value, data, slverr, waits);
    if (slverr !== expect_error) begin
      report_error($sformatf("write of 0x%03h: pslverr %b, expected %b", address, slverr, expect_error));
    end
  endtask

  // Wait until a configuration write has reached the core (12 APB cycles).
  task automatic wait_config();
    repeat (13) @(posedge apb_pclk);
  endtask

  task automatic set_scan_chain(int value);
    write_expect(ADDR_SCAN_CHAIN, 32'(value));
    wait_config();
    model.scan_chain = value & 7;
  endtask

  task automatic set_scan_idle(int value);
    write_expect(ADDR_SCAN_IDLE, 32'(value));
    wait_config();
    model.configure_idle(value & 16'hffff, cycle);
  endtask

  // Read every counter and compare. MISSES is held to bounds, because a
  // lookup queued behind a fill may or may not count as a miss.
  task automatic check_counters(string where);
    logic [31:0] data;
    bit slverr;
    int waits;
    longint unsigned expected;
    model.expire_idle(cycle);
    for (int index = COUNTER_FIRST; index <= COUNTER_LAST; index++) begin
      apb_access(0, 12'(index * 4), 32'h0, data, slverr, waits);
      expected = model.counter[index] & 32'hffff_ffff;
      if (slverr) report_error($sformatf("%s: read of %s gives pslverr", where, counter_name(index)));
      if (waits > COUNTER_WAIT_LIMIT) begin
        report_error($sformatf("%s: read of %s waits %0d APB cycles", where, counter_name(index), waits));
      end
      if (index == MISSES) begin
        if (data < model.fill_request_total || data > model.possible_misses) begin
          report_error($sformatf("%s: MISSES is %0d, expected %0d to %0d", where, data,
                                 model.fill_request_total, model.possible_misses));
        end
      end else if (!model.start_count_matches(index, data)) begin
        report_error($sformatf("%s: %s is %0d, expected %0d, %0d starts in doubt", where, counter_name(index), data,
                               expected, model.starts_in_doubt));
      end
    end
    $display("[%0d] %s: counters read, hits %0d, fills %0d, evictions %0d, write-backs %0d, confirmed %0d",
             cycle, where, model.counter[HITS], model.counter[FILLS], model.counter[EVICTIONS],
             model.counter[WRITE_BACKS], model.counter[RESYNC_CONFIRMED]);
  endtask

  task automatic check_counter(int index, string where);
    logic [31:0] data;
    bit slverr;
    int waits;
    apb_access(0, 12'(index * 4), 32'h0, data, slverr, waits);
    if (slverr || !model.start_count_matches(index, data)) begin
      report_error($sformatf("%s: %s is %0d (pslverr %b), expected %0d, %0d starts in doubt", where,
                             counter_name(index), data, slverr, model.counter[index], model.starts_in_doubt));
    end
  endtask

  // Hold a reset for its minimum: 40 ns, 16 rising edges of clk and 4 of
  // apb_pclk, whichever ends last, and release 1 ps after that.
  task automatic hold_minimum();
    fork
      #40.0;
      repeat (16) @(posedge clk);
      repeat (4) @(posedge apb_pclk);
    join
    #0.001;
  endtask

  // Resets are asserted a little after an edge, as asynchronous resets are,
  // so no agent samples the ports in the same instant.
  task automatic assert_core_reset();
    #0.13;
    rst_n = 1'b0;
    model.core_reset();
    flow_next_seq.delete();
  endtask

  task automatic assert_apb_reset();
    #0.13;
    apb_presetn = 1'b0;
    model.apb_reset(cycle);
  endtask

  task automatic wait_link_up(string where);
    longint start;
    start = cycle;
    while (ctx_link_up !== 1'b1) begin
      next_cycle();
      if (cycle - start > 400) begin
        report_error($sformatf("%s: ctx_link_up not high %0d cycles after reset", where, cycle - start));
        break;
      end
    end
    model.core_released();
  endtask

  // Prefill contexts by misses, one engine lookup each.
  task automatic prefill(logic [CONN_W-1:0] conns[$], bit direction[$], string where);
    foreach (conns[i]) begin
      if (direction[i]) tx_lookup(conns[i]);
      else rx_in_order(conns[i]);
    end
    wait_quiet(where);
  endtask

  // Put a flow into resync: a fill if needed, then an out-of-order segment.
  task automatic start_resync(logic [CONN_W-1:0] conns[$], string where);
    foreach (conns[i]) begin
      if (!model.is_resident(conns[i], 1'b0)) rx_in_order(conns[i]);
      rx_out_of_order(conns[i]);
    end
    wait_quiet(where);
    wait_cycles(40);
  endtask

  task automatic start_one_resync(logic [CONN_W-1:0] conn, string where);
    logic [CONN_W-1:0] conns[$];
    conns.push_back(conn);
    start_resync(conns, where);
  endtask

  // Send four more TX misses into each set whose old context is still
  // cached, until every one is evicted. The tree LRU need not point at the
  // old line within a set's first misses, and a miss whose dirty victim finds
  // the write-back buffer full chooses again later, after the new lines have
  // moved the tree. New contexts are numbered from first_index up.
  task automatic evict_leftovers(logic [CONN_W-1:0] conns[$], bit directions[$], int first_index, string where);
    int left;
    int round;
    logic [CONN_W-1:0] conn;
    bit asked[int unsigned];

    for (round = 0; round < EVICTION_ROUNDS; round++) begin
      left = 0;
      asked.delete();
      foreach (conns[i]) begin
        conn = conns[i];
        if (!model.is_resident(conn, directions[i])) continue;
        left++;
        if (asked.exists(int'(conn[6:0]))) continue;
        asked[int'(conn[6:0])] = 1;
        for (int k = 0; k < 4; k++) tx_lookup(make_conn(conn[1:0], conn[6:2], first_index + 4 * round + k));
      end
      if (left == 0) break;
      $display("[%0d] %s: %0d contexts still cached, four more misses in %0d sets", cycle, where, left, asked.size());
      wait_quiet($sformatf("%s, eviction round %0d", where, round));
    end
    foreach (conns[i]) begin
      if (model.is_resident(conns[i], directions[i])) begin
        report_error($sformatf("%s: %s still cached after %0d more rounds of misses in its set", where,
                               context_name(conns[i], directions[i]), EVICTION_ROUNDS));
      end
    end
  endtask

  // Evict RX contexts, as evict_leftovers.
  task automatic evict_rx_leftovers(logic [CONN_W-1:0] conns[$], int first_index, string where);
    bit directions[$];
    foreach (conns[i]) directions.push_back(1'b0);
    evict_leftovers(conns, directions, first_index, where);
  endtask

  // Look up a flow in order and return the status the block gave.
  task automatic probe_flow(logic [CONN_W-1:0] conn, output int status, output logic [SEQ_W-1:0] next_header);
    context_entry ctx;
    rx_in_order(conn);
    wait_quiet("probe");
    ctx = model.entry(conn, 1'b0);
    status = ctx.last_status;
    next_header = ctx.last_side[207:176];
  endtask

  // Read the oldest confirmation, match it with one the model made and pop
  // it. Found is clear when the queue is empty.
  task automatic take_confirmation(string where, output bit found, output logic [CONN_W-1:0] conn);
    logic [31:0] data;
    logic [31:0] position;
    bit slverr;
    int waits;
    apb_access(0, ADDR_RESYNC_CONN, 32'h0, data, slverr, waits);
    conn = '0;
    found = 0;
    if (slverr || data[30:24] != 0) begin
      report_error($sformatf("%s: RESYNC_CONN reads 0x%08h with pslverr %b", where, data, slverr));
    end
    if (!data[31]) begin
      if (data != 0) report_error($sformatf("%s: RESYNC_CONN reads 0x%08h with the queue empty", where, data));
      return;
    end
    apb_access(0, ADDR_RESYNC_POS, 32'h0, position, slverr, waits);
    if (slverr) report_error($sformatf("%s: RESYNC_POS read gives pslverr", where));
    if (!model.take_confirmation(data[23:0], position)) begin
      report_error($sformatf("%s: queue entry conn 0x%06h at 0x%08h was not confirmed, or not among the oldest",
                             where, data[23:0], position));
    end
    write_expect(ADDR_RESYNC_POP, 32'h1);
    conn = data[23:0];
    found = 1;
  endtask

  // Read the queue until empty, then settle what the model left open.
  task automatic drain_confirmations(string where, output logic [CONN_W-1:0] taken[$]);
    logic [CONN_W-1:0] conn;
    bit found;
    int missing;
    taken.delete();
    for (int i = 0; i <= QUEUE_DEPTH; i++) begin
      take_confirmation(where, found, conn);
      if (!found) break;
      taken.push_back(conn);
    end
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    read_expect(ADDR_RESYNC_POS, 32'h0);
    missing = model.settle_confirmations(cycle);
    if (missing != 0) report_error($sformatf("%s: %0d confirmations missing from the queue", where, missing));
    $display("[%0d] %s: %0d confirmations read from the queue", cycle, where, taken.size());
  endtask

  // Read one expected entry and pop it.
  task automatic take_expected(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] position, string where);
    read_expect(ADDR_RESYNC_CONN, {8'h80, conn});
    read_expect(ADDR_RESYNC_POS, position);
    write_expect(ADDR_RESYNC_POP, 32'h1);
    if (!model.take_confirmation(conn, position)) begin
      report_error($sformatf("%s: conn 0x%06h at 0x%08h was not confirmed in the model", where, conn, position));
    end
  endtask

  // Write a record number and its header position, then commit them.
  task automatic commit_record(logic [CONN_W-1:0] conn, logic [RSEQ_W-1:0] record, logic [SEQ_W-1:0] position);
    write_expect(ADDR_RECORD_LO, record[31:0]);
    write_expect(ADDR_RECORD_HI, record[63:32]);
    write_expect(ADDR_RECORD_POS, position);
    model.commit_sent(conn, record, position);
    write_expect(ADDR_RESYNC_COMMIT, {8'h00, conn});
    wait_cycles(CONFIRM_CYCLES);
    model.commit(conn, record, position, cycle);
  endtask

  // Send an RX segment at a given place in the flow.
  task automatic rx_segment(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] seq, logic [LEN_W-1:0] len, string where);
    rx_engine.queue_lookup(conn, seq, len);
    flow_next_seq[int'(conn)] = seq + SEQ_W'(len);
    wait_quiet(where);
  endtask

  // Put a flow into resync at a known place and return where its stream
  // continues.
  task automatic resync_at(logic [CONN_W-1:0] conn, output logic [SEQ_W-1:0] resume, input string where);
    logic [SEQ_W-1:0] seq;
    if (!model.is_resident(conn, 1'b0)) begin
      rx_in_order(conn);
      wait_quiet(where);
    end
    seq = next_seq(conn) + SEQ_W'(5000);
    rx_segment(conn, seq, 16'd1000, where);
    wait_cycles(40);
    resume = seq + SEQ_W'(1000);
  endtask

  // Send three chained headers from the resume point. A chain of three
  // confirms at resume + 182.
  task automatic confirm_at(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] resume, output logic [SEQ_W-1:0] position);
    byte_queue_t stream;
    fill_stream(stream, 192);
    put_header(stream, 10, 8'd23, 16'h0303, 100);
    put_header(stream, 115, 8'd23, 16'h0303, 17);
    put_header(stream, 137, 8'd23, 16'h0303, 40);
    send_words(conn, resume, stream, 0, 192);
    position = resume + SEQ_W'(182);
    wait_cycles(CONFIRM_CYCLES + 8);
  endtask

  function automatic void expect_sideband(logic [CONN_W-1:0] conn, int status, logic [SEQ_W-1:0] position,
                                          string what);
    context_entry ctx;
    ctx = model.entry(conn, 1'b0);
    if (ctx.last_status != status || ctx.last_side[207:176] != position || ctx.last_side[175:160] != 0) begin
      report_error($sformatf("%s: status %0d next header 0x%08h offset %0d, expected status %0d at 0x%08h offset 0",
                             what, ctx.last_status, ctx.last_side[207:176], ctx.last_side[175:160], status, position));
    end
  endfunction

  // ---------------------------------------------------------------- workload

  task automatic test_workload();
    logic [CONN_W-1:0] rx_flows[$];
    logic [CONN_W-1:0] tx_flows[$];
    logic [CONN_W-1:0] scan_flows[$];
    logic [SEQ_W-1:0] scan_base[$];
    int scan_first[$];
    int scan_words[$];
    byte_queue_t streams[64];
    byte_queue_t stream;
    int order[$];
    longint start;
    longint window_start;
    longint window_cycles;
    longint rx_before;
    longint tx_before;
    longint hits;
    int worst_latency;
    int confirmed;
    int words_confirmed;
    int words_total;
    int status;
    logic [SEQ_W-1:0] header;
    real hits_per_cycle;
    real words_per_cycle;
    real shared_per_cycle;
    logic [CONN_W-1:0] shared_tx[$];
    logic [CONN_W-1:0] queued[$];
    longint rx_shared;
    longint tx_shared;

    for (int set = 0; set < 32; set++) begin
      for (int index = 1; index <= 2; index++) begin
        rx_flows.push_back(make_conn(0, set, index));
        tx_flows.push_back(make_conn(1, set, index));
      end
      scan_flows.push_back(make_conn(2, set, 7));
      scan_flows.push_back(make_conn(3, set, 7));
    end

    // Prefill by misses, then send every resyncing flow one segment out of
    // order, 16 cycles apart so the resync starts of a bank do not meet.
    $display("[%0d] workload: prefill %0d RX, %0d TX and %0d resyncing contexts by misses",
             cycle, rx_flows.size(), tx_flows.size(), scan_flows.size());
    foreach (rx_flows[i]) rx_in_order(rx_flows[i]);
    foreach (tx_flows[i]) tx_lookup(tx_flows[i]);
    foreach (scan_flows[i]) rx_in_order(scan_flows[i]);
    wait_quiet("workload prefill", 60000);
    start = cycle;
    foreach (scan_flows[i]) rx_out_of_order(scan_flows[i], 0, start + 16 * i);
    wait_quiet("workload resync starts", 60000);
    check_counters("workload prefill");
    if (model.counter[RESYNC_TAKEN] != 64) begin
      report_error($sformatf("workload: %0d resync starts taken, expected 64", model.counter[RESYNC_TAKEN]));
    end
    set_scan_chain(7);

    // no-contention latency at both issue phases
    $display("[%0d] workload: hit latency at both issue phases", cycle);
    rx_engine.clear_statistics();
    tx_engine.clear_statistics();
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < 3; k++) begin
        start = cycle + 4 + ((cycle + 4 + parity) % 2);
        rx_in_order(rx_flows[k + 3 * parity], 0, start);
        wait_quiet("workload RX latency");
        start = cycle + 4 + ((cycle + 4 + parity) % 2);
        tx_lookup(tx_flows[k + 3 * parity], start);
        wait_quiet("workload TX latency");
      end
    end
    worst_latency = 0;
    for (int e = 0; e < 2; e++) for (int p = 0; p < 2; p++) latency_seen[e][p] = -1;
    foreach (rx_engine.latency_log[i]) begin
      check_latency(0, rx_engine.latency_log[i], rx_engine.latency_parity_log[i]);
      if (rx_engine.latency_log[i] > worst_latency) worst_latency = rx_engine.latency_log[i];
    end
    foreach (tx_engine.latency_log[i]) begin
      check_latency(1, tx_engine.latency_log[i], tx_engine.latency_parity_log[i]);
      if (tx_engine.latency_log[i] > worst_latency) worst_latency = tx_engine.latency_log[i];
    end
    for (int e = 0; e < 2; e++) begin
      $display("[%0d] workload: %s hit latency %0d and %0d edges at the two launch phases",
               cycle, e ? "TX" : "RX", latency_seen[e][0], latency_seen[e][1]);
      if (latency_seen[e][0] != 6 || latency_seen[e][1] != 6) begin
        report_error($sformatf("workload: %s hit latency %0d and %0d, expected 6 at both launch phases",
                               e ? "TX" : "RX", latency_seen[e][0], latency_seen[e][1]));
      end
    end

    // sustained hits, with payload words for the resyncing flows
    $display("[%0d] workload: sustained hits on both engines, payload on %0d resyncing flows", cycle, scan_flows.size());
    words_total = 0;
    foreach (scan_flows[f]) begin
      scan_base.push_back(stream_base(scan_flows[f]));
      scan_first.push_back(random_range(0, 63));
      scan_words.push_back((scan_first[f] + 64 * 6 + 5 + 63) / 64);
      fill_stream(stream, 64 * scan_words[f]);
      for (int k = 0; k < 7; k++) put_header(stream, scan_first[f] + 64 * k, 8'(random_range(20, 24)), 16'h0303, 59);
      streams[f] = stream;
      words_total += scan_words[f];
    end
    start = cycle;
    for (int i = 0; i < 1200; i++) begin
      rx_in_order(rx_flows[i % rx_flows.size()]);
      tx_lookup(tx_flows[i % tx_flows.size()]);
    end

    // Send half the groups word by word across eight flows and half flow by flow.
    for (int group = 0; group < 8; group++) begin
      if (group % 2 == 0) begin
        for (int w = 0; w < 8; w++) begin
          for (int f = 8 * group; f < 8 * group + 8; f++) begin
            if (w < scan_words[f]) begin
              payload.queue_word(scan_flows[f], scan_base[f] + SEQ_W'(64 * w), 64,
                                 word_from_stream(streams[f], 64 * w, 64), start + 150);
            end
          end
        end
      end else begin
        for (int f = 8 * group; f < 8 * group + 8; f++) begin
          payload.queue_stream(scan_flows[f], scan_base[f], streams[f], 0, 64 * scan_words[f], start + 150);
        end
      end
    end
    payload.clear_statistics();

    // measured window
    wait_cycles(100);
    window_start = cycle;
    window_cycles = 800;
    rx_before = rx_engine.beat0_count;
    tx_before = tx_engine.beat0_count;
    rx_engine.tag_stall_cycles = 0;
    tx_engine.tag_stall_cycles = 0;
    wait_cycles(int'(window_cycles));
    hits = (rx_engine.beat0_count - rx_before) + (tx_engine.beat0_count - tx_before);
    hits_per_cycle = real'(hits) / real'(window_cycles);
    $display("[%0d] workload: %0d beat-0 deliveries in %0d cycles (RX %0d, TX %0d), tag stalls RX %0d TX %0d",
             cycle, hits, window_cycles, rx_engine.beat0_count - rx_before, tx_engine.beat0_count - tx_before,
             rx_engine.tag_stall_cycles, tx_engine.tag_stall_cycles);
    if (rx_engine.lookup_queue.size() == 0 || tx_engine.lookup_queue.size() == 0) begin
      report_error("workload: an engine ran out of lookups inside the measured window");
    end
    wait_quiet("workload sustained", 60000);

    // Each payload word carries a header of its flow's chain, so a lost word
    // leaves the flow unconfirmed. The first eight confirmations fill the
    // host's queue and the rest reach their banks as restarts, which send a
    // new start on the next lookup.
    confirmed = 0;
    words_confirmed = 0;
    foreach (scan_flows[f]) begin
      if (model.confirmed_flow.exists(int'(scan_flows[f]))) begin
        confirmed++;
        words_confirmed += scan_words[f];
      end else begin
        report_error($sformatf("workload: flow 0x%06h not confirmed", scan_flows[f]));
      end
    end
    drain_confirmations("workload payload", queued);
    if (model.counter[RESYNC_RETRIED] != 64 - QUEUE_DEPTH) begin
      report_error($sformatf("workload: %0d confirmations retried, expected %0d", model.counter[RESYNC_RETRIED],
                             64 - QUEUE_DEPTH));
    end
    check_counters("workload payload");
    start = cycle;
    foreach (scan_flows[f]) rx_in_order(scan_flows[f], 0, start + 16 * f);
    wait_quiet("workload payload check");
    foreach (scan_flows[f]) begin
      context_entry ctx;
      ctx = model.entry(scan_flows[f], 1'b0);
      if (ctx.last_status != ST_RESYNC) begin
        report_error($sformatf("workload: flow 0x%06h status %0d after its confirmation, expected resync",
                               scan_flows[f], ctx.last_status));
      end
      foreach (queued[i]) begin
        if (queued[i] == scan_flows[f]) begin
          expect_sideband(scan_flows[f], ST_RESYNC, scan_base[f] + SEQ_W'(scan_first[f] + 64 * 7),
                          $sformatf("workload: queued flow 0x%06h", scan_flows[f]));
        end
      end
    end
    words_per_cycle = real'(words_confirmed)
                      / real'(payload.last_word_cycle - payload.first_word_cycle + 1);
    $display("[%0d] workload: %0d of %0d flows confirmed, %0d words in %0d cycles",
             cycle, confirmed, scan_flows.size(), payload.words_sent,
             payload.last_word_cycle - payload.first_word_cycle + 1);
    check_counters("workload end");

    // Both engines with hits queued for bank 0 alone: each engine's TX
    // contexts take the third way of sets 0 to 15.
    $display("[%0d] workload: RX and TX hits queued for bank 0 alone", cycle);
    for (int set = 0; set < 16; set++) shared_tx.push_back(make_conn(0, set, 3));
    foreach (shared_tx[i]) tx_lookup(shared_tx[i]);
    wait_quiet("workload shared bank prefill");
    for (int i = 0; i < 400; i++) begin
      rx_in_order(rx_flows[i % rx_flows.size()]);
      tx_lookup(shared_tx[i % shared_tx.size()]);
    end
    wait_cycles(100);
    rx_before = rx_engine.beat0_count;
    tx_before = tx_engine.beat0_count;
    wait_cycles(int'(window_cycles));
    rx_shared = rx_engine.beat0_count - rx_before;
    tx_shared = tx_engine.beat0_count - tx_before;
    shared_per_cycle = real'(rx_shared + tx_shared) / real'(window_cycles);
    $display("[%0d] workload: bank 0 shared, %0d beat-0 deliveries in %0d cycles (RX %0d, TX %0d)", cycle,
             rx_shared + tx_shared, window_cycles, rx_shared, tx_shared);
    if (rx_engine.lookup_queue.size() == 0 || tx_engine.lookup_queue.size() == 0) begin
      report_error("workload: an engine ran out of bank 0 lookups inside the measured window");
    end
    if (rx_shared + tx_shared < window_cycles / 2 - 1 || rx_shared + tx_shared > window_cycles / 2 + 1) begin
      report_error($sformatf("workload: bank 0 took %0.3f lookups a cycle from both engines, expected 0.5",
                             shared_per_cycle));
    end
    if (rx_shared < window_cycles / 4 - 2 || tx_shared < window_cycles / 4 - 2) begin
      report_error($sformatf("workload: engines do not alternate on bank 0 (RX %0d, TX %0d in %0d cycles)",
                             rx_shared, tx_shared, window_cycles));
    end
    wait_quiet("workload shared bank", 60000);

    $display("FIGURE hits_per_cycle %0.3f", hits_per_cycle);
    $display("FIGURE scan_words_per_cycle %0.3f", words_per_cycle);
    $display("FIGURE hit_latency_cycles %0d", worst_latency);
    $display("FIGURE shared_bank_hits_per_cycle %0.3f", shared_per_cycle);
    if (hits_per_cycle < 1.0) report_error($sformatf("workload: %0.3f hits a cycle, expected 1", hits_per_cycle));
    if (words_total != payload.words_sent) report_error("workload: payload words not all sent");
  endtask

  function automatic void check_latency(int engine, int latency, int parity);
    string name;
    name = engine ? "TX" : "RX";
    if (latency > 7) report_error($sformatf("%s hit latency %0d edges, more than 7", name, latency));
    if (latency_seen[engine][parity] >= 0 && latency_seen[engine][parity] != latency) begin
      report_error($sformatf("%s hit latency %0d and %0d at one launch phase", name, latency_seen[engine][parity], latency));
    end
    latency_seen[engine][parity] = latency;
  endfunction

  // ---------------------------------------------------------------- misses

  // Random lookups over more contexts than ways, so misses evict constantly.
  task automatic random_churn(int lookups, int banks, int sets_per_bank, int per_set, int out_of_order_percent);
    logic [CONN_W-1:0] rx_pool[$];
    logic [CONN_W-1:0] tx_pool[$];
    logic [CONN_W-1:0] conn;
    int repeat_count;
    for (int bank = 0; bank < banks; bank++) begin
      for (int s = 0; s < sets_per_bank; s++) begin
        for (int index = 0; index < per_set; index++) begin
          conn = make_conn(bank, 3 + 11 * s, 100 + index);
          if (index % 3 == 2) tx_pool.push_back(conn);
          else rx_pool.push_back(conn);
        end
      end
    end
    for (int i = 0; i < lookups; i++) begin
      conn = rx_pool[random_range(0, rx_pool.size() - 1)];
      repeat_count = random_percent(15) ? random_range(2, 4) : 1;
      repeat (repeat_count) begin
        if (random_percent(out_of_order_percent)) rx_out_of_order(conn);
        else rx_in_order(conn);
      end
      conn = tx_pool[random_range(0, tx_pool.size() - 1)];
      repeat_count = random_percent(15) ? random_range(2, 4) : 1;
      repeat (repeat_count) tx_lookup(conn);
    end
  endtask

  task automatic exhaust_outbound_credits();
    longint requests;
    requests = context_memory.fill_request_count;
    context_memory.credit_percent = 0;
    for (int i = 0; i < 16; i++) tx_lookup(make_conn(1, 24 + i % 8, 900 + i));
    while (context_memory.fill_request_count - requests < 15) wait_cycles(1);
    wait_cycles(20);
  endtask

  task automatic test_misses();
    logic [CONN_W-1:0] conns[$];
    bit directions[$];
    logic [CONN_W-1:0] flow_a;
    logic [CONN_W-1:0] flow_b;
    logic [CONN_W-1:0] flow_c;
    logic [BEAT_W-1:0] old_keys;
    context_entry ctx;

    // churn with slow credits, late fills and late updates
    $display("[%0d] misses: random churn over 8 sets with slow credits", cycle);
    context_memory.credit_percent = 40;
    context_memory.fill_delay_min = 0;
    context_memory.fill_delay_max = 40;
    context_memory.reorder_percent = 30;
    context_memory.beat_gap_percent = 20;
    rx_engine.update_delay_max = 30;
    tx_engine.update_delay_max = 30;
    rx_engine.late_update_percent = 10;
    tx_engine.late_update_percent = 10;
    random_churn(260, 4, 2, 10, 5);
    wait_quiet("misses churn", 80000);
    check_counters("misses churn");
    context_memory.credit_percent = 100;
    context_memory.reorder_percent = 0;
    context_memory.beat_gap_percent = 0;

    // back-to-back segments of new flows over dirty victims, link stalled
    $display("[%0d] misses: back-to-back segments of new flows over dirty victims, link stalled", cycle);
    conns.delete();
    directions.delete();
    for (int index = 0; index < 4; index++) begin
      conns.push_back(make_conn(2, 9, 10 + index));
      directions.push_back(1'b0);
    end
    prefill(conns, directions, "misses dirty prefill");
    exhaust_outbound_credits();
    flow_a = make_conn(2, 9, 20);
    flow_b = make_conn(2, 9, 21);
    flow_c = make_conn(2, 9, 22);
    repeat (3) rx_in_order(flow_a);
    rx_in_order(flow_b);
    repeat (3) rx_in_order(flow_a);
    rx_in_order(flow_c);
    rx_in_order(flow_b);
    rx_in_order(flow_c);
    wait_cycles(400);
    context_memory.credit_percent = 100;
    wait_quiet("misses back-to-back");
    check_fill_requests(flow_a, 1'b0, 1, "flow A");
    check_fill_requests(flow_b, 1'b0, 1, "flow B");
    check_fill_requests(flow_c, 1'b0, 1, "flow C");

    // a dirty context looked up again right after its eviction
    $display("[%0d] misses: lookups of contexts whose write-backs are still queued", cycle);
    conns.delete();
    directions.delete();
    for (int index = 0; index < 4; index++) begin
      conns.push_back(make_conn(3, 21, 30 + index));
      directions.push_back(1'b0);
    end
    prefill(conns, directions, "misses write-back prefill");
    context_memory.credit_percent = 10;
    for (int index = 0; index < 4; index++) rx_in_order(make_conn(3, 21, 40 + index));
    rx_in_order(conns[0]);
    rx_in_order(conns[1]);
    wait_quiet("misses write-back order");
    check_fill_requests(conns[0], 1'b0, 2, "evicted context looked up again");
    check_fill_requests(conns[1], 1'b0, 2, "evicted context looked up again");
    context_memory.credit_percent = 100;

    // a line rewritten with other keys, including a key-size change
    $display("[%0d] misses: lines rewritten with different keys", cycle);
    conns.delete();
    directions.delete();
    new_key(make_conn(1, 30, 50), 1'b0, 1'b1);
    new_key(make_conn(1, 30, 51), 1'b1, 1'b1);
    new_key(make_conn(1, 30, 52), 1'b0, 1'b1);
    new_key(make_conn(1, 30, 53), 1'b1, 1'b1);
    for (int index = 0; index < 4; index++) begin
      conns.push_back(make_conn(1, 30, 50 + index));
      directions.push_back(1'(index % 2));
    end
    prefill(conns, directions, "misses key prefill");
    ctx = model.entry(conns[0], 1'b0);
    old_keys = ctx.beat0;
    for (int index = 0; index < 4; index++) begin
      new_key(make_conn(1, 30, 60 + index), 1'(index % 2), 1'b0);
      if (index % 2) tx_lookup(make_conn(1, 30, 60 + index));
      else rx_in_order(make_conn(1, 30, 60 + index));
    end
    wait_quiet("misses key rewrite");
    evict_leftovers(conns[0:1], directions[0:1], 1120, "misses key rewrite");
    new_key(conns[0], 1'b0, 1'b0);
    new_key(conns[1], 1'b1, 1'b1);
    rx_in_order(conns[0]);
    tx_lookup(conns[1]);
    wait_quiet("misses key change");
    ctx = model.entry(conns[0], 1'b0);
    if (ctx.beat0 === old_keys || ctx.fill_requests != 2) begin
      report_error("misses: the rewritten context was not filled again with its new key");
    end

    // RX contexts changed by lookups alone, on every line of bank 0
    $display("[%0d] misses: contexts changed only by RX lookups, evicted from every line of bank 0", cycle);
    rx_engine.flag_percent = 0;
    conns.delete();
    directions.delete();
    for (int set = 0; set < 32; set++) begin
      for (int index = 0; index < 4; index++) begin
        conns.push_back(make_conn(0, set, 70 + index));
        directions.push_back(1'b0);
      end
    end
    prefill(conns, directions, "misses lookup-only prefill");
    foreach (conns[i]) rx_in_order(conns[i]);
    wait_quiet("misses lookup-only hits");
    // Give a set four more misses while it still holds one of the contexts,
    // because the tree LRU need not evict all four ways in four misses.
    for (int round = 0; round < 3; round++) begin
      for (int set = 0; set < 32; set++) begin
        bit cached;
        cached = 0;
        for (int index = 0; index < 4; index++) cached |= model.is_resident(make_conn(0, set, 70 + index), 1'b0);
        if (cached) begin
          for (int index = 0; index < 4; index++) tx_lookup(make_conn(0, set, 80 + 4 * round + index));
        end
      end
      wait_quiet("misses lookup-only evictions");
    end
    foreach (conns[i]) begin
      if (model.is_resident(conns[i], 1'b0)) begin
        report_error($sformatf("misses: %s still cached after four misses in its set", context_name(conns[i], 1'b0)));
      end
    end
    rx_engine.flag_percent = 70;
    check_counters("misses lookup-only");
    fork ghash_checks(); join
    fork waiting_way_checks(); join
    check_counters("misses end");
  endtask

  function automatic void expect_ghash(logic [CONN_W-1:0] conn, bit direction, logic [GHASH_W-1:0] ghash, string what);
    context_entry ctx;
    ctx = model.entry(conn, direction);
    if (ctx.last_ghash_side !== {128'h0, ghash}) begin
      report_error($sformatf("%s: beat 1 sideband %064h, expected GHASH %032h", what, ctx.last_ghash_side, ghash));
    end
  endfunction

  // Beat 1 returns the GHASH of the last update, also after a write-back
  // and a fill.
  task automatic ghash_checks();
    logic [CONN_W-1:0] conns[$];
    logic [GHASH_W-1:0] ghash;
    conns = {make_conn(2, 28, 1), make_conn(3, 28, 1)};
    $display("[%0d] misses: partial GHASH on beat 1 through eviction and fill", cycle);
    rx_engine.flag_percent = 100;
    tx_engine.flag_percent = 100;
    rx_in_order(conns[0]);
    tx_lookup(conns[1]);
    wait_quiet("ghash first lookups");
    for (int round = 0; round < 2; round++) begin
      for (int d = 0; d < 2; d++) begin
        ghash = d ? tx_engine.written_ghash[int'(conns[d])] : rx_engine.written_ghash[int'(conns[d])];
        if (d) tx_lookup(conns[d]);
        else rx_in_order(conns[d]);
        wait_quiet("ghash lookup");
        expect_ghash(conns[d], 1'(d), ghash, $sformatf("GHASH %s", round ? "after a fill" : "while cached"));
      end
      for (int index = 0; index < 4; index++) begin
        tx_lookup(make_conn(2, 28, 730 + index));
        tx_lookup(make_conn(3, 28, 730 + index));
      end
      wait_quiet("ghash evictions");
      evict_leftovers(conns, '{1'b0, 1'b1}, 1060 + 20 * round, "ghash evictions");
      foreach (conns[d]) begin
        if (model.is_resident(conns[d], 1'(d))) report_error("ghash: the context was not evicted");
      end
    end
    rx_engine.flag_percent = 70;
    tx_engine.flag_percent = 70;
  endtask

  // ---------------------------------------------------------------- way held by a waiting miss

  // Fill a fresh set with four RX contexts, one miss at a time, so that each
  // takes a way of its own, and return them by way.
  task automatic fill_set_by_way(int bank, int set, int first, output logic [CONN_W-1:0] by_way[4]);
    logic [CONN_W-1:0] conn;
    bit seen[4];
    context_entry ctx;

    seen = '{default: 0};
    for (int k = 0; k < 4; k++) begin
      conn = make_conn(bank, set, first + k);
      rx_in_order(conn, 16'd100);
      wait_quiet($sformatf("bank %0d set %0d by way", bank, set));
      ctx = model.entry(conn, 1'b0);
      if (!model.is_resident(conn, 1'b0) || ctx.line / 4 != set || seen[ctx.line % 4]) begin
        report_error($sformatf("bank %0d set %0d: 0x%06h resident %b on line %0d, expected a way of its own", bank,
                               set, conn, model.is_resident(conn, 1'b0), ctx.line));
      end else begin
        seen[ctx.line % 4] = 1;
        by_way[ctx.line % 4] = conn;
      end
    end
  endtask

  // Hit a resident RX context, which makes its way the newest of its set,
  // and wait until its update has been applied.
  task automatic touch_way(logic [CONN_W-1:0] conn, string where);
    context_entry ctx;
    int responses;
    longint start;

    ctx = model.entry(conn, 1'b0);
    responses = ctx.responses;
    rx_in_order(conn, 16'd100);
    start = cycle;
    while (ctx.responses == responses || model.pins_held(conn, 1'b0) != 0) begin
      wait_cycles(1);
      if (cycle - start > 2000) begin
        report_error($sformatf("%s: 0x%06h not answered and released after %0d cycles", where, conn, cycle - start));
        return;
      end
    end
    wait_cycles(UPDATE_CYCLES);
  endtask

  // Wait for a context's fill request and return the way it was given.
  task automatic wait_fill_request(logic [CONN_W-1:0] conn, bit direction, int set, output int way, input string where);
    context_entry ctx;
    longint start;

    ctx = model.entry(conn, direction);
    start = cycle;
    while (ctx.fill_requests == 0 && cycle - start < 2000) wait_cycles(1);
    way = ctx.line % 4;
    if (ctx.fill_requests != 1 || ctx.line / 4 != set) begin
      report_error($sformatf("%s: %s has %0d fill requests, line %0d, expected one in set %0d", where,
                             context_name(conn, direction), ctx.fill_requests, ctx.line, set));
    end
  endtask

  task automatic wait_answered(logic [CONN_W-1:0] conn, bit direction, string where);
    context_entry ctx;
    longint start;

    ctx = model.entry(conn, direction);
    start = cycle;
    while (ctx.responses == 0) begin
      wait_cycles(1);
      if (cycle - start > 4000) begin
        report_error($sformatf("%s: %s not answered after %0d cycles", where, context_name(conn, direction),
                               cycle - start));
        return;
      end
    end
  endtask

  // A way held only by a waiting miss. In bank 3 a miss waits without a line
  // in set 6, whose ways are all pinned, as the oldest RX entry. A second RX
  // miss then takes a way of set 5, with its fill held back. While the fill
  // is in flight, and after it has landed while the entry still waits behind
  // the oldest one, the tree LRU is pointed at the way and a TX miss comes
  // to set 5. Each TX miss must take the way that the tree points to among
  // the others, and the waiting miss must be answered from its one fill. Its
  // update is held, so that a bank that answers it at once keeps the way
  // pinned instead.
  task automatic waiting_way_checks();
    localparam int BANK = 3;
    localparam int SET = 5;
    localparam int PINNED_SET = 6;
    localparam int FILL_DELAY = 400;
    localparam int REPLAY_WAIT = 100;
    logic [CONN_W-1:0] by_way[4];
    logic [CONN_W-1:0] pins[$];
    bit pin_directions[$];
    logic [CONN_W-1:0] blocked;
    logic [CONN_W-1:0] waiting;
    logic [CONN_W-1:0] during_fill;
    logic [CONN_W-1:0] after_fill;
    int way;
    int other_way;
    int saved_fill_min;
    int saved_fill_max;
    int saved_late[2];
    int saved_delay[2];
    bit answered_early;
    context_entry ctx;

    $display("[%0d] misses: a way of bank %0d set %0d held only by a waiting miss", cycle, BANK, SET);
    fill_set_by_way(BANK, SET, 700, by_way);

    // Keep updates prompt, so that the touches fit inside the fill delay.
    saved_fill_min = context_memory.fill_delay_min;
    saved_fill_max = context_memory.fill_delay_max;
    saved_late = '{rx_engine.late_update_percent, tx_engine.late_update_percent};
    saved_delay = '{rx_engine.update_delay_max, tx_engine.update_delay_max};
    rx_engine.late_update_percent = 0;
    tx_engine.late_update_percent = 0;
    rx_engine.update_delay_max = 12;
    tx_engine.update_delay_max = 12;

    // pin every way of set 6, then a miss there waits without a line
    for (int k = 0; k < 4; k++) begin
      pins.push_back(make_conn(BANK, PINNED_SET, 710 + k));
      pin_directions.push_back(1'(k % 2));
    end
    prefill(pins, pin_directions, "waiting way pinned prefill");
    foreach (pins[i]) begin
      if (pin_directions[i]) begin
        tx_engine.hold_updates(pins[i]);
        tx_lookup(pins[i]);
      end else begin
        rx_engine.hold_updates(pins[i]);
        rx_in_order(pins[i], 16'd100);
      end
    end
    while (!(rx_engine.lookups_done() && tx_engine.lookups_done())) wait_cycles(1);
    blocked = make_conn(BANK, PINNED_SET, 720);
    rx_in_order(blocked, 16'd100);
    wait_cycles(40);
    check_fill_requests(blocked, 1'b0, 0, "waiting way, miss in the pinned set");

    // give the waiting miss a way of set 5, with its fill held back
    context_memory.fill_delay_min = FILL_DELAY;
    context_memory.fill_delay_max = FILL_DELAY;
    waiting = make_conn(BANK, SET, 730);
    rx_engine.hold_updates(waiting);
    rx_in_order(waiting, 16'd100);
    wait_fill_request(waiting, 1'b0, SET, way, "waiting way");
    $display("[%0d] misses: 0x%06h waits for its fill in way %0d", cycle, waiting, way);

    // point the tree at the filling way, then miss in its set
    touch_way(by_way[way ^ 1], "waiting way, neighbour");
    touch_way(by_way[way ^ 2], "waiting way, other pair");
    during_fill = make_conn(BANK, SET, 731);
    tx_engine.hold_updates(during_fill);
    tx_lookup(during_fill);
    wait_fill_request(during_fill, 1'b1, SET, other_way, "waiting way, miss during the fill");
    if (context_memory.state_beat_cycle(waiting, 1'b0) >= 0) begin
      report_error("waiting way: the fill landed before the miss during the fill");
    end
    if (other_way != (way ^ 1)) begin
      report_error($sformatf("waiting way: the miss during the fill took way %0d, expected way %0d beside the filling way %0d",
                             other_way, way ^ 1, way));
    end

    // The fill lands. The tree then points at the waiting way again once the
    // other miss's fill and a hit in the other pair have moved it.
    // A granted replay takes the oldest entry of its engine that can proceed
    // (Design specification, Miss, fill and write-back), so the miss whose fill has landed is answered
    // while the older entry in the pinned set still waits.
    while (context_memory.state_beat_cycle(waiting, 1'b0) < 0) wait_cycles(1);
    ctx = model.entry(waiting, 1'b0);
    for (int wait_left = REPLAY_WAIT; wait_left > 0 && ctx.responses == 0; wait_left--) wait_cycles(1);
    answered_early = ctx.responses != 0;
    $display("[%0d] misses: fill of way %0d landed in cycle %0d, its miss %s answered while the head entry waits",
             cycle, way, context_memory.state_beat_cycle(waiting, 1'b0), answered_early ? "was" : "was not");
    if (!answered_early) begin
      report_error($sformatf("waiting way: 0x%06h not answered %0d cycles after its fill landed, behind an older miss that cannot proceed",
                             waiting, REPLAY_WAIT));
    end
    ctx = model.entry(blocked, 1'b0);
    if (ctx.responses != 0) begin
      report_error("waiting way: the miss in the pinned set was answered while every way of its set was pinned");
    end
    wait_answered(during_fill, 1'b1, "waiting way, miss during the fill");
    touch_way(by_way[way ^ 2], "waiting way, other pair after the fill");
    after_fill = make_conn(BANK, SET, 732);
    tx_lookup(after_fill);
    wait_fill_request(after_fill, 1'b1, SET, other_way, "waiting way, miss after the fill");
    if (other_way != (way ^ 3)) begin
      report_error($sformatf("waiting way: the miss after the fill took way %0d, expected way %0d, with way %0d waiting",
                             other_way, way ^ 3, way));
    end

    // release the pinned set, so the head entry and then the waiting miss replay
    foreach (pins[i]) begin
      rx_engine.release_updates(pins[i]);
      tx_engine.release_updates(pins[i]);
    end
    wait_answered(blocked, 1'b0, "waiting way, head entry");
    wait_answered(waiting, 1'b0, "waiting way, waiting miss");
    rx_engine.release_updates(waiting);
    tx_engine.release_updates(during_fill);
    context_memory.fill_delay_min = saved_fill_min;
    context_memory.fill_delay_max = saved_fill_max;
    rx_engine.late_update_percent = saved_late[0];
    tx_engine.late_update_percent = saved_late[1];
    rx_engine.update_delay_max = saved_delay[0];
    tx_engine.update_delay_max = saved_delay[1];
    wait_quiet("waiting way");

    // check one fill and one answer each
    check_fill_requests(waiting, 1'b0, 1, "waiting way, waiting miss");
    check_fill_requests(blocked, 1'b0, 1, "waiting way, head entry");
    check_fill_requests(during_fill, 1'b1, 1, "waiting way, miss during the fill");
    check_fill_requests(after_fill, 1'b1, 1, "waiting way, miss after the fill");
    foreach (pins[i]) check_fill_requests(pins[i], pin_directions[i], 1, "waiting way, pinned set");
    ctx = model.entry(waiting, 1'b0);
    if (ctx.responses != 1 || !model.is_resident(waiting, 1'b0) || ctx.line != 4 * SET + way) begin
      report_error($sformatf("waiting way: 0x%06h answered %0d times, resident %b on line %0d, expected once on line %0d",
                             waiting, ctx.responses, model.is_resident(waiting, 1'b0), ctx.line, 4 * SET + way));
    end
    check_counter(UPDATES_DROPPED, "waiting way");
  endtask

  function automatic void check_fill_requests(logic [CONN_W-1:0] conn, bit direction, int expected, string what);
    context_entry ctx;
    ctx = model.entry(conn, direction);
    if (ctx.fill_requests != expected) begin
      report_error($sformatf("%s (%s): %0d fill requests, expected %0d", what, context_name(conn, direction),
                             ctx.fill_requests, expected));
    end
  endfunction

  // ---------------------------------------------------------------- tag race and pins

  task automatic test_tag_race();
    logic [CONN_W-1:0] conns[$];
    bit directions[$];
    logic [CONN_W-1:0] flow_x;
    logic [CONN_W-1:0] flow_y;
    logic [CONN_W-1:0] resident;
    int bank;
    int set;
    longint beat_cycle;
    context_entry ctx;

    // two misses and a hit on one set, on consecutive issues to the bank
    for (int round = 0; round < 12; round++) begin
      bank = round % 4;
      set = 4 + round;
      $display("[%0d] tag race %0d: bank %0d set %0d, order %0d", cycle, round, bank, set, round % 3);
      conns.delete();
      directions.delete();
      for (int index = 0; index < 4; index++) begin
        conns.push_back(make_conn(bank, set, 200 + index));
        directions.push_back(1'(round >= 6 && index == 1));
      end
      prefill(conns, directions, "tag race prefill");
      flow_x = make_conn(bank, set, 210);
      flow_y = make_conn(bank, set, 211);
      resident = conns[3];
      if (round < 6) begin
        case (round % 3)
          0: begin rx_in_order(flow_x); rx_in_order(flow_y); rx_in_order(resident); end
          1: begin rx_in_order(flow_x); rx_in_order(resident); rx_in_order(flow_y); end
          default: begin rx_in_order(resident); rx_in_order(flow_x); rx_in_order(flow_y); end
        endcase
      end else begin
        rx_in_order(flow_x);
        tx_lookup(flow_y);
        rx_in_order(resident);
      end
      wait_quiet("tag race");
      check_fill_requests(flow_x, 1'b0, 1, "tag race X");
      check_fill_requests(flow_y, round >= 6, 1, "tag race Y");

      // Look everything up again: a lost or revived tag shows as a second
      // fill request of a cached context or as another context's keys.
      rx_in_order(flow_x);
      wait_quiet("tag race check X");
      if (round >= 6) tx_lookup(flow_y);
      else rx_in_order(flow_y);
      wait_quiet("tag race check Y");
      foreach (conns[i]) begin
        if (directions[i]) tx_lookup(conns[i]);
        else rx_in_order(conns[i]);
        wait_quiet("tag race check resident");
      end
    end

    // three ways pinned while two flows miss on the fourth
    for (int round = 0; round < 10; round++) begin
      bank = (round + 1) % 4;
      set = 20 + round;
      $display("[%0d] pinned ways %0d: bank %0d set %0d, second miss %0d cycles after the fill", cycle, round, bank,
               set, 3 * round);
      conns.delete();
      directions.delete();
      for (int index = 0; index < 4; index++) begin
        conns.push_back(make_conn(bank, set, 300 + index));
        directions.push_back(1'(index == 1));
      end
      prefill(conns, directions, "pinned prefill");
      for (int index = 0; index < 3; index++) begin
        if (directions[index]) begin
          tx_engine.hold_updates(conns[index]);
          tx_lookup(conns[index]);
        end else begin
          rx_engine.hold_updates(conns[index]);
          rx_in_order(conns[index]);
        end
      end
      while (!(rx_engine.lookups_done() && tx_engine.lookups_done())) wait_cycles(1);
      flow_x = make_conn(bank, set, 310);
      flow_y = make_conn(bank, set, 311);
      rx_in_order(flow_x);
      beat_cycle = -1;
      while (beat_cycle < 0) begin
        wait_cycles(1);
        beat_cycle = context_memory.state_beat_cycle(flow_x, 1'b0);
      end
      wait_cycles(3 * round);
      if (round % 2) tx_lookup(flow_y);
      else rx_in_order(flow_y);
      ctx = model.entry(flow_x, 1'b0);
      while (ctx.responses == 0) wait_cycles(1);
      check_fill_requests(flow_x, 1'b0, 1, "pinned X before its replay");
      wait_cycles(150);
      for (int index = 0; index < 3; index++) begin
        rx_engine.release_updates(conns[index]);
        tx_engine.release_updates(conns[index]);
      end
      wait_quiet("pinned ways");
      check_fill_requests(flow_x, 1'b0, 1, "pinned X");
      ctx = model.entry(flow_y, 1'(round % 2));
      if (ctx.responses != 1) report_error("pinned ways: the second flow was not answered");
    end

    // every way of set 20 pinned while a fifth context misses
    for (bank = 0; bank < 4; bank++) begin
      $display("[%0d] pinned set: bank %0d set 20, four ways pinned", cycle, bank);
      conns.delete();
      directions.delete();
      for (int index = 0; index < 4; index++) begin
        conns.push_back(make_conn(bank, 20, 400 + index));
        directions.push_back(1'(index % 2));
      end
      prefill(conns, directions, "pinned set prefill");
      foreach (conns[i]) begin
        if (directions[i]) begin
          tx_engine.hold_updates(conns[i]);
          tx_lookup(conns[i]);
        end else begin
          rx_engine.hold_updates(conns[i]);
          rx_in_order(conns[i]);
        end
      end
      while (!(rx_engine.lookups_done() && tx_engine.lookups_done())) wait_cycles(1);
      flow_x = make_conn(bank, 20, 410);
      rx_in_order(flow_x);
      wait_cycles(150);
      ctx = model.entry(flow_x, 1'b0);
      if (ctx.responses != 0 || ctx.fill_requests != 0) begin
        report_error($sformatf("pinned set: bank %0d set 20 took a fifth context while every way was pinned", bank));
      end
      foreach (conns[i]) begin
        rx_engine.release_updates(conns[i]);
        tx_engine.release_updates(conns[i]);
      end
      wait_quiet("pinned set");
      check_fill_requests(flow_x, 1'b0, 1, "pinned set fifth context");
      check_counter(UPDATES_DROPPED, "pinned set");
    end
    check_counters("tag race end");
  endtask

  // ---------------------------------------------------------------- resync and scanner

  // Queue words of a prepared stream for one flow and return its base sequence.
  task automatic send_words(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] base, byte_queue_t stream,
                            int first, int length, int gap_cycles = 0);
    payload.queue_stream(conn, base, stream, first, length, cycle + gap_cycles);
    while (!payload.idle()) wait_cycles(1);
  endtask

  // A confirmed flow is in the queue once and then waits at its position
  // for a record number, so its lookups stay in resync.
  task automatic expect_confirmation(logic [CONN_W-1:0] conn, bit confirmed, logic [SEQ_W-1:0] position, string what);
    wait_cycles(CONFIRM_CYCLES + 8);
    if (model.queue.size() != (confirmed ? 1 : 0)) begin
      report_error($sformatf("%s: the model holds %0d confirmations, expected %0d", what, model.queue.size(),
                             confirmed ? 1 : 0));
    end
    if (confirmed) take_expected(conn, position, what);
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    expect_waiting(conn, confirmed, position, what);
  endtask

  task automatic expect_waiting(logic [CONN_W-1:0] conn, bit confirmed, logic [SEQ_W-1:0] position, string what);
    int status;
    logic [SEQ_W-1:0] header;
    context_entry ctx;
    probe_flow(conn, status, header);
    ctx = model.entry(conn, 1'b0);
    if (confirmed && (status != ST_RESYNC || header != position || ctx.last_side[175:160] != 0)) begin
      report_error($sformatf("%s: status %0d next header 0x%08h offset %0d, expected resync waiting at 0x%08h", what,
                             status, header, ctx.last_side[175:160], position));
    end
    if (!confirmed && status != ST_RESYNC) begin
      report_error($sformatf("%s: status %0d, expected the flow still in resync", what, status));
    end
    $display("[%0d] %s: status %0d, next header 0x%08h", cycle, what, status, header);
  endtask

  task automatic test_resync();
    logic [CONN_W-1:0] flow;
    logic [CONN_W-1:0] flows[$];
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    longint starts_before;
    int status;
    logic [SEQ_W-1:0] header;
    longint unsigned confirmations;
    longint unsigned starts;
    longint unsigned taken_before;
    logic [31:0] data;
    bit slverr;
    int waits;
    longint start_at;
    logic [SEQ_W-1:0] bases[3];
    byte_queue_t streams[3];
    logic [CONN_W-1:0] taken[$];

    // in-order segments start nothing, one out-of-order segment starts once
    flow = make_conn(1, 4, 1);
    $display("[%0d] resync: back-to-back in-order segments of one flow", cycle);
    rx_in_order(flow);
    wait_quiet("resync fill");
    repeat (8) rx_in_order(flow, LEN_W'(random_range(1, 1460)));
    wait_quiet("resync in order");
    if (model.counter[RESYNC_STARTS] != 0) report_error("resync: in-order segments sent a resync start");
    check_counters("resync in order");
    $display("[%0d] resync: one out-of-order segment alone", cycle);
    rx_out_of_order(flow);
    wait_quiet("resync out of order");
    wait_cycles(60);
    rx_in_order(flow);
    wait_quiet("resync out of order, later segment");
    if (model.counter[RESYNC_STARTS] != 1) report_error("resync: expected exactly one resync start");
    check_counters("resync out of order alone");
    $display("[%0d] resync: a burst of segments of a flow already in resync", cycle);
    repeat (4) rx_in_order(flow);
    wait_quiet("resync burst");
    check_counters("resync burst");
    flow = make_conn(1, 15, 1);
    rx_in_order(flow);
    wait_quiet("resync second fill");
    $display("[%0d] resync: one out-of-order segment followed at once by more segments", cycle);
    rx_out_of_order(flow);
    repeat (4) rx_in_order(flow);
    wait_quiet("resync out of order, back to back");
    if (model.counter[RESYNC_STARTS] != 2) report_error("resync: expected exactly one more resync start");
    check_counters("resync out of order back to back");

    // two flows of one bank out of order on consecutive issues
    flows = {make_conn(2, 16, 1), make_conn(2, 17, 1), make_conn(3, 16, 1)};
    foreach (flows[i]) rx_in_order(flows[i]);
    wait_quiet("resync two flows fill");
    $display("[%0d] resync: out-of-order segments of three flows, two in one bank, back to back", cycle);
    foreach (flows[i]) rx_out_of_order(flows[i]);
    wait_quiet("resync two flows");
    check_counters("resync two flows");
    // Two starts from one bank close together: the bank holds one start at a
    // time, so the second must wait for the first answer, not be lost.
    for (int gap = 2; gap <= 12; gap += 2) begin
      flows = {make_conn(0, 20 + gap / 2, 1), make_conn(0, 20 + gap / 2, 2)};
      foreach (flows[i]) rx_in_order(flows[i]);
      wait_quiet("resync pair fill");
      rx_out_of_order(flows[0], 0, cycle + 4);
      rx_out_of_order(flows[1], 0, cycle + 4 + gap);
      wait_quiet("resync pair");
      check_counter(RESYNC_STARTS, $sformatf("resync pair %0d cycles apart", gap));
    end
    $display("[%0d] resync: pairs of starts in one bank, 2 to 12 cycles apart", cycle);
    flows = {make_conn(2, 18, 1), make_conn(2, 19, 1), make_conn(3, 18, 1), make_conn(3, 19, 1)};
    $display("[%0d] resync: first segments of four new flows out of order, answered after their fills", cycle);
    foreach (flows[i]) rx_out_of_order(flows[i]);
    wait_quiet("resync new flows");
    check_counters("resync new flows");

    // three minimum-length records in one word
    $display("[%0d] resync: three minimum-length records in one word", cycle);
    base = stream_base(flow);
    fill_stream(stream, 64);
    put_header(stream, 3, 8'd23, 16'h0303, 17);
    put_header(stream, 25, 8'd20, 16'h0303, 17);
    put_header(stream, 47, 8'd24, 16'h0303, 17);
    send_words(flow, base, stream, 0, 64);
    expect_confirmation(flow, 1, base + 69, "three records in one word");

    // a header across two contiguous words
    flow = make_conn(1, 5, 1);
    start_one_resync(flow, "resync straddle start");
    $display("[%0d] resync: header across two words", cycle);
    base = stream_base(flow);
    fill_stream(stream, 192);
    put_header(stream, 61, 8'd22, 16'h0303, 40);
    put_header(stream, 106, 8'd21, 16'h0303, 17);
    put_header(stream, 128, 8'd23, 16'h0303, 17);
    send_words(flow, base, stream, 0, 192);
    expect_confirmation(flow, 1, base + 150, "header across two words");

    // a gap in the stream breaks the chain, which restarts in a later word only
    flow = make_conn(1, 6, 1);
    start_one_resync(flow, "resync gap start");
    $display("[%0d] resync: gap in the stream", cycle);
    base = stream_base(flow);
    fill_stream(stream, 448);
    put_header(stream, 10, 8'd23, 16'h0303, 100);
    put_header(stream, 130, 8'd23, 16'h0303, 17);
    put_header(stream, 200, 8'd23, 16'h0303, 55);
    put_header(stream, 260, 8'd23, 16'h0303, 60);
    put_header(stream, 325, 8'd23, 16'h0303, 17);
    send_words(flow, base, stream, 0, 64);
    send_words(flow, base, stream, 128, 64, 20);
    send_words(flow, base, stream, 192, 64, 7);
    send_words(flow, base, stream, 256, 64);
    send_words(flow, base, stream, 320, 64);
    expect_confirmation(flow, 1, base + 347, "gap");

    // a header across a gap cannot be checked
    flow = make_conn(1, 7, 1);
    start_one_resync(flow, "resync straddle gap start");
    $display("[%0d] resync: header across a gap, implausible candidates", cycle);
    base = stream_base(flow);
    fill_stream(stream, 320);
    put_header(stream, 62, 8'd23, 16'h0303, 17);
    put_header(stream, 74, 8'd25, 16'h0303, 17);
    put_header(stream, 100, 8'd19, 16'h0303, 17);
    put_header(stream, 130, 8'd22, 16'h0302, 17);
    put_header(stream, 160, 8'd22, 16'h0303, 16);
    put_header(stream, 190, 8'd22, 16'h0303, 16641);
    send_words(flow, base, stream, 0, 64);
    send_words(flow, base, stream, 70, 192);
    expect_confirmation(flow, 0, 0, "implausible candidates");

    // chain length from the register
    flows.delete();
    for (int i = 0; i < 5; i++) flows.push_back(make_conn(1, 8 + i, 1));
    start_resync(flows, "resync chain start");
    set_scan_chain(1);
    $display("[%0d] resync: chain of one, longest record", cycle);
    base = stream_base(flows[0]);
    fill_stream(stream, 64);
    put_header(stream, 30, 8'd20, 16'h0303, 16640);
    send_words(flows[0], base, stream, 0, 64);
    expect_confirmation(flows[0], 1, base + 30 + 5 + 16640, "chain of one");
    set_scan_chain(0);
    $display("[%0d] resync: chain length 0 acts as 1", cycle);
    base = stream_base(flows[1]);
    fill_stream(stream, 64);
    put_header(stream, 2, 8'd24, 16'h0303, 300);
    send_words(flows[1], base, stream, 0, 64);
    expect_confirmation(flows[1], 1, base + 2 + 5 + 300, "chain length 0");
    set_scan_chain(5);
    $display("[%0d] resync: chain of five", cycle);
    base = stream_base(flows[2]);
    fill_stream(stream, 256);
    for (int k = 0; k < 5; k++) put_header(stream, 9 + 50 * k, 8'd23, 16'h0303, 45);
    send_words(flows[2], base, stream, 0, 192);
    expect_confirmation(flows[2], 0, 0, "four of five headers");
    send_words(flows[2], base, stream, 192, 64);
    expect_confirmation(flows[2], 1, base + 259, "five of five headers");
    set_scan_chain(7);
    $display("[%0d] resync: chain of seven over short words", cycle);
    base = stream_base(flows[3]);
    fill_stream(stream, 200);
    for (int k = 0; k < 7; k++) put_header(stream, 4 + 22 * k, 8'(20 + k % 5), 16'h0303, 17);
    send_words(flows[3], base, stream, 0, 40);
    send_words(flows[3], base, stream, 40, 33);
    send_words(flows[3], base, stream, 73, 100);
    expect_confirmation(flows[3], 1, base + 4 + 22 * 7, "chain of seven");
    set_scan_chain(3);

    // Let a miss allocate while later starts are queued. Three starts a
    // round move the queue's entries, so every entry holds a waiting start.
    for (int offset = 0; offset < 10; offset += 2) begin
      flows = {make_conn(2, offset, 1), make_conn(2, offset + 1, 1), make_conn(2, 20 + offset / 2, 1)};
      foreach (flows[i]) rx_in_order(flows[i]);
      wait_quiet("resync queued start fill");
      starts = model.counter[RESYNC_STARTS];
      start_at = cycle + 4;
      foreach (flows[i]) rx_out_of_order(flows[i], 0, start_at);
      tx_lookup(make_conn(2, 10 + offset / 2, 30), start_at + offset);
      wait_quiet("resync queued start");
      if (model.counter[RESYNC_STARTS] != starts + 3) report_error("resync: the three starts were not all sent");
      check_counter(RESYNC_STARTS, $sformatf("resync start queued behind a miss %0d cycles later", offset));
      check_counter(RESYNC_TAKEN, $sformatf("resync start queued behind a miss %0d cycles later", offset));
    end
    $display("[%0d] resync: queued starts in bank 2 with a miss 0 to 8 cycles behind", cycle);

    // Send three flows word by word, so each word finds its flow's previous
    // word still in the write stage. Keep bit 14 of every position clear,
    // where a wrong base would move the carried chain position.
    flows = {make_conn(3, 20, 1), make_conn(3, 21, 1), make_conn(3, 22, 1)};
    start_resync(flows, "resync interleaved start");
    $display("[%0d] resync: three flows word by word, long records", cycle);
    // Build each stream in a plain queue and copy it in. The simulator
    // drops an output or inout argument bound to an element of an array of
    // queues, which left these streams empty and their words zero.
    for (int f = 0; f < 3; f++) begin
      bases[f] = ((stream_base(flows[f]) + 32'h0000_8000) & 32'hffff_8000) | 32'h0000_1000;
      fill_stream(stream, 448);
      put_header(stream, 10 + f, 8'd23, 16'h0303, 300);
      put_header(stream, 315 + f, 8'd23, 16'h0303, 100);
      put_header(stream, 420 + f, 8'd23, 16'h0303, 17);
      streams[f] = stream;
    end
    for (int w = 0; w < 7; w++) begin
      for (int f = 0; f < 3; f++) begin
        payload.queue_word(flows[f], bases[f] + SEQ_W'(64 * w), 64, word_from_stream(streams[f], 64 * w, 64), cycle + 2);
      end
    end
    while (!payload.idle()) wait_cycles(1);
    wait_cycles(CONFIRM_CYCLES + 8);
    drain_confirmations("word by word", taken);
    if (taken.size() != 3) report_error($sformatf("word by word: %0d confirmations, expected 3", taken.size()));
    for (int f = 0; f < 3; f++) begin
      expect_waiting(flows[f], 1, bases[f] + SEQ_W'(442 + f), $sformatf("word by word, flow %0d", f));
    end

    // one flow with its words three cycles apart
    flow = make_conn(3, 25, 1);
    start_one_resync(flow, "resync spaced words start");
    $display("[%0d] resync: one flow, words three cycles apart, long records", cycle);
    base = ((stream_base(flow) + 32'h0000_8000) & 32'hffff_8000) | 32'h0000_1000;
    fill_stream(stream, 448);
    put_header(stream, 12, 8'd21, 16'h0303, 300);
    put_header(stream, 317, 8'd21, 16'h0303, 100);
    put_header(stream, 422, 8'd21, 16'h0303, 17);
    for (int w = 0; w < 7; w++) begin
      payload.queue_word(flow, base + SEQ_W'(64 * w), 64, word_from_stream(stream, 64 * w, 64), cycle + 2 + 3 * w);
    end
    while (!payload.idle()) wait_cycles(1);
    expect_confirmation(flow, 1, base + 444, "words three cycles apart");

    // Start the word after a gap, with a chain at the index the old expected
    // position maps to. The broken chain must not restart in that word.
    flow = make_conn(3, 23, 1);
    start_one_resync(flow, "resync broken chain start");
    $display("[%0d] resync: chain broken by a gap, no new chain in the same word", cycle);
    base = stream_base(flow);
    fill_stream(stream, 256);
    put_header(stream, 20, 8'd23, 16'h0303, 43);
    for (int k = 0; k < 3; k++) put_header(stream, 132 + 22 * k, 8'd23, 16'h0303, 17);
    for (int k = 0; k < 3; k++) put_header(stream, 200 + 22 * k, 8'd23, 16'h0303, 17);
    send_words(flow, base, stream, 0, 64);
    send_words(flow, base, stream, 128, 64, 4);
    expect_confirmation(flow, 0, 0, "chain broken by a gap");
    send_words(flow, base, stream, 192, 64);
    expect_confirmation(flow, 1, base + 266, "new chain after the broken one");

    // words that follow the confirming word back to back
    flow = make_conn(3, 24, 1);
    start_one_resync(flow, "resync words after confirmation start");
    $display("[%0d] resync: words after the confirming word, back to back", cycle);
    base = stream_base(flow);
    fill_stream(stream, 256);
    for (int k = 0; k < 12; k++) put_header(stream, 3 + 22 * k, 8'd22, 16'h0303, 17);
    confirmations = model.counter[RESYNC_CONFIRMED];
    send_words(flow, base, stream, 0, 256);
    expect_confirmation(flow, 1, base + 69, "words after the confirming word");
    if (model.counter[RESYNC_CONFIRMED] != confirmations + 1) report_error("resync: expected one confirmation");
    check_counter(RESYNC_CONFIRMED, "words after the confirming word");

    // confirmed flows evicted, state checked in their write-backs
    $display("[%0d] resync: confirmed flows of bank 3 evicted", cycle);
    for (int set = 20; set <= 25; set++) begin
      for (int index = 0; index < 4; index++) tx_lookup(make_conn(3, set, 700 + index));
    end
    wait_quiet("resync confirmed evictions");
    flows.delete();
    for (int set = 20; set <= 25; set++) flows.push_back(make_conn(3, set, 1));
    evict_rx_leftovers(flows, 1080, "resync confirmed evictions");
    for (int set = 20; set <= 25; set++) begin
      if (model.is_resident(make_conn(3, set, 1), 1'b0)) report_error("resync: a confirmed flow was not evicted");
    end
    check_counters("resync confirmed evictions");

    // payload of a flow without a slot changes nothing
    flow = make_conn(1, 14, 1);
    $display("[%0d] resync: payload of a flow that is not in resync", cycle);
    rx_in_order(flow);
    wait_quiet("resync no slot fill");
    base = stream_base(flow);
    fill_stream(stream, 64);
    for (int k = 0; k < 3; k++) put_header(stream, 1 + 22 * k, 8'd23, 16'h0303, 17);
    confirmations = model.counter[RESYNC_CONFIRMED];
    send_words(flow, base, stream, 0, 64);
    wait_cycles(CONFIRM_CYCLES + 8);
    probe_flow(flow, status, header);
    if (status != ST_HIT || model.counter[RESYNC_CONFIRMED] != confirmations) begin
      report_error("resync: a flow without a slot was confirmed");
    end
    check_counters("resync payload without a slot");
    fork implausible_sweep_checks(); join
    fork long_record_checks(); join
    fork short_word_checks(); join
    fork far_word_checks(); join
    fork record_number_checks(); join

    // Eight starts in one bank back to back. The first five find a place in
    // the bank's queue, and the rest may find it full and be dropped, so the
    // counters are held to bounds until every flow has looked up once more.
    flows.delete();
    for (int set = 24; set < 32; set++) flows.push_back(make_conn(2, set, 3));
    foreach (flows[i]) rx_in_order(flows[i]);
    wait_quiet("resync eight starts fill");
    starts = model.counter[RESYNC_STARTS];
    taken_before = model.counter[RESYNC_TAKEN];
    $display("[%0d] resync: eight flows of bank 2 out of order back to back", cycle);
    foreach (flows[i]) rx_out_of_order(flows[i]);
    wait_quiet("resync eight starts");
    if (model.counter[RESYNC_STARTS] != starts + START_QUEUE + 1 || model.starts_in_doubt != 3) begin
      report_error($sformatf("resync: %0d sure starts and %0d in doubt, expected %0d and 3",
                             model.counter[RESYNC_STARTS] - starts, model.starts_in_doubt, START_QUEUE + 1));
    end
    apb_access(0, 12'(RESYNC_STARTS * 4), 32'h0, data, slverr, waits);
    $display("[%0d] resync: %0d of the eight starts sent", cycle, data - starts);
    check_counter(RESYNC_STARTS, "eight starts in one bank back to back");
    check_counter(RESYNC_TAKEN, "eight starts in one bank back to back");

    // Send every flow of the burst one more segment. A flow whose start was
    // dropped sends it now, and the others send none.
    wait_cycles(model.start_hold_remaining(2, cycle));
    $display("[%0d] resync: one more segment of each of the eight flows", cycle);
    foreach (flows[i]) rx_in_order(flows[i]);
    wait_quiet("resync eight starts again");
    if (model.starts_in_doubt != 0) report_error("resync: starts still in doubt after the next lookups");
    if (model.counter[RESYNC_STARTS] != starts + 8 || model.counter[RESYNC_TAKEN] != taken_before + 8) begin
      report_error($sformatf("resync: %0d starts sent and %0d taken for the eight flows, expected 8 each",
                             model.counter[RESYNC_STARTS] - starts, model.counter[RESYNC_TAKEN] - taken_before));
    end
    foreach (flows[i]) begin
      if (!model.has_slot(flows[i])) report_error($sformatf("resync: flow 0x%06h has no slot", flows[i]));
    end
    check_counter(RESYNC_STARTS, "eight starts, next lookups");
    check_counter(RESYNC_TAKEN, "eight starts, next lookups");

    fork mixed_wait_checks(); join
    fork line_bookkeeping_checks(); join
    fork start_eviction_checks(); join
    fork commit_during_fill_checks(); join
    fork commit_bank_checks(); join
    check_counters("resync end");
  endtask

  // Implausible candidates at every byte offset of a word and across word
  // boundaries, with a chain of one, so that any one taken as a header would
  // confirm at once. Candidates stand five bytes apart, and 64 of them over
  // five contiguous words meet each of the 64 offsets once.
  task automatic implausible_sweep_checks();
    logic [15:0] versions[$];
    int lengths[$];
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;

    // list the implausible version and length fields
    versions = {16'h0103, 16'h0302, 16'h0303};
    lengths = {17, 16};
    for (int k = 0; k < 16; k++) begin
      if (k != 8 && k != 14) lengths.push_back(16640 + (1 << k));
    end

    flow = make_conn(0, 8, 50);
    start_one_resync(flow, "sweep start");
    set_scan_chain(1);
    $display("[%0d] resync: implausible candidates at all 64 offsets, %0d kinds", cycle,
             versions.size() + lengths.size() - 2);
    for (int v = 0; v < versions.size(); v++) begin
      for (int l = 0; l < lengths.size(); l++) begin
        // pair a wrong version with length 17, and a wrong length with the right version
        if ((versions[v] == 16'h0303) == (l == 0)) continue;
        base = stream_base(flow);
        fill_stream(stream, 320);
        for (int k = 0; k < 64; k++) begin
          put_header(stream, 5 * k, 8'(20 + k % 5), versions[v], lengths[l]);
        end
        send_words(flow, base, stream, 0, 320);
      end
    end
    expect_confirmation(flow, 0, 0, "implausible candidates at every offset");

    // the slot is still open for a plausible header
    base = stream_base(flow);
    fill_stream(stream, 64);
    put_header(stream, 33, 8'd21, 16'h0303, 16640);
    send_words(flow, base, stream, 0, 64);
    expect_confirmation(flow, 1, base + 33 + 5 + 16640, "plausible header after the sweep");

    // payload after the confirmation finds no slot
    $display("[%0d] resync: payload of a confirmed flow whose slot is freed", cycle);
    base = base + 33 + 5 + 16640;
    fill_stream(stream, 128);
    for (int k = 0; k < 5; k++) put_header(stream, 2 + 22 * k, 8'd23, 16'h0303, 17);
    send_words(flow, base, stream, 0, 128);
    expect_confirmation(flow, 0, 0, "payload after the confirmation");
    set_scan_chain(3);
  endtask

  // Chains over the longest records, whose next header lies more than
  // 16 KiB on, in positions with bit 14 set and clear. Only the words that
  // hold a header are sent.
  task automatic long_record_checks();
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] base;
    logic [SEQ_W-1:0] second;
    logic [SEQ_W-1:0] third;
    byte_queue_t stream;
    int lengths[3] = '{16640, 16400, 16384};
    int offsets[3] = '{36, 32, 20};

    for (int f = 0; f < 3; f++) begin
      flow = make_conn(0, 9, 50 + f);
      start_one_resync(flow, "long record start");
      $display("[%0d] resync: chain of three over records of %0d bytes from offset %0d", cycle, lengths[f], offsets[f]);
      base = ((stream_base(flow) + 32'h0000_4000) & 32'hffff_bfff) | (SEQ_W'(f % 2) << 14);
      second = base + SEQ_W'(offsets[f] + 5 + lengths[f]);
      third = second + SEQ_W'(5 + lengths[f]);
      fill_stream(stream, 64);
      put_header(stream, offsets[f], 8'd23, 16'h0303, lengths[f]);
      send_words(flow, base, stream, 0, 64);
      fill_stream(stream, 64);
      put_header(stream, 8, 8'd23, 16'h0303, lengths[f]);
      send_words(flow, second - SEQ_W'(8), stream, 0, 64);
      fill_stream(stream, 64);
      put_header(stream, 40, 8'd23, 16'h0303, 17);
      send_words(flow, third - SEQ_W'(40), stream, 0, 64);
      expect_confirmation(flow, 1, third + SEQ_W'(22), $sformatf("records of %0d bytes", lengths[f]));
    end
  endtask

  // Short words whose data lanes past their end hold plausible headers at
  // every offset. Those lanes are not part of the word, so nothing confirms.
  // Lengths of 14 and 15 bytes differ from 30 and 31 in bit 4 only.
  task automatic short_word_checks();
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    int word_lengths[$] = '{5, 14, 15};

    flow = make_conn(0, 11, 50);
    start_one_resync(flow, "short word start");
    set_scan_chain(1);
    $display("[%0d] resync: headers past the end of a short word", cycle);
    foreach (word_lengths[w]) begin
      for (int s = 0; s < 5; s++) begin
        base = stream_base(flow);
        fill_stream(stream, 64);
        for (int p = word_lengths[w] + s; p + 4 < 64; p += 5) put_header(stream, p, 8'd23, 16'h0303, 17);
        payload.queue_word(flow, base, word_lengths[w], word_from_stream(stream, 0, 64), cycle + 2);
      end
    end
    while (!payload.idle()) wait_cycles(1);
    expect_confirmation(flow, 0, 0, "headers past the end of a short word");

    // free the slot with a plausible header
    base = stream_base(flow);
    fill_stream(stream, 64);
    put_header(stream, 12, 8'd22, 16'h0303, 300);
    send_words(flow, base, stream, 0, 64);
    expect_confirmation(flow, 1, base + 12 + 5 + 300, "plausible header after the short word");
    set_scan_chain(3);
  endtask

  // A word that starts less than half the sequence space past the expected
  // header breaks the chain, which starts again in the next word. A word
  // just over half the space on starts before the header, so the chain
  // waits for it. Words go back to back to meet in the pipeline.
  task automatic far_word_checks();
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    byte_queue_t filler;
    logic [SEQ_W-1:0] far[2] = '{32'h8000_0040, 32'h8001_0000};
    logic [SEQ_W-1:0] confirmed[2] = '{173, 151};

    for (int f = 0; f < 2; f++) begin
      flow = make_conn(0, 10, 50 + f);
      start_one_resync(flow, "far word start");
      $display("[%0d] resync: word 0x%08h on from its flow's chain", cycle, far[f]);
      base = stream_base(flow);
      fill_stream(stream, 192);
      put_header(stream, 2, 8'd22, 16'h0303, 100);
      for (int k = 0; k < 3; k++) put_header(stream, 107 + 22 * k, 8'd22, 16'h0303, 17);
      payload.queue_word(flow, base, 64, word_from_stream(stream, 0, 64), cycle + 2);
      fill_stream(filler, 64);
      payload.queue_word(flow, base + far[f], 64, word_from_stream(filler, 0, 64), cycle + 2);
      payload.queue_word(flow, base + 64, 64, word_from_stream(stream, 64, 64), cycle + 2);
      payload.queue_word(flow, base + 128, 64, word_from_stream(stream, 128, 64), cycle + 2);
      while (!payload.idle()) wait_cycles(1);
      expect_confirmation(flow, 1, base + confirmed[f], $sformatf("word 0x%08h on", far[f]));
    end
  endtask

  task automatic record_number_checks();
    logic [CONN_W-1:0] flow;
    logic [CONN_W-1:0] flows[$];
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    logic [SEQ_W-1:0] resumes[$];
    logic [SEQ_W-1:0] positions[$];
    logic [RSEQ_W-1:0] record;
    longint unsigned starts;
    context_entry ctx;

    // confirmation read, popped and committed by the host
    $display("[%0d] resync: %0d scanner slots in use before the record number cases", cycle, model.slots.size());
    flow = make_conn(1, 16, 1);
    $display("[%0d] resync: record number committed by the host", cycle);
    resync_at(flow, resume, "record number start");
    confirm_at(flow, resume, position);
    take_expected(flow, position, "record number");
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    read_expect(ADDR_RESYNC_POS, 32'h0);
    rx_segment(flow, resume, LEN_W'(position - resume), "record number segment before the commit");
    expect_sideband(flow, ST_RESYNC, position, "segment up to the confirmed position");
    record = random64();
    commit_record(flow, record, position);
    rx_in_order(flow, 16'd300);
    wait_quiet("record number segment after the commit");
    ctx = model.entry(flow, 1'b0);
    expect_sideband(flow, ST_HIT, position, "first segment after the commit");
    if (ctx.last_side[159:96] != record || ctx.last_side[209] != 1'b0) begin
      report_error($sformatf("first segment after the commit: record 0x%016h resync %b, expected 0x%016h and 0",
                             ctx.last_side[159:96], ctx.last_side[209], record));
    end
    $display("[%0d] resync: record 0x%016h committed at 0x%08h, status %0d", cycle, record, position, ctx.last_status);
    check_counter(UPDATES_DROPPED, "commit applied");

    // a commit at the wrong position is dropped and the flow keeps waiting
    flow = make_conn(1, 17, 1);
    $display("[%0d] resync: commit at a wrong position", cycle);
    resync_at(flow, resume, "wrong position start");
    confirm_at(flow, resume, position);
    take_expected(flow, position, "wrong position");
    record = random64();
    commit_record(flow, record, position + SEQ_W'(1));
    check_counter(UPDATES_DROPPED, "commit at a wrong position");
    rx_segment(flow, resume, LEN_W'(position - resume), "wrong position segment");
    expect_sideband(flow, ST_RESYNC, position, "segment after a wrong commit");
    commit_record(flow, record, position);
    rx_in_order(flow, 16'd64);
    wait_quiet("wrong position then right");
    expect_sideband(flow, ST_HIT, position, "segment after the right commit");

    // a segment past the confirmed position ends the wait
    flow = make_conn(1, 18, 1);
    $display("[%0d] resync: segment past the confirmed position, late commit", cycle);
    resync_at(flow, resume, "passing start");
    confirm_at(flow, resume, position);
    take_expected(flow, position, "passing");
    starts = model.counter[RESYNC_STARTS];
    rx_segment(flow, resume, LEN_W'(position - resume + 50), "passing segment");
    expect_sideband(flow, ST_RESYNC, position, "segment past the confirmed position");
    rx_in_order(flow, 16'd100);
    wait_quiet("segment after passing");
    if (model.counter[RESYNC_STARTS] != starts + 1) report_error("passing: no new start after the wait ended");
    check_counter(RESYNC_STARTS, "new start after passing the confirmed position");
    commit_record(flow, random64(), position);
    check_counter(UPDATES_DROPPED, "late commit");
    rx_in_order(flow, 16'd100);
    wait_quiet("segment after a late commit");
    expect_sideband(flow, ST_RESYNC, position, "segment after a late commit");

    // a fill ends the wait
    flow = make_conn(1, 19, 1);
    $display("[%0d] resync: waiting flow evicted and filled again", cycle);
    resync_at(flow, resume, "refill start");
    confirm_at(flow, resume, position);
    take_expected(flow, position, "refill");
    for (int index = 0; index < 4; index++) tx_lookup(make_conn(1, 19, 720 + index));
    wait_quiet("refill eviction");
    evict_rx_leftovers('{flow}, 1100, "refill eviction");
    if (model.is_resident(flow, 1'b0)) report_error("refill: the waiting flow was not evicted");
    starts = model.counter[RESYNC_STARTS];
    rx_segment(flow, resume, 16'd100, "refill segment");
    expect_sideband(flow, ST_RESYNC, position, "segment after the refill");
    if (model.counter[RESYNC_STARTS] != starts + 1) report_error("refill: no new start after the fill");
    commit_record(flow, random64(), position);
    check_counters("waiting flow filled again");

    // nine confirmations unread: the ninth is retried as a restart
    $display("[%0d] resync: nine confirmations with none read", cycle);
    flows.delete();
    for (int i = 0; i < 9; i++) flows.push_back(make_conn(1, 20 + i, 2));
    foreach (flows[i]) begin
      resync_at(flows[i], resume, "full queue start");
      resumes.push_back(resume);
    end
    foreach (flows[i]) begin
      confirm_at(flows[i], resumes[i], position);
      positions.push_back(position);
    end
    check_counter(RESYNC_CONFIRMED, "ninth confirmation");
    for (int i = 0; i < 8; i++) take_expected(flows[i], positions[i], "full queue");
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    if (model.settle_confirmations(cycle) != 0) report_error("full queue: the model holds more entries");
    if (model.counter[RESYNC_RETRIED] != 1) report_error("full queue: the ninth confirmation was not retried");
    check_counter(RESYNC_RETRIED, "ninth confirmation");
    starts = model.counter[RESYNC_STARTS];
    rx_segment(flows[8], resumes[8], 16'd100, "retried flow segment");
    ctx = model.entry(flows[8], 1'b0);
    if (ctx.last_status != ST_RESYNC || ctx.last_side[207:176] == positions[8]) begin
      report_error($sformatf("full queue: retried flow status %0d next header 0x%08h, expected resync without the position",
                             ctx.last_status, ctx.last_side[207:176]));
    end
    if (model.counter[RESYNC_STARTS] != starts + 1) report_error("full queue: the retried flow sent no new start");
    rx_segment(flows[0], resumes[0], LEN_W'(positions[0] - resumes[0]), "first queued flow segment");
    expect_sideband(flows[0], ST_RESYNC, positions[0], "first queued flow");
    check_counters("full queue");
  endtask

  // Flows of one bank in different resync states side by side, over sets
  // whose line numbers differ in single bits, so that an action taken on
  // the wrong line shows in a neighbour. Way 0 keeps its slot until the
  // idle time restarts it, ways 1 and 3 wait and are committed, and way 2
  // runs past its confirmed position before its commit.
  task automatic mixed_wait_checks();
    int sets[6] = '{11, 27, 16, 17, 19, 21};
    logic [CONN_W-1:0] flows[$];
    logic [SEQ_W-1:0] resumes[$];
    logic [SEQ_W-1:0] positions[$];
    logic [RSEQ_W-1:0] records[$];
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    logic [CONN_W-1:0] taken[$];
    context_entry ctx;

    // free every slot first
    $display("[%0d] resync: idle time frees the slots before the mixed cases", cycle);
    drain_confirmations("mixed start", taken);
    set_scan_idle(1);
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    check_counters("mixed slots freed");
    set_scan_idle(16'h0100);

    // fill four ways of each set and put them in resync
    foreach (sets[s]) begin
      for (int k = 0; k < 4; k++) flows.push_back(make_conn(0, sets[s], 40 + k));
    end
    $display("[%0d] resync: %0d flows of bank 0 into resync", cycle, flows.size());
    foreach (flows[i]) begin
      resync_at(flows[i], resume, "mixed start");
      resumes.push_back(resume);
      positions.push_back(0);
      records.push_back(random64());
    end

    // confirm ways 1 to 3, two sets at a time to keep the queue from filling
    for (int s = 0; s < 6; s += 2) begin
      $display("[%0d] resync: confirmations in sets %0d and %0d", cycle, sets[s], sets[s + 1]);
      for (int i = 4 * s; i < 4 * s + 8; i++) begin
        if (i % 4 != 0) begin
          confirm_at(flows[i], resumes[i], position);
          positions[i] = position;
        end
      end
      for (int i = 4 * s; i < 4 * s + 8; i++) begin
        if (i % 4 != 0) take_expected(flows[i], positions[i], "mixed");
      end
      read_expect(ADDR_RESYNC_CONN, 32'h0);
    end

    // send the waiting flows up to their positions, way 2 beyond it
    $display("[%0d] resync: segments up to and past the confirmed positions", cycle);
    foreach (flows[i]) begin
      if (i % 4 == 2) begin
        rx_segment(flows[i], resumes[i], LEN_W'(positions[i] - resumes[i] + 50), "mixed passing");
      end else if (i % 4 != 0) begin
        rx_segment(flows[i], resumes[i], LEN_W'(positions[i] - resumes[i]), "mixed waiting");
        expect_sideband(flows[i], ST_RESYNC, positions[i], "mixed waiting");
      end
    end

    // restart the slots of way 0 by the idle time
    $display("[%0d] resync: idle time restarts way 0 while the others wait", cycle);
    set_scan_idle(1);
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    check_counters("mixed restarts");
    set_scan_idle(16'h0100);

    // commit every confirmed flow
    $display("[%0d] resync: commits for every confirmed flow", cycle);
    foreach (flows[i]) begin
      if (i % 4 != 0) commit_record(flows[i], records[i], positions[i]);
    end
    check_counter(UPDATES_DROPPED, "mixed commits");

    // look up every flow in order
    $display("[%0d] resync: one more segment of every flow", cycle);
    foreach (flows[i]) rx_in_order(flows[i], 16'd200);
    wait_quiet("mixed final segments");
    foreach (flows[i]) begin
      ctx = model.entry(flows[i], 1'b0);
      if (i % 4 == 1 || i % 4 == 3) begin
        expect_sideband(flows[i], ST_HIT, positions[i], $sformatf("mixed committed flow 0x%06h", flows[i]));
        if (ctx.last_side[159:96] != records[i]) begin
          report_error($sformatf("mixed committed flow 0x%06h: record 0x%016h, expected 0x%016h", flows[i],
                                 ctx.last_side[159:96], records[i]));
        end
      end else if (ctx.last_status != ST_RESYNC) begin
        report_error($sformatf("mixed flow 0x%06h: status %0d, expected resync", flows[i], ctx.last_status));
      end
    end
    check_counters("mixed end");
  endtask

  // Fill one set of bank 0 with four new RX flows, one miss at a time, so
  // that each takes the way the tree LRU points to and the four take
  // different ways. Return them by way.
  task automatic fill_fresh_set(int set, int first, output logic [CONN_W-1:0] by_way[4]);
    logic [CONN_W-1:0] flows[4];
    bit seen[4];
    context_entry ctx;

    for (int k = 0; k < 4; k++) begin
      flows[k] = make_conn(0, set, first + k);
      rx_in_order(flows[k], 16'd100);
      wait_quiet($sformatf("fresh set %0d", set));
    end
    seen = '{default: 0};
    foreach (flows[k]) begin
      ctx = model.entry(flows[k], 1'b0);
      if (!model.is_resident(flows[k], 1'b0) || ctx.line / 4 != set || seen[ctx.line % 4]) begin
        report_error($sformatf("fresh set %0d: flow 0x%06h resident %b on line %0d, expected a way of its own",
                               set, flows[k], model.is_resident(flows[k], 1'b0), ctx.line));
      end else begin
        seen[ctx.line % 4] = 1;
        by_way[ctx.line % 4] = flows[k];
      end
    end
  endtask

  // Flows of bank 0 on lines whose numbers differ from a busy neighbour in
  // one bit, each through one resync action, so that an action decoded for
  // the wrong line shows in the flow that owns it.
  task automatic line_bookkeeping_checks();
    logic [CONN_W-1:0] far[4];
    logic [CONN_W-1:0] near[4];
    logic [CONN_W-1:0] ways[4];
    logic [CONN_W-1:0] committing[$];
    logic [CONN_W-1:0] passing[$];
    logic [CONN_W-1:0] flows[$];
    logic [SEQ_W-1:0] resumes[$];
    logic [SEQ_W-1:0] positions[$];
    logic [RSEQ_W-1:0] records[$];
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    logic [CONN_W-1:0] slot_flow;
    longint unsigned starts;
    context_entry ctx;

    // Look up each flow whose start is in doubt, one at a time, so that the
    // start counters below are exact.
    wait_cycles(model.start_hold_remaining(0, cycle));
    foreach (model.contexts[id]) begin
      if (model.contexts[id].start_doubtful) flows.push_back(model.contexts[id].conn);
    end
    $display("[%0d] resync: %0d flows with a start in doubt looked up again", cycle, flows.size());
    foreach (flows[i]) begin
      rx_in_order(flows[i], 16'd100);
      wait_quiet("starts in doubt");
    end
    if (model.starts_in_doubt != 0) report_error($sformatf("%0d starts still in doubt", model.starts_in_doubt));
    check_counter(RESYNC_STARTS, "starts in doubt settled");
    flows.delete();

    // allocate in set 11 while set 27 is full, then look up set 27
    $display("[%0d] resync: misses in set 11 of bank 0 with set 27 resident", cycle);
    fill_fresh_set(27, 90, far);
    fill_fresh_set(11, 90, near);
    foreach (far[w]) rx_in_order(far[w], 16'd100);
    wait_quiet("set 27 after set 11 misses");
    check_counters("set 27 after set 11 misses");

    // back-to-back misses in set 8 must give it four residents
    $display("[%0d] resync: four new flows in set 8 of bank 0", cycle);
    fill_fresh_set(8, 90, ways);

    // pick the flows by line: 127, 28 and 66 commit, 67 and 6 pass
    fill_fresh_set(31, 90, ways);
    committing.push_back(ways[3]);
    fill_fresh_set(7, 90, ways);
    committing.push_back(ways[0]);
    fill_fresh_set(16, 90, ways);
    committing.push_back(ways[2]);
    passing.push_back(ways[3]);
    fill_fresh_set(1, 90, ways);
    passing.push_back(ways[2]);
    fill_fresh_set(6, 90, ways);
    slot_flow = ways[1];
    flows = {committing, passing};
    $display("[%0d] resync: %0d flows on lines 127, 28, 66, 67 and 6 into resync", cycle, flows.size());

    // a flow whose start was taken sends no second one
    $display("[%0d] resync: second segment of the flow on line 25 after its start", cycle);
    resync_at(slot_flow, resume, "line 25 start");
    starts = model.counter[RESYNC_STARTS];
    rx_segment(slot_flow, resume, 16'd100, "line 25 second segment");
    if (model.counter[RESYNC_STARTS] != starts) report_error("line 25: a flow with a slot sent a new start");
    check_counter(RESYNC_STARTS, "line 25 second segment");

    // confirm all five and read the queue in order
    foreach (flows[i]) begin
      resync_at(flows[i], resume, "line start");
      resumes.push_back(resume);
    end
    foreach (flows[i]) begin
      confirm_at(flows[i], resumes[i], position);
      positions.push_back(position);
      records.push_back(random64());
    end
    foreach (flows[i]) take_expected(flows[i], positions[i], "line confirmations");
    read_expect(ADDR_RESYNC_CONN, 32'h0);

    // pass the positions on lines 67 and 6, stop short on the others
    $display("[%0d] resync: lines 67 and 6 pass their positions while 127, 28 and 66 wait", cycle);
    foreach (flows[i]) begin
      if (i < committing.size()) begin
        rx_segment(flows[i], resumes[i], LEN_W'(positions[i] - resumes[i]), "line waiting");
      end else begin
        rx_segment(flows[i], resumes[i], LEN_W'(positions[i] - resumes[i] + 50), "line passing");
      end
      expect_sideband(flows[i], ST_RESYNC, positions[i], $sformatf("line flow 0x%06h", flows[i]));
    end

    // commit the waiting lines, then look up every flow once more
    $display("[%0d] resync: commits on lines 127, 28 and 66", cycle);
    foreach (committing[i]) commit_record(committing[i], records[i], positions[i]);
    check_counter(UPDATES_DROPPED, "line commits");
    starts = model.counter[RESYNC_STARTS];
    foreach (flows[i]) rx_in_order(flows[i], 16'd200);
    wait_quiet("line final segments");
    foreach (flows[i]) begin
      ctx = model.entry(flows[i], 1'b0);
      if (i < committing.size()) begin
        expect_sideband(flows[i], ST_HIT, positions[i], $sformatf("line committed flow 0x%06h", flows[i]));
        if (ctx.last_side[159:96] != records[i]) begin
          report_error($sformatf("line committed flow 0x%06h: record 0x%016h, expected 0x%016h", flows[i],
                                 ctx.last_side[159:96], records[i]));
        end
      end else if (ctx.last_status != ST_RESYNC) begin
        report_error($sformatf("line passing flow 0x%06h: status %0d, expected resync", flows[i], ctx.last_status));
      end
    end
    if (model.counter[RESYNC_STARTS] != starts + passing.size()) begin
      report_error($sformatf("line passing flows: %0d new starts, expected %0d",
                             model.counter[RESYNC_STARTS] - starts, passing.size()));
    end
    check_counters("line bookkeeping end");
  endtask

  // Evict a line of bank 0 around the send and answer of its resync start.
  // Three flows of the set go out of order first with their updates held,
  // so their starts queue ahead and their ways stay pinned, and a TX miss
  // can take only the fourth flow's line. The miss comes two cycles later
  // in each round, over sets whose middle set bit is 1.
  task automatic start_eviction_checks();
    int sets[12] = '{4, 5, 12, 13, 14, 15, 20, 22, 23, 28, 29, 30};
    logic [CONN_W-1:0] ways[4];
    logic [CONN_W-1:0] held[$];
    int delay_max;
    int late_percent;
    longint start_at;

    // free every slot first
    set_scan_idle(1);
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    check_counters("start eviction slots freed");
    set_scan_idle(16'h0100);

    // release the started line's pin at once
    delay_max = rx_engine.update_delay_max;
    late_percent = rx_engine.late_update_percent;
    rx_engine.update_delay_max = 1;
    rx_engine.late_update_percent = 0;

    foreach (sets[r]) begin
      fill_fresh_set(sets[r], 100, ways);
      held = {ways[0], ways[1], ways[3]};
      foreach (held[i]) rx_engine.hold_updates(held[i]);
      start_at = cycle + 4;
      foreach (held[i]) rx_out_of_order(held[i], 16'd100, start_at);
      rx_out_of_order(ways[2], 16'd100, start_at);
      tx_lookup(make_conn(0, sets[r], 300), start_at + 8 + 2 * r);
      wait_cycles(400);
      if (!tx_engine.lookups_done()) begin
        report_error($sformatf("start eviction in set %0d: TX miss not answered with a free line", sets[r]));
      end
      foreach (held[i]) rx_engine.release_updates(held[i]);
      wait_quiet("start eviction");
      if (model.is_resident(ways[2], 1'b0)) begin
        report_error($sformatf("start eviction in set %0d: the started flow is still resident", sets[r]));
      end
    end
    $display("[%0d] resync: lines evicted around their starts in %0d sets of bank 0", cycle, $size(sets));
    rx_engine.update_delay_max = delay_max;
    rx_engine.late_update_percent = late_percent;

    // A slot kept for an evicted line would be freed by the idle time too.
    set_scan_idle(1);
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    check_counters("start eviction slots idle");
    set_scan_idle(16'h0100);
  endtask

  // Commit for a flow whose fill is in flight, on the line that the flow
  // before it left waiting at the same position. The new flow is not
  // resident until its fill lands, so its commit is dropped.
  task automatic commit_during_fill_checks();
    logic [CONN_W-1:0] ways[4];
    logic [CONN_W-1:0] held[$];
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    int delay_min;
    int delay_max;
    context_entry ctx;

    $display("[%0d] resync: commit while a new flow fills line 1, left waiting", cycle);
    fill_fresh_set(0, 90, ways);
    resync_at(ways[1], resume, "line 1 start");
    confirm_at(ways[1], resume, position);
    take_expected(ways[1], position, "line 1");

    // pin the other three ways, so that the new flow takes line 1
    held = {ways[0], ways[2], ways[3]};
    foreach (held[i]) begin
      rx_engine.hold_updates(held[i]);
      rx_in_order(held[i], 16'd100);
    end
    while (!rx_engine.lookups_done()) next_cycle();

    // hold the fill back while the host commits
    delay_min = context_memory.fill_delay_min;
    delay_max = context_memory.fill_delay_max;
    context_memory.fill_delay_min = 1500;
    context_memory.fill_delay_max = 1500;
    flow = make_conn(0, 0, 95);
    rx_in_order(flow, 16'd100);
    wait_cycles(100);
    ctx = model.entry(flow, 1'b0);
    if (!ctx.resident || ctx.filled || ctx.line != 1) begin
      report_error($sformatf("line 1: new flow resident %b filled %b on line %0d, expected its fill in flight on line 1",
                             ctx.resident, ctx.filled, ctx.line));
    end
    commit_record(flow, random64(), position);
    check_counter(UPDATES_DROPPED, "commit during the fill");
    context_memory.fill_delay_min = delay_min;
    context_memory.fill_delay_max = delay_max;

    foreach (held[i]) rx_engine.release_updates(held[i]);
    wait_quiet("line 1 fill");
    check_counters("commit during the fill");
  endtask

  // A commit in every bank while hits of other flows in that bank keep its
  // state SRAMs busy, so the held commit waits for a free cycle to read and
  // to write. The flow's next segment must get the committed record.
  task automatic commit_bank_checks();
    logic [CONN_W-1:0] flow;
    logic [CONN_W-1:0] busy[$];
    bit directions[$];
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    logic [RSEQ_W-1:0] record;
    context_entry ctx;

    for (int bank = 0; bank < 4; bank++) begin
      $display("[%0d] resync: commit in bank %0d among hits of its neighbours", cycle, bank);
      flow = make_conn(bank, 26, 60);
      busy = {make_conn(bank, 27, 60), make_conn(bank, 28, 60), make_conn(bank, 27, 61), make_conn(bank, 28, 61)};
      directions = {1'b0, 1'b0, 1'b1, 1'b1};
      prefill(busy, directions, "bank commit neighbours");
      resync_at(flow, resume, "bank commit start");
      confirm_at(flow, resume, position);
      take_expected(flow, position, "bank commit");
      rx_segment(flow, resume, LEN_W'(position - resume), "bank commit segment before the commit");

      // keep the bank busy for the whole commit
      for (int i = 0; i < 150; i++) begin
        rx_in_order(busy[i % 2], 16'd100);
        tx_lookup(busy[2 + i % 2]);
      end
      record = random64();
      commit_record(flow, record, position);
      wait_quiet("bank commit hits");
      rx_in_order(flow, 16'd300);
      wait_quiet("bank commit segment after the commit");
      ctx = model.entry(flow, 1'b0);
      expect_sideband(flow, ST_HIT, position, $sformatf("bank %0d: first segment after the commit", bank));
      if (ctx.last_side[159:96] != record || ctx.last_side[209] != 1'b0) begin
        report_error($sformatf("bank %0d commit: record 0x%016h resync %b, expected 0x%016h and 0", bank,
                               ctx.last_side[159:96], ctx.last_side[209], record));
      end
    end
    check_counters("bank commits");
  endtask

  // ---------------------------------------------------------------- scanner slots

  task automatic test_slots();
    logic [CONN_W-1:0] flows[$];
    logic [CONN_W-1:0] extra;
    logic [CONN_W-1:0] late;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;

    set_scan_idle(0);
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 16; set++) flows.push_back(make_conn(bank, set, 5));
    end
    $display("[%0d] slots: 64 flows into resync", cycle);
    start_resync(flows, "slots start");
    check_counters("slots full");
    if (model.counter[RESYNC_TAKEN] != 64) report_error("slots: not every start was taken");

    // a 65th flow is refused, and again on its next lookup
    extra = make_conn(2, 30, 5);
    $display("[%0d] slots: a 65th flow is refused", cycle);
    start_one_resync(extra, "slots refused");
    rx_in_order(extra);
    wait_quiet("slots refused again");
    check_counters("slots refused");
    if (model.counter[RESYNC_REFUSED] != 2) report_error("slots: expected two refused starts");

    // evicting eight resyncing flows frees their slots
    $display("[%0d] slots: eight resyncing flows evicted", cycle);
    for (int set = 0; set < 8; set++) begin
      for (int index = 0; index < 8; index++) tx_lookup(make_conn(0, set, 600 + index));
    end
    wait_quiet("slots evict");
    evict_rx_leftovers(flows[0:7], 1000, "slots evict");
    rx_in_order(extra);
    wait_quiet("slots taken after eviction");
    if (!model.has_slot(extra)) report_error("slots: the refused flow has no slot after evictions");
    base = stream_base(extra);
    fill_stream(stream, 64);
    for (int k = 0; k < 3; k++) put_header(stream, 5 + 22 * k, 8'd23, 16'h0303, 17);
    send_words(extra, base, stream, 0, 64);
    expect_confirmation(extra, 1, base + 71, "refused flow after evictions");

    // an evicted flow filled again while in resync starts again
    $display("[%0d] slots: an evicted flow refilled in resync", cycle);
    rx_in_order(flows[0]);
    wait_quiet("slots refill");
    if (!model.has_slot(flows[0])) report_error("slots: the refilled flow did not start again");
    check_counters("slots after evictions");

    // idle slots time out
    $display("[%0d] slots: idle time of one unit", cycle);
    set_scan_idle(1);
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    check_counters("slots idle");
    if (model.counter[RESYNC_TIMEOUTS] != 57) begin
      report_error($sformatf("slots: %0d slots timed out, expected 57", model.counter[RESYNC_TIMEOUTS]));
    end
    late = make_conn(3, 30, 5);
    start_one_resync(late, "slots late start");
    base = stream_base(late);
    fill_stream(stream, 64);
    for (int k = 0; k < 3; k++) put_header(stream, 7 + 22 * k, 8'd21, 16'h0303, 17);
    send_words(late, base, stream, 0, 64);
    expect_confirmation(late, 1, base + 73, "flow after timeouts");

    // cancel of every slot, then 64 new flows
    set_scan_idle(0);
    flows.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 16; set < 32; set++) flows.push_back(make_conn(bank, set, 8));
    end
    $display("[%0d] slots: 64 more flows into resync", cycle);
    start_resync(flows, "slots second start");
    if (model.slots.size() != 64) report_error($sformatf("slots: %0d slots in use, expected 64", model.slots.size()));
    $display("[%0d] slots: every resyncing flow evicted", cycle);
    foreach (flows[i]) begin
      for (int index = 0; index < 4; index++) tx_lookup(make_conn(flows[i][1:0], flows[i][6:2], 620 + index));
    end
    wait_quiet("slots evict all");
    evict_rx_leftovers(flows, 1020, "slots evict all");
    if (model.slots.size() != 0) begin
      report_error($sformatf("slots: %0d resyncing flows still cached after the evictions", model.slots.size()));
    end
    check_counters("slots evict all");
    fork reused_slot_checks(); join
    fork cancel_write_back_checks(); join
    fork held_confirmation_checks(); join
    fork timeout_neighbour_checks(); join
    flows.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 16; set < 32; set++) flows.push_back(make_conn(bank, set, 9));
    end
    $display("[%0d] slots: 64 new flows after the evictions", cycle);
    start_resync(flows, "slots third start");
    if (model.slots.size() != 64) report_error($sformatf("slots: %0d slots in use, expected 64", model.slots.size()));
    fork idle_timing_checks(flows); join
    fork idle_restart_checks(); join
    fork idle_restart_conn_checks(); join
    fork stale_slot_checks(flows); join
    fork chain_hold_checks(); join
    fork displaced_word_checks(); join
    fork idle_pause_checks(); join
    fork idle_parity_checks(); join
    set_scan_idle(16'h0100);
    check_counters("slots end");
  endtask

  // With every slot free, thirteen flows take slots 0 to 12 and a fourteenth
  // takes slot 13. It confirms and frees the slot, which a new flow then
  // takes. The new flow's first word starts where the old flow's last word
  // ended, and the old tail completes a plausible header with it. The new
  // flow has no byte history, so nothing confirms.
  task automatic reused_slot_checks();
    logic [CONN_W-1:0] fillers[$];
    logic [CONN_W-1:0] first;
    logic [CONN_W-1:0] second;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;

    for (int k = 0; k < 13; k++) fillers.push_back(make_conn(k % 4, k / 4, 40));
    first = make_conn(1, 3, 41);
    second = make_conn(2, 3, 41);
    $display("[%0d] slots: slot 13 taken again by a new flow", cycle);
    set_scan_chain(1);
    start_resync(fillers, "reused slot fillers");
    start_one_resync(first, "reused slot first flow");

    // end the old flow with the start of a header
    base = stream_base(first);
    fill_stream(stream, 64);
    put_header(stream, 0, 8'd23, 16'h0303, 200);
    stream[60] = 8'd22;
    stream[61] = 8'h03;
    stream[62] = 8'h03;
    stream[63] = 8'h00;
    send_words(first, base, stream, 0, 64);
    expect_confirmation(first, 1, base + 205, "reused slot first flow");

    // continue its byte stream in the new flow
    start_one_resync(second, "reused slot second flow");
    fill_stream(stream, 64);
    stream[0] = 8'd100;
    send_words(second, base + 64, stream, 0, 64);
    expect_confirmation(second, 0, 0, "old tail in a reused slot");

    // free every slot again
    base = stream_base(second);
    fill_stream(stream, 64);
    put_header(stream, 9, 8'd24, 16'h0303, 40);
    send_words(second, base, stream, 0, 64);
    expect_confirmation(second, 1, base + 54, "new flow in a reused slot");
    foreach (fillers[i]) begin
      for (int index = 0; index < 4; index++) tx_lookup(make_conn(fillers[i][1:0], fillers[i][6:2], 640 + index));
    end
    wait_quiet("reused slot evictions");
    evict_rx_leftovers(fillers, 1040, "reused slot evictions");
    if (model.slots.size() != 0) begin
      report_error($sformatf("reused slot: %0d slots still in use after the evictions", model.slots.size()));
    end
    set_scan_chain(3);
  endtask

  // Eight flows send their words in turn, one a cycle, so each flow's next
  // word comes eight cycles after its last and reads the state written back.
  // Every header lies across a word boundary and needs the carried bytes.
  // A cancel of another flow lands among the words and must leave the
  // write-backs of these flows alone, so all eight confirm.
  task automatic cancel_write_back_checks();
    logic [CONN_W-1:0] flows[$];
    logic [CONN_W-1:0] victim;
    logic [CONN_W-1:0] taken[$];
    logic [SEQ_W-1:0] bases[$];
    byte_queue_t stream;
    longint start;

    $display("[%0d] slots: a cancel among the write-backs of eight flows", cycle);
    set_scan_chain(7);
    for (int k = 0; k < 8; k++) flows.push_back(make_conn(k % 4, 20 + k / 4, 42));
    start_resync(flows, "cancel write-back flows");

    victim = make_conn(1, 9, 42);
    start_one_resync(victim, "cancel write-back victim");
    foreach (flows[i]) bases.push_back(stream_base(flows[i]));

    // Fill the other three ways of the victim's set one miss at a time, which
    // the tree LRU gives three ways other than the victim's, then pin them.
    // A single miss then has only the victim's line to take, whatever the
    // write-back buffer depth.
    for (int index = 43; index < 46; index++) begin
      tx_lookup(make_conn(1, 9, index));
      wait_quiet("cancel write-back neighbours");
    end
    if (!model.is_resident(victim, 1'b0)) report_error("cancel write-back: the neighbours' misses evicted the victim");
    for (int index = 43; index < 46; index++) begin
      tx_engine.hold_updates(make_conn(1, 9, index));
      tx_lookup(make_conn(1, 9, index));
    end
    while (!tx_engine.lookups_done()) wait_cycles(1);

    // send the words in turn and evict the victim among them
    fill_stream(stream, 512);
    for (int k = 0; k < 7; k++) put_header(stream, 62 + 64 * k, 8'd23, 16'h0303, 59);
    start = cycle;
    for (int w = 0; w < 8; w++) begin
      foreach (flows[i]) begin
        payload.queue_word(flows[i], bases[i] + SEQ_W'(64 * w), 64, word_from_stream(stream, 64 * w, 64), start + 2);
      end
    end

    // The miss evicts the victim about 30 cycles into the 64 words.
    tx_lookup(make_conn(1, 9, 46), start + 28);
    while (!payload.idle()) wait_cycles(1);
    for (int index = 43; index < 46; index++) tx_engine.release_updates(make_conn(1, 9, index));
    wait_quiet("cancel write-back eviction");
    if (model.has_slot(victim)) report_error("cancel write-back: the victim kept its slot");
    wait_cycles(CONFIRM_CYCLES + 8);
    drain_confirmations("cancel write-back", taken);
    if (taken.size() != 8) report_error($sformatf("cancel write-back: %0d flows confirmed, expected 8", taken.size()));
    set_scan_chain(3);
  endtask

  // Fill slots 0 to 63 in order of start, then confirm seven flows and the
  // flow of slot 58 in consecutive cycles. The output queue fills, so the
  // last confirmations wait in their slots, and the payload of the flows in
  // slots 59 to 63 keeps them there. A word of the flow of slot 58 in that
  // time must not reach its slot, because the flow has no slot any more.
  task automatic held_confirmation_checks();
    logic [CONN_W-1:0] flows[$];
    logic [CONN_W-1:0] burst[$];
    logic [CONN_W-1:0] fillers[$];
    logic [CONN_W-1:0] taken[$];
    logic [SEQ_W-1:0] bases[$];
    logic [SEQ_W-1:0] filler_seq[$];
    byte_queue_t stream;
    longint start;

    $display("[%0d] slots: confirmations held in their slots", cycle);
    if (model.slots.size() != 0) report_error($sformatf("held confirmation: %0d slots in use, expected 0",
                                                        model.slots.size()));
    set_scan_chain(1);
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 16; set < 32; set++) flows.push_back(make_conn(bank, set, 12));
    end
    burst = flows[0:57];
    start_resync(burst, "held confirmation first slots");
    start_one_resync(flows[58], "held confirmation slot 58");
    fillers = flows[59:63];
    start_resync(fillers, "held confirmation fillers");
    if (model.slots.size() != 64) report_error($sformatf("held confirmation: %0d slots in use, expected 64",
                                                         model.slots.size()));

    // one confirming word for each flow of the burst, slot 58 last
    burst = {flows[0:6], flows[58]};
    start = cycle;
    foreach (burst[i]) begin
      bases.push_back(stream_base(burst[i]));
      fill_stream(stream, 64);
      put_header(stream, 3, 8'd23, 16'h0303, 17);
      payload.queue_word(burst[i], bases[i], 64, word_from_stream(stream, 0, 64), start + 2);
    end

    // steady payload of the fillers, with a second word of slot 58 among it
    foreach (fillers[i]) filler_seq.push_back(stream_base(fillers[i]));
    for (int w = 0; w < 40; w++) begin
      if (w == 6) begin
        fill_stream(stream, 64);
        put_header(stream, 30, 8'd23, 16'h0303, 17);
        payload.queue_word(flows[58], bases[7] + 64, 64, word_from_stream(stream, 0, 64), start + 2);
      end
      fill_stream(stream, 64);
      payload.queue_word(fillers[w % 5], filler_seq[w % 5], 64, word_from_stream(stream, 0, 64), start + 2);
      filler_seq[w % 5] += 64;
    end
    while (!payload.idle()) wait_cycles(1);
    wait_cycles(CONFIRM_CYCLES + 8);
    drain_confirmations("held confirmation", taken);
    if (taken.size() != 8) report_error($sformatf("held confirmation: %0d flows confirmed, expected 8", taken.size()));

    // free the other slots by the idle time
    set_scan_idle(1);
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    model.expire_idle(cycle);
    if (model.slots.size() != 0) begin
      report_error($sformatf("held confirmation: %0d slots still in use after the idle time", model.slots.size()));
    end
    check_counter(RESYNC_TIMEOUTS, "held confirmation idle time");
    set_scan_idle(0);
    set_scan_chain(3);
  endtask

  // Take slots 0 to 11 in order. The even slots go idle together and time
  // out one by one, while the flow of each odd slot sends eight words with a
  // header across every word boundary. The odd flows' words are spread so
  // that, for any phase of the idle ticks, one of them is in the pipeline's
  // first stage when its even neighbour times out. Only the slot that times
  // out may drop its words, so every odd flow confirms.
  task automatic timeout_neighbour_checks();
    logic [CONN_W-1:0] flows[$];
    logic [CONN_W-1:0] taken[$];
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    longint start;

    $display("[%0d] slots: odd neighbours busy while even slots time out", cycle);
    set_scan_chain(7);
    for (int k = 0; k < 12; k++) begin
      flows.push_back(make_conn(k % 4, 12 + k / 4, 50));
      start_one_resync(flows[k], "timeout neighbour start");
    end
    if (model.slots.size() != 12) report_error($sformatf("timeout neighbour: %0d slots in use, expected 12",
                                                         model.slots.size()));

    // Touch every slot before the idle time is set. The model counts idle
    // time from the last touch even while SCAN_IDLE is 0.
    fill_stream(stream, 64);
    foreach (flows[k]) payload.queue_word(flows[k], stream_base(flows[k]), 64, word_from_stream(stream, 0, 64));
    while (!payload.idle()) wait_cycles(1);
    set_scan_idle(1);

    // touch the even slots together, the odd ones later
    start = cycle;
    fill_stream(stream, 64);
    for (int k = 0; k < 12; k += 2) payload.queue_word(flows[k], stream_base(flows[k]), 64, word_from_stream(stream, 0, 64));
    for (int k = 1; k < 12; k += 2) payload.queue_word(flows[k], stream_base(flows[k]), 64, word_from_stream(stream, 0, 64),
                                                       start + 100);

    // Start the odd flows' words four cycles before the first tick that can
    // free an even slot, ten cycles apart, to cover 48 cycles of timeouts.
    fill_stream(stream, 512);
    for (int k = 0; k < 7; k++) put_header(stream, 62 + 64 * k, 8'd23, 16'h0303, 59);
    for (int k = 1; k < 12; k += 2) begin
      base = stream_base(flows[k]);
      for (int w = 0; w < 8; w++) begin
        payload.queue_word(flows[k], base + SEQ_W'(64 * w), 64, word_from_stream(stream, 64 * w, 64),
                           start + IDLE_UNIT - 4 + 5 * (k - 1));
      end
    end
    while (!payload.idle()) wait_cycles(1);
    wait_cycles(CONFIRM_CYCLES + IDLE_MARGIN);
    drain_confirmations("timeout neighbour", taken);
    if (taken.size() != 6) report_error($sformatf("timeout neighbour: %0d flows confirmed, expected 6", taken.size()));
    model.expire_idle(cycle);
    if (model.slots.size() != 0) begin
      report_error($sformatf("timeout neighbour: %0d slots still in use", model.slots.size()));
    end
    check_counter(RESYNC_TIMEOUTS, "timeout neighbour");
    set_scan_idle(0);
    set_scan_chain(3);
  endtask

  // Refresh every slot with one word a cycle, so that the slots age from
  // 64 different cycles, and read RESYNC_TIMEOUTS just before the earliest
  // may be freed and just after the last must be.
  task automatic idle_timing_checks(logic [CONN_W-1:0] flows[$]);
    longint first;
    longint last;
    longint limit;
    longint unsigned timeouts;
    logic [31:0] data;
    bit slverr;
    int waits;
    byte_queue_t filler;

    set_scan_idle(16);
    limit = 16 * IDLE_UNIT;
    $display("[%0d] slots: one word to each of %0d flows, idle time of 16 units", cycle, flows.size());
    foreach (flows[i]) begin
      fill_stream(filler, 64);
      payload.queue_word(flows[i], stream_base(flows[i]), 64, word_from_stream(filler, 0, 64), cycle + 2);
    end
    while (!payload.idle()) wait_cycles(1);
    first = model.slots[0].last_activity;
    last = first;
    foreach (model.slots[i]) begin
      if (model.slots[i].last_activity < first) first = model.slots[i].last_activity;
      if (model.slots[i].last_activity > last) last = model.slots[i].last_activity;
    end
    timeouts = model.counter[RESYNC_TIMEOUTS];

    // none freed before the idle time
    wait_cycles(int'(first + limit - 80 - cycle));
    apb_access(0, 12'(RESYNC_TIMEOUTS * 4), 32'h0, data, slverr, waits);
    $display("[%0d] slots: %0d timeouts before the idle time", cycle, data - timeouts);
    if (data != timeouts) report_error($sformatf("idle timing: %0d slots freed early", data - timeouts));

    // every one freed by nine eighths of it
    wait_cycles(int'(last + limit + limit / 8 + 200 - cycle));
    apb_access(0, 12'(RESYNC_TIMEOUTS * 4), 32'h0, data, slverr, waits);
    $display("[%0d] slots: %0d timeouts after the idle time", cycle, data - timeouts);
    if (data != timeouts + flows.size()) begin
      report_error($sformatf("idle timing: %0d slots freed, expected %0d", data - timeouts, flows.size()));
    end
    check_counters("idle timing");
    if (model.slots.size() != 0) report_error($sformatf("idle timing: %0d slots left", model.slots.size()));
  endtask

  // Take all 64 slots, then send eight flows at a time a chain of three
  // whose third header lies in the second word. The flows send their words in
  // turn, so each slot must hold its chain length of two for eight cycles
  // between its words. Slots do not age meanwhile, and each group's eight
  // confirmations fit the host's queue.
  task automatic chain_hold_checks();
    logic [CONN_W-1:0] flows[$];
    logic [CONN_W-1:0] taken[$];
    logic [SEQ_W-1:0] bases[8];
    byte_queue_t stream;
    longint start;

    set_scan_idle(0);
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 16; set < 32; set++) flows.push_back(make_conn(bank, set, 13));
    end
    $display("[%0d] slots: chains held across words in all 64 slots", cycle);
    start_resync(flows, "chain hold start");
    if (model.slots.size() != 64) report_error($sformatf("chain hold: %0d slots in use, expected 64",
                                                         model.slots.size()));
    fill_stream(stream, 128);
    put_header(stream, 10, 8'd23, 16'h0303, 17);
    put_header(stream, 32, 8'd23, 16'h0303, 60);
    put_header(stream, 97, 8'd23, 16'h0303, 17);
    for (int group = 0; group < 8; group++) begin
      start = cycle;
      for (int f = 0; f < 8; f++) bases[f] = stream_base(flows[8 * group + f]);
      for (int w = 0; w < 2; w++) begin
        for (int f = 0; f < 8; f++) begin
          payload.queue_word(flows[8 * group + f], bases[f] + SEQ_W'(64 * w), 64, word_from_stream(stream, 64 * w, 64),
                             start + 2);
        end
      end
      while (!payload.idle()) wait_cycles(1);
      wait_cycles(CONFIRM_CYCLES + 8);
      drain_confirmations($sformatf("chain hold, slots %0d to %0d", 8 * group, 8 * group + 7), taken);
      if (taken.size() != 8) begin
        report_error($sformatf("chain hold, slots %0d to %0d: %0d flows confirmed, expected 8", 8 * group,
                               8 * group + 7, taken.size()));
      end
    end
    if (model.slots.size() != 0) report_error($sformatf("chain hold: %0d slots still in use", model.slots.size()));
    check_counters("chain hold");
  endtask

  // Take all 64 slots and give each flow a chain of two whose next header
  // is due 28 bytes past the end of its word. Each flow's next word starts
  // 32 bytes past that end, well after its last, so the header lies before
  // the word and the chain breaks, although the carried tail and the word's
  // first byte would form a plausible header there. Nothing confirms. One
  // flow then sends the same first word and a contiguous second word with
  // the header in place, and confirms.
  task automatic displaced_word_checks();
    logic [CONN_W-1:0] flows[$];
    logic [SEQ_W-1:0] bases[$];
    logic [SEQ_W-1:0] base;
    byte_queue_t first;
    byte_queue_t displaced;
    byte_queue_t contiguous;
    longint unsigned confirmations;
    int slot;

    if (model.scan_chain != 3) set_scan_chain(3);
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 16; set < 32; set++) flows.push_back(make_conn(bank, set, 14));
    end
    $display("[%0d] slots: words that start past their chain's next header, in all 64 slots", cycle);
    start_resync(flows, "displaced word start");
    if (model.slots.size() != 64) report_error($sformatf("displaced word: %0d slots in use, expected 64",
                                                         model.slots.size()));

    // write headers at bytes 0 and 22, the next due at byte 92, and the first
    // four bytes of a header in the last four
    fill_stream(first, 64);
    put_header(first, 0, 8'd23, 16'h0303, 17);
    put_header(first, 22, 8'd23, 16'h0303, 65);
    first[60] = 8'd23;
    first[61] = 8'h03;
    first[62] = 8'h03;
    first[63] = 8'h00;
    foreach (flows[i]) begin
      bases.push_back(stream_base(flows[i]));
      payload.queue_word(flows[i], bases[i], 64, word_from_stream(first, 0, 64), cycle + 2);
    end
    while (!payload.idle()) wait_cycles(1);
    foreach (flows[i]) begin
      slot = model.find_slot(flows[i]);
      if (slot < 0 || model.slots[slot].chain_length != 2 || model.slots[slot].next_position != bases[i] + 92) begin
        report_error($sformatf("displaced word: the model holds no chain of two for 0x%06h", flows[i]));
      end
    end

    // send the next words 32 bytes on, their first byte ending the false header
    confirmations = model.counter[RESYNC_CONFIRMED];
    fill_stream(displaced, 64);
    displaced[0] = 8'd40;
    foreach (flows[i]) begin
      payload.queue_word(flows[i], bases[i] + 96, 64, word_from_stream(displaced, 0, 64), cycle + 2);
    end
    while (!payload.idle()) wait_cycles(1);
    wait_cycles(CONFIRM_CYCLES + 8);
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    if (model.counter[RESYNC_CONFIRMED] != confirmations) report_error("displaced word: the model confirmed a flow");
    check_counter(RESYNC_CONFIRMED, "displaced words");

    // continue the same chain with a contiguous word, which confirms
    base = stream_base(flows[0]);
    fill_stream(contiguous, 64);
    put_header(contiguous, 28, 8'd23, 16'h0303, 40);
    payload.queue_word(flows[0], base, 64, word_from_stream(first, 0, 64), cycle + 2);
    payload.queue_word(flows[0], base + 64, 64, word_from_stream(contiguous, 0, 64), cycle + 10);
    while (!payload.idle()) wait_cycles(1);
    expect_confirmation(flows[0], 1, base + 137, "contiguous word after a chain of two");
  endtask

  // Slots count no idle time while SCAN_IDLE is 0. Every slot in use was
  // last touched while it was 0. SCAN_IDLE is set for a short window, well
  // under one eighth of the idle time, and set again after a pause of one
  // eighth. No slot may be freed before the idle time has passed with
  // SCAN_IDLE set. A short idle time then frees them all.
  task automatic idle_pause_checks();
    localparam int IDLE = 24;
    longint unsigned timeouts;
    longint window_start;
    longint window;
    longint resumed;
    longint limit;
    int eighth;
    int active;
    logic [31:0] data;
    bit slverr;
    int waits;

    active = model.slots.size();
    limit = IDLE * IDLE_UNIT;
    eighth = IDLE * IDLE_UNIT / 8;
    $display("[%0d] slots: %0d slots in use, idle time set around a pause", cycle, active);
    if (active == 0) report_error("idle pause: no slot in use");
    apb_access(0, 12'(RESYNC_TIMEOUTS * 4), 32'h0, data, slverr, waits);
    timeouts = data;

    // set the idle time for a short window, then pause
    write_expect(ADDR_SCAN_IDLE, 32'(IDLE));
    window_start = cycle;
    wait_config();
    set_scan_idle(0);
    window = cycle - window_start;
    wait_cycles(eighth);

    // check that none is freed before the idle time, counting the window
    resumed = cycle;
    set_scan_idle(IDLE);
    wait_cycles(int'(resumed + limit - window - 200 - cycle));
    apb_access(0, 12'(RESYNC_TIMEOUTS * 4), 32'h0, data, slverr, waits);
    $display("[%0d] slots: %0d slots freed with at most %0d cycles of idle time set", cycle, data - timeouts,
             window + cycle - resumed);
    if (data != timeouts) report_error($sformatf("idle pause: %0d slots freed before the idle time", data - timeouts));

    // free the rest with an idle time of one unit
    set_scan_idle(1);
    wait_cycles(2 * IDLE_UNIT / 8 + 200 + active);
    apb_access(0, 12'(RESYNC_TIMEOUTS * 4), 32'h0, data, slverr, waits);
    $display("[%0d] slots: %0d slots freed after the pause", cycle, data - timeouts);
    if (data != timeouts + active) begin
      report_error($sformatf("idle pause: %0d slots freed, expected %0d", data - timeouts, active));
    end
    model.expire_idle(cycle);
    check_counter(RESYNC_TIMEOUTS, "idle pause");
    if (model.slots.size() != 0) report_error($sformatf("idle pause: %0d slots left", model.slots.size()));
    set_scan_idle(0);
  endtask

  // Let slot 0's last word fall on either parity of the idle timer's ticks.
  // With every slot free, a flow takes slot 0, and a word leaves it a chain
  // of two. Its next word, 64 cycles before the idle time ends, must find
  // the slot and confirm. The timer ticks every 128 cycles, and the second
  // round's first word is one cycle later in that phase.
  task automatic idle_parity_checks();
    localparam int IDLE = 4;
    logic [CONN_W-1:0] flows[2];
    logic [CONN_W-1:0] taken[$];
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    longint start;

    $display("[%0d] slots: slot 0 idle for %0d cycles from either tick parity", cycle, IDLE * IDLE_UNIT - 64);
    if (model.slots.size() != 0) report_error($sformatf("idle parity: %0d slots in use, expected none",
                                                        model.slots.size()));
    set_scan_idle(IDLE);
    fill_stream(stream, 128);
    put_header(stream, 10, 8'd23, 16'h0303, 17);
    put_header(stream, 32, 8'd23, 16'h0303, 60);
    put_header(stream, 97, 8'd23, 16'h0303, 17);
    for (int round = 0; round < 2; round++) begin
      flows[round] = make_conn(round + 1, 30, 15);
      start_one_resync(flows[round], "idle parity start");
      base = stream_base(flows[round]);
      start = cycle + 4;
      if (start % 2 != round) start++;
      payload.queue_word(flows[round], base, 64, word_from_stream(stream, 0, 64), start);
      payload.queue_word(flows[round], base + 64, 64, word_from_stream(stream, 64, 64), start + IDLE * IDLE_UNIT - 64);
      while (!payload.idle()) wait_cycles(1);
    end
    wait_cycles(CONFIRM_CYCLES + 8);
    drain_confirmations("idle parity", taken);
    if (taken.size() != 2) report_error($sformatf("idle parity: %0d flows confirmed, expected 2", taken.size()));
    set_scan_idle(0);
  endtask

  // Every slot is free now but still holds the connection it last served.
  // Payload of those flows must find no slot and confirm nothing.
  task automatic stale_slot_checks(logic [CONN_W-1:0] flows[$]);
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    longint unsigned confirmations;

    $display("[%0d] slots: payload of %0d flows whose slots were freed", cycle, flows.size());
    confirmations = model.counter[RESYNC_CONFIRMED];
    foreach (flows[i]) begin
      base = stream_base(flows[i]);
      fill_stream(stream, 128);
      for (int k = 0; k < 5; k++) put_header(stream, 2 + 22 * k, 8'd23, 16'h0303, 17);
      payload.queue_word(flows[i], base, 64, word_from_stream(stream, 0, 64), cycle + 2);
      payload.queue_word(flows[i], base + 64, 64, word_from_stream(stream, 64, 64), cycle + 2);
    end
    while (!payload.idle()) wait_cycles(1);
    wait_cycles(CONFIRM_CYCLES + 8);
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    if (model.counter[RESYNC_CONFIRMED] != confirmations) report_error("stale slots: the model confirmed a flow");
    check_counter(RESYNC_CONFIRMED, "payload of flows with freed slots");
  endtask

  // A flow idle past SCAN_IDLE resumes in order: its slot was freed as a
  // restart, so the next lookup starts it again and payload confirms it.
  task automatic idle_restart_checks();
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    longint unsigned starts;
    longint unsigned timeouts;

    $display("[%0d] slots: idle time of one unit frees every slot", cycle);
    set_scan_idle(1);
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    check_counters("slots idle of 64 flows");
    flow = make_conn(1, 31, 6);
    $display("[%0d] slots: flow idle past the limit resumes in order", cycle);
    start_one_resync(flow, "idle restart start");
    if (!model.has_slot(flow)) report_error("idle restart: the flow has no slot");
    starts = model.counter[RESYNC_STARTS];
    timeouts = model.counter[RESYNC_TIMEOUTS];
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    rx_in_order(flow);
    wait_quiet("idle restart lookup");
    if (model.counter[RESYNC_TIMEOUTS] != timeouts + 1 || model.counter[RESYNC_STARTS] != starts + 1) begin
      report_error($sformatf("idle restart: %0d timeouts and %0d starts, expected 1 and 1",
                             model.counter[RESYNC_TIMEOUTS] - timeouts, model.counter[RESYNC_STARTS] - starts));
    end
    base = stream_base(flow);
    fill_stream(stream, 64);
    for (int k = 0; k < 3; k++) put_header(stream, 9 + 22 * k, 8'd22, 16'h0303, 17);
    send_words(flow, base, stream, 0, 64);
    check_counter(RESYNC_TIMEOUTS, "idle restart");
    check_counter(RESYNC_STARTS, "idle restart");
    expect_confirmation(flow, 1, base + 75, "flow resumed after its idle time");
  endtask

  // The idle time frees the only slot in use, slot 0, for a flow whose
  // connection ID has bit 3 clear. The restart must reach that flow, so its
  // next lookup starts it again and payload confirms it.
  task automatic idle_restart_conn_checks();
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;

    flow = make_conn(2, 28, 6);
    $display("[%0d] slots: idle restart of conn 0x%06h", cycle, flow);
    start_one_resync(flow, "idle restart conn start");
    if (model.slots.size() != 1) report_error($sformatf("idle restart conn: %0d slots in use, expected 1",
                                                        model.slots.size()));
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    rx_in_order(flow);
    wait_quiet("idle restart conn lookup");

    // Send the payload at once, because the new slot idles out within
    // 288 cycles and a full counter read takes longer.
    base = stream_base(flow);
    fill_stream(stream, 64);
    for (int k = 0; k < 3; k++) put_header(stream, 4 + 22 * k, 8'd24, 16'h0303, 17);
    send_words(flow, base, stream, 0, 64);
    check_counter(RESYNC_STARTS, "idle restart conn");
    expect_confirmation(flow, 1, base + 70, "idle restart of a flow with bit 3 clear");
  endtask

  // ---------------------------------------------------------------- fairness

  task automatic test_fairness();
    logic [CONN_W-1:0] conns[$];
    bit directions[$];
    longint rx_beats;
    longint tx_beats;
    longint start;

    for (int set = 0; set < 8; set++) begin
      conns.push_back(make_conn(0, set, 1));
      directions.push_back(1'b0);
      conns.push_back(make_conn(0, 8 + set, 1));
      directions.push_back(1'b1);
    end
    for (int set = 0; set < 4; set++) begin
      conns.push_back(make_conn(1, set, 1));
      directions.push_back(1'b1);
    end
    prefill(conns, directions, "fairness prefill");

    // RX saturates bank 0 while TX mostly targets it too
    $display("[%0d] fairness: RX saturating bank 0 while TX targets it", cycle);
    rx_engine.clear_statistics();
    tx_engine.clear_statistics();
    for (int i = 0; i < 600; i++) begin
      rx_in_order(make_conn(0, i % 8, 1));
      if (i % 4 == 3) tx_lookup(make_conn(1, i % 4, 1));
      else tx_lookup(make_conn(0, 8 + i % 8, 1));
    end
    start = cycle;
    wait_quiet("fairness", 20000);
    $display("[%0d] fairness: %0d cycles, RX accept gap %0d, TX accept gap %0d, TX lookup wait %0d",
             cycle, cycle - start, rx_engine.max_accept_gap, tx_engine.max_accept_gap, tx_engine.max_accept_wait);
    $display("[%0d] fairness: cycles stalled on the pin budget RX %0d TX %0d, on tags RX %0d TX %0d", cycle,
             rx_engine.pin_stall_cycles, tx_engine.pin_stall_cycles, rx_engine.tag_stall_cycles,
             tx_engine.tag_stall_cycles);
    if (tx_engine.max_accept_gap > 16 || tx_engine.max_accept_wait > 16) begin
      report_error($sformatf("fairness: TX waited %0d cycles between acceptances", tx_engine.max_accept_gap));
    end
    if (rx_engine.max_accept_gap > 16) begin
      report_error($sformatf("fairness: RX waited %0d cycles between acceptances", rx_engine.max_accept_gap));
    end

    // both engines on one bank only
    $display("[%0d] fairness: both engines on bank 0 only", cycle);
    rx_engine.clear_statistics();
    tx_engine.clear_statistics();
    for (int i = 0; i < 300; i++) begin
      rx_in_order(make_conn(0, i % 8, 1));
      tx_lookup(make_conn(0, 8 + i % 8, 1));
    end
    start = cycle;
    wait_quiet("fairness one bank", 20000);
    $display("[%0d] fairness: %0d cycles for 600 lookups, RX gap %0d, TX gap %0d", cycle, cycle - start,
             rx_engine.max_accept_gap, tx_engine.max_accept_gap);
    if (tx_engine.max_accept_gap > 16 || rx_engine.max_accept_gap > 16) begin
      report_error("fairness: an engine was shut out of bank 0");
    end
    check_counters("fairness end");
  endtask

  // ---------------------------------------------------------------- registers

  task automatic test_registers();
    logic [11:0] unlisted[$];
    logic [CONN_W-1:0] conns[$];
    bit directions[$];
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    logic [31:0] data;
    bit slverr;
    int waits;

    $display("[%0d] registers: reset values", cycle);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SCAN_CHAIN, 32'd3, 32'h7);
    read_expect(ADDR_SCAN_IDLE, 32'h100, 32'hffff);
    read_expect(ADDR_STATUS, 32'h3, 32'h3);
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    read_expect(ADDR_RESYNC_POS, 32'h0);
    read_expect(ADDR_RECORD_LO, 32'h0);
    read_expect(ADDR_RECORD_HI, 32'h0);
    read_expect(ADDR_RECORD_POS, 32'h0);
    check_counters("registers reset");

    // configuration fields; bits above them are not specified
    $display("[%0d] registers: configuration read and write", cycle);
    for (int value = 0; value < 8; value++) begin
      write_expect(ADDR_SCAN_CHAIN, 32'(value) | (random32() << 3));
      read_expect(ADDR_SCAN_CHAIN, 32'(value), 32'h7);
    end
    for (int i = 0; i < 4; i++) begin
      data = random32();
      write_expect(ADDR_SCAN_IDLE, data);
      read_expect(ADDR_SCAN_IDLE, data, 32'hffff);
    end
    write_expect(ADDR_SCAN_CHAIN, 32'd3);
    write_expect(ADDR_SCAN_IDLE, 32'h100);
    for (int i = 0; i < 3; i++) begin
      data = random32();
      write_expect(ADDR_RECORD_LO + 12'(4 * i), data);
      read_expect(ADDR_RECORD_LO + 12'(4 * i), data);
      write_expect(ADDR_RECORD_LO + 12'(4 * i), ~data);
      read_expect(ADDR_RECORD_LO + 12'(4 * i), ~data);
    end

    // pop and commit with nothing waiting
    $display("[%0d] registers: pop of an empty queue, commit with no flow waiting", cycle);
    write_expect(ADDR_RESYNC_POP, 32'h1);
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    read_expect(ADDR_RESYNC_POS, 32'h0);
    write_expect(ADDR_RESYNC_COMMIT, 32'h00ab_cdef);
    wait_cycles(CONFIRM_CYCLES);
    model.commit(24'habcdef, {random32(), random32()}, random32(), cycle);
    check_counter(UPDATES_DROPPED, "commit with no flow waiting");

    // error responses
    $display("[%0d] registers: read-only and unlisted addresses", cycle);
    write_expect(ADDR_ID, 32'h1234_5678, 1);
    write_expect(ADDR_STATUS, 32'h0, 1);
    for (int index = COUNTER_FIRST; index <= COUNTER_LAST; index++) write_expect(12'(index * 4), 32'hffff_ffff, 1);
    write_expect(ADDR_RESYNC_CONN, 32'h8000_0001, 1);
    write_expect(ADDR_RESYNC_POS, 32'h1, 1);
    unlisted = {12'h060, 12'h064, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006, 12'h00B, 12'h045, 12'h05E};
    for (int i = 0; i < 4; i++) unlisted.push_back(12'h060 + 12'(4 * random_range(0, 900)));
    foreach (unlisted[i]) begin
      read_expect(unlisted[i], 32'h0, 32'hffff_ffff, 1);
      write_expect(unlisted[i], random32(), 1);
    end
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SCAN_CHAIN, 32'd3, 32'h7);
    read_expect(ADDR_SCAN_IDLE, 32'h100, 32'hffff);
    check_counters("registers after error accesses");

    // one event of each kind, one at a time
    $display("[%0d] registers: counted events", cycle);
    for (int index = 1; index <= 3; index++) begin
      conns = {make_conn(0, 1, index)};
      directions = {1'b0};
      prefill(conns, directions, "registers RX misses");
      conns = {make_conn(3, 2, index)};
      directions = {1'b1};
      prefill(conns, directions, "registers TX misses");
    end
    rx_in_order(make_conn(0, 1, 1));
    wait_quiet("registers hit");
    tx_lookup(make_conn(3, 2, 2));
    wait_quiet("registers hit");
    for (int index = 4; index <= 5; index++) begin
      conns = {make_conn(0, 1, index)};
      directions = {1'b0};
      prefill(conns, directions, "registers eviction");
    end
    rx_engine.queue_bogus_update(make_conn(2, 3, 77), 4'b0001);
    tx_engine.queue_bogus_update(make_conn(2, 3, 78), 4'b1110);
    wait_quiet("registers dropped updates");
    flow = make_conn(2, 6, 1);
    start_one_resync(flow, "registers resync");
    base = stream_base(flow);
    fill_stream(stream, 64);
    for (int k = 0; k < 3; k++) put_header(stream, 11 + 22 * k, 8'd23, 16'h0303, 17);
    send_words(flow, base, stream, 0, 64);
    expect_confirmation(flow, 1, base + 77, "registers confirmation");
    start_one_resync(make_conn(2, 7, 1), "registers idle start");
    set_scan_idle(1);
    wait_cycles(3 * IDLE_UNIT + 2 * IDLE_MARGIN);
    model.expire_idle(cycle);
    set_scan_idle(16'h0100);
    check_counters("registers events");
    // The resync run fills the confirmation queue for RESYNC_RETRIED.
    for (int index = COUNTER_FIRST; index <= COUNTER_LAST; index++) begin
      if (index != RESYNC_REFUSED && index != RESYNC_RETRIED && index != MISSES && model.counter[index] == 0) begin
        report_error($sformatf("registers: the events did not reach %s", counter_name(index)));
      end
    end
    if (model.fill_request_total == 0) report_error("registers: the events did not reach MISSES");

    // counter clear needs bit 0
    $display("[%0d] registers: counter clear", cycle);
    write_expect(ADDR_COUNTER_CLEAR, 32'h0);
    write_expect(ADDR_COUNTER_CLEAR, 32'hffff_fffe);
    check_counters("registers after writes without bit 0");
    write_expect(ADDR_COUNTER_CLEAR, 32'h1);
    wait_config();
    model.clear_counters();
    check_counters("registers after clear");
    rx_in_order(make_conn(0, 1, 4));
    wait_quiet("registers hit after clear");
    check_counters("registers hit after clear");
  endtask

  // ---------------------------------------------------------------- resets

  // Start lookups with misses, updates, fills and write-backs.
  task automatic start_traffic(int lookups);
    random_churn(lookups, 4, 1, 8, 10);
  endtask

  // Queue the first transfers as the core reset is released, so the engines
  // offer them at once and each is taken in the first ready cycle.
  longint core_release_cycle = 0;

  task automatic release_core();
    rx_in_order(random_conn(1000, 2000));
    tx_lookup(random_conn(1000, 2000));
    rx_engine.queue_bogus_update(make_conn(1, 31, 4000), 4'b0001);
    core_release_cycle = cycle;
    rst_n = 1'b1;
  endtask

  task automatic first_transfers_after_core_reset(string where);
    wait_link_up(where);
    wait_quiet(where);
    $display("[%0d] %s: ready %0d, link up %0d cycles after release", cycle, where,
             rx_engine.first_ready_cycle - core_release_cycle, context_memory.link_up_cycle - core_release_cycle);
    if (rx_engine.first_accept_cycle != rx_engine.first_ready_cycle
        || tx_engine.first_accept_cycle != tx_engine.first_ready_cycle
        || rx_engine.first_update_cycle != rx_engine.first_update_ready_cycle) begin
      report_error($sformatf("%s: first transfers not taken in the first ready cycle", where));
    end
    if (context_memory.first_credit_cycle < context_memory.link_up_cycle) begin
      report_error($sformatf("%s: inbound credit before ctx_link_up", where));
    end
    check_counters(where);
  endtask

  task automatic core_reset_mid_traffic(string where, bit minimum);
    start_traffic(120);
    wait_cycles(random_range(200, 1200));
    $display("[%0d] %s: core reset in mid-traffic (%s length)", cycle, where, minimum ? "minimum" : "longer");
    assert_core_reset();
    if (minimum) hold_minimum();
    else #(real'(random_range(60, 400)));
    release_core();
    first_transfers_after_core_reset(where);
    $display("[%0d] %s: %0d fills dropped by context memory at core resets so far", cycle, where,
             context_memory.fills_dropped);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit slverr;
    int waits;
    bit completed;
    longint hits;
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    realtime transfer_start;
    longint transfer_cycles;

    set_scan_chain(5);
    core_reset_mid_traffic("core reset 1", 0);
    core_reset_mid_traffic("core reset 2", 1);
    core_reset_mid_traffic("core reset 3", 1);

    // configuration kept through the reset
    $display("[%0d] core reset: configuration kept", cycle);
    read_expect(ADDR_SCAN_CHAIN, 32'd5, 32'h7);
    flow = make_conn(2, 12, 3);
    start_one_resync(flow, "core reset resync");
    base = stream_base(flow);
    fill_stream(stream, 128);
    for (int k = 0; k < 5; k++) put_header(stream, 6 + 22 * k, 8'd23, 16'h0303, 17);
    send_words(flow, base, stream, 0, 128);
    expect_confirmation(flow, 1, base + 116, "chain of five after core reset");

    // a confirmation left unread when the core is reset
    flow = make_conn(2, 13, 3);
    start_one_resync(flow, "core reset queued confirmation");
    base = stream_base(flow);
    send_words(flow, base, stream, 0, 128);
    wait_cycles(CONFIRM_CYCLES + 8);
    read_expect(ADDR_RESYNC_CONN, {8'h80, flow});
    read_expect(ADDR_RESYNC_POS, base + 116);

    // status, counters and the queue while the core is in reset
    $display("[%0d] core reset: status, counter and queue accesses during reset", cycle);
    assert_core_reset();
    wait_cycles(20);
    read_expect(ADDR_STATUS, 32'h0, 32'h3);
    read_expect(12'(HITS * 4), 32'h0, 32'hffff_ffff, 1);
    read_expect(ADDR_SCAN_CHAIN, 32'd5, 32'h7);
    read_expect(ADDR_RESYNC_CONN, 32'h0, 32'h0, 1);
    read_expect(ADDR_RESYNC_POS, 32'h0, 32'h0, 1);
    write_expect(ADDR_RESYNC_POP, 32'h1, 1);
    write_expect(ADDR_RESYNC_COMMIT, {8'h00, flow}, 1);
    write_expect(ADDR_RECORD_POS, base + 116);
    read_expect(ADDR_RECORD_POS, base + 116);
    release_core();
    first_transfers_after_core_reset("core reset reads");
    read_expect(ADDR_STATUS, 32'h3, 32'h3);
    read_expect(ADDR_RESYNC_CONN, 32'h0);
    read_expect(ADDR_RESYNC_POS, 32'h0);
    read_expect(ADDR_RECORD_POS, base + 116);

    // a core reset at each point of a counter read
    transfer_cycles = cycle;
    apb.transfer(0, 12'(HITS * 4), 32'h0, data, slverr, waits, completed);
    transfer_cycles = cycle - transfer_cycles + 4;
    $display("[%0d] core reset: sweep over a counter read of %0d core cycles", cycle, transfer_cycles);
    for (int offset = 0; offset < transfer_cycles; offset += 2) begin
      hits = model.counter[HITS];
      fork
        apb.transfer(0, 12'(HITS * 4), 32'h0, data, slverr, waits, completed);
        begin
          wait (apb.busy);
          transfer_start = $realtime;
          wait_cycles(offset);
          assert_core_reset();
          hold_minimum();
          release_core();
        end
      join
      if (offset % 10 == 0) $display("[%0d] core reset %0d cycles into a counter read: pslverr %b data %0d waits %0d",
                                       cycle, offset, slverr, data, waits);
      if (!completed) report_error($sformatf("counter read with core reset at %0d cycles did not complete", offset));
      if (waits > COUNTER_WAIT_LIMIT) report_error($sformatf("counter read with core reset waited %0d cycles", waits));
      if (!slverr && data != hits[31:0] && data != 0) begin
        report_error($sformatf("counter read with core reset at %0d cycles gave %0d, expected %0d or an error",
                               offset, data, hits));
      end
      if (slverr && data != 0 && offset == 0) begin
        report_error($sformatf("counter read during core reset returned %0d with pslverr", data));
      end
      first_transfers_after_core_reset_quiet();
    end
    check_counters("core reset end");
  endtask

  task automatic first_transfers_after_core_reset_quiet();
    wait_link_up("core reset sweep");
    wait_quiet("core reset sweep");
  endtask

  task automatic apb_reset_release_and_check(string where, int expected_chain);
    bit slverr;
    int waits;
    bit completed;
    logic [31:0] data;
    int ready_wait;
    apb_presetn = 1'b1;

    // Start after the first APB cycle whose ready is high, or after the
    // synchronizer when the slave keeps ready low while idle.
    ready_wait = 0;
    @(negedge apb_pclk);
    while (apb_pready !== 1'b1 && ready_wait < 2) begin
      @(negedge apb_pclk);
      ready_wait++;
    end
    apb.transfer(0, ADDR_SCAN_CHAIN, 32'h0, data, slverr, waits, completed);
    if (!completed || slverr || data[2:0] != 3'(expected_chain)) begin
      report_error($sformatf("%s: first read after APB reset gave %0d (pslverr %b, completed %b), expected %0d",
                             where, data[2:0], slverr, completed, expected_chain));
    end
    read_expect(ADDR_SCAN_IDLE, 32'h100, 32'hffff);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit slverr;
    int waits;
    bit completed;
    bit write;
    real phase;

    // record registers return to zero
    $display("[%0d] APB reset: record registers cleared", cycle);
    write_expect(ADDR_RECORD_LO, 32'hdead_beef);
    write_expect(ADDR_RECORD_HI, 32'h0123_4567);
    write_expect(ADDR_RECORD_POS, 32'h89ab_cdef);
    read_expect(ADDR_RECORD_HI, 32'h0123_4567);
    assert_apb_reset();
    hold_minimum();
    apb_reset_release_and_check("APB reset with record registers set", 3);
    read_expect(ADDR_RECORD_LO, 32'h0);
    read_expect(ADDR_RECORD_HI, 32'h0);
    read_expect(ADDR_RECORD_POS, 32'h0);

    // mid-traffic: the core goes on and counters keep counting
    for (int round = 0; round < 2; round++) begin
      set_scan_chain(6);
      start_traffic(150);
      wait_cycles(random_range(100, 600));
      $display("[%0d] APB reset in mid-traffic, round %0d", cycle, round);
      assert_apb_reset();
      hold_minimum();
      apb_reset_release_and_check("APB reset mid-traffic", 3);
      wait_quiet("APB reset traffic");
      check_counters("APB reset traffic");
    end

    // an APB reset at each point of a counter read or a configuration write
    for (int step = 0; step < 9; step++) begin
      for (int p = 0; p < 3; p++) begin
        phase = 0.7 + 3.1 * p + 0.37 * step;
        write = (p == 1);
        if (write) begin
          write_expect(ADDR_SCAN_CHAIN, 32'd6);
          wait_config();
          model.scan_chain = 6;
        end
        fork
          apb.transfer(write, write ? ADDR_SCAN_CHAIN : 12'(HITS * 4), 32'd2, data, slverr, waits, completed);
          begin
            wait (apb.busy);
            @(posedge apb_pclk);
            repeat (step) @(posedge apb_pclk);
            #(phase);
            assert_apb_reset();
          end
        join
        if (completed && !write && (slverr || data != model.counter[HITS])) begin
          report_error($sformatf("counter read completed before APB reset gave %0d pslverr %b", data, slverr));
        end
        hold_minimum();
        apb_reset_release_and_check($sformatf("APB reset at cycle %0d of a %s", step, write ? "write" : "read"), 3);
      end
      $display("[%0d] APB reset swept to cycle %0d of a transfer", cycle, step);
    end
    check_counters("APB reset end");
  endtask

  task automatic test_both_resets();
    // together, from mid-traffic, at the minimum length
    for (int round = 0; round < 5; round++) begin
      set_scan_chain(6);
      start_traffic(120);
      wait_cycles(random_range(100, 900));
      $display("[%0d] both resets, round %0d", cycle, round);
      case (round)
        0: begin
          assert_core_reset();
          assert_apb_reset();
          hold_minimum();
          release_core();
          apb_presetn = 1'b1;
        end
        1: begin
          assert_core_reset();
          #(real'(random_range(1, 30)));
          assert_apb_reset();
          hold_minimum();
          release_core();
          apb_presetn = 1'b1;
        end
        2: begin
          assert_apb_reset();
          #(real'(random_range(1, 30)));
          assert_core_reset();
          hold_minimum();
          apb_presetn = 1'b1;
          #(real'(random_range(1, 30)));
          release_core();
        end
        3: begin
          assert_core_reset();
          assert_apb_reset();
          hold_minimum();
          release_core();
          #(real'(random_range(1, 50)));
          apb_presetn = 1'b1;
        end
        default: begin
          assert_core_reset();
          assert_apb_reset();
          #(real'(random_range(60, 300)));
          apb_presetn = 1'b1;
          release_core();
        end
      endcase
      first_transfers_after_core_reset("both resets");
      read_expect(ADDR_SCAN_CHAIN, 32'd3, 32'h7);
      read_expect(ADDR_SCAN_IDLE, 32'h100, 32'hffff);
      read_expect(ADDR_STATUS, 32'h3, 32'h3);
    end
  endtask

  // ---------------------------------------------------------------- random

  task automatic test_random();
    logic [CONN_W-1:0] stable[$];
    bit directions[$];
    logic [CONN_W-1:0] conn;
    logic [SEQ_W-1:0] base;
    byte_queue_t stream;
    int headers;
    int position;
    int payloads;
    logic [7:0] record_type;
    logic [CONN_W-1:0] taken[$];

    rx_engine.update_delay_max = 40;
    tx_engine.update_delay_max = 40;
    context_memory.credit_percent = 70;
    context_memory.fill_delay_max = 30;
    context_memory.reorder_percent = 20;
    context_memory.beat_gap_percent = 10;

    // stable flows in their own sets, some resyncing
    for (int i = 0; i < 16; i++) begin
      stable.push_back(make_conn(i % 4, 20 + i / 4, 1));
      directions.push_back(1'b0);
    end
    prefill(stable, directions, "random prefill");
    for (int round = 0; round < 6; round++) begin
      $display("[%0d] random round %0d", cycle, round);
      random_churn(80, 4, 2, 8, 8);
      for (int i = 0; i < 40; i++) begin
        conn = stable[random_range(0, stable.size() - 1)];
        if (random_percent(10)) rx_out_of_order(conn);
        else rx_in_order(conn);
      end
      wait_quiet("random lookups", 80000);

      // Payload on resyncing stable flows, with random chains. Eight flows
      // at most, so the host's queue, drained after each round, never fills.
      payloads = 0;
      foreach (stable[i]) begin
        if (model.has_slot(stable[i]) && payloads < QUEUE_DEPTH) begin
          payloads++;
          base = stream_base(stable[i]);
          fill_stream(stream, 256);
          headers = random_range(1, 5);
          position = random_range(0, 40);
          for (int k = 0; k < headers && position + 5 < 256; k++) begin
            record_type = 8'(random_range(20, 24));
            put_header(stream, position, record_type, 16'h0303, random_range(17, 60));
            position += 5 + {stream[position + 3], stream[position + 4]};
          end
          payload.queue_stream(stable[i], base, stream, 0, 64 * random_range(1, 4), cycle + 2);
        end
      end
      for (int i = 0; i < 30; i++) begin
        conn = stable[random_range(0, stable.size() - 1)];
        rx_in_order(conn, 0, cycle + random_range(0, 60));
      end
      wait_quiet("random payload", 80000);
      drain_confirmations($sformatf("random round %0d", round), taken);
      if (round % 2 == 1) begin
        position = random_range(0, 3);
        conn = make_conn(position, 31, random_range(5000, 6000));
        rx_engine.queue_bogus_update(conn, 4'(random32()));
        wait_quiet("random bogus update");
      end
    end
    check_counters("random end");
  endtask

  // ---------------------------------------------------------------- resync races and early transfers

  // Read a counter straight from the block.
  task automatic read_counter(int index, output logic [31:0] value);
    bit slverr;
    int waits;
    apb_access(0, 12'(index * 4), 32'h0, value, slverr, waits);
    if (slverr) report_error($sformatf("read of %s gives pslverr", counter_name(index)));
  endtask

  // Wait until every RX lookup is answered, whatever updates are held.
  task automatic wait_answered_rx(string where);
    longint start;
    start = cycle;
    while (!rx_engine.lookups_done()) begin
      next_cycle();
      if (cycle - start > 4000) begin
        report_error($sformatf("%s: RX lookups not answered after 4000 cycles", where));
        break;
      end
    end
    wait_cycles(8);
  endtask

  // Queue one word that holds a header at byte 10 of length 100, so that a
  // chain of one confirms at base + 115.
  function automatic logic [PAY_W-1:0] single_header_word();
    byte_queue_t stream;
    fill_stream(stream, 64);
    put_header(stream, 10, 8'd23, 16'h0303, 100);
    return word_from_stream(stream, 0, 64);
  endfunction

  // The APB reset is held for its minimum and released at each phase of
  // apb_pclk. A read of ID or a write of RECORD_LO then begins with its setup
  // phase at the first or the second falling edge after the release, and
  // must complete.
  task automatic test_early_apb_transfer();
    logic [31:0] data;
    logic [31:0] value;
    bit slverr;
    int waits;
    bit completed;
    int failures;
    int trials;
    realtime released;
    realtime setup_edge;
    int edges_after;

    apb.hang_limit = 120;
    failures = 0;
    trials = 0;
    for (int phase = 0; phase < 10; phase++) begin
      for (int start = 1; start <= 2; start++) begin
        for (int write = 0; write < 2; write++) begin
          @(posedge apb_pclk);
          assert_apb_reset();
          hold_minimum();
          #(real'(phase));
          apb_presetn = 1'b1;
          released = $realtime;
          if (start == 2) @(negedge apb_pclk);
          value = random32();

          // rising edges from the release to the one that samples the setup phase
          fork
            apb.transfer(write, write ? ADDR_RECORD_LO : ADDR_ID, value, data, slverr, waits, completed);
            begin
              @(posedge apb_pclk iff (apb_psel === 1'b1 && apb_penable === 1'b0));
              setup_edge = $realtime;
            end
          join
          edges_after = int'($floor((setup_edge - released) / apb_period_ns)) + 1;
          trials++;
          if (!completed || slverr || (!write && data !== ID_VALUE)) begin
            failures++;
            report_error($sformatf("early transfer: %s at rising edge %0d after the APB reset (released %0.2f ns after an edge, setup at falling edge %0d): completed %b pslverr %b data 0x%08h, expected completion without error%s",
                                   write ? "write of RECORD_LO" : "read of ID", edges_after, real'(phase) + 0.131,
                                   start, completed, slverr, data,
                                   write ? "" : $sformatf(" and 0x%08h", ID_VALUE)));
          end else if (write) begin
            read_expect(ADDR_RECORD_LO, value);
          end
        end
      end
      $display("[%0d] early transfer: release phase %0.2f ns done, %0d of %0d transfers failed so far", cycle,
               real'(phase) + 0.131, failures, trials);
    end
    apb.hang_limit = 200;
    read_expect(ADDR_SCAN_CHAIN, 32'd3, 32'h7);
    check_counters("early transfer end");
  endtask

  // A commit and an RX lookup past the confirmed position meet in the
  // flow's bank. The lookup is accepted x cycles after the edge that
  // samples the commit write's setup phase, for every x over the write.
  // Either the commit lands first, and the lookup is answered from the
  // committed record, or the lookup ends the wait, the commit is dropped and
  // counted, and the flow sends a new start on its next lookup.
  task automatic test_commit_race();
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    logic [SEQ_W-1:0] seq;
    logic [LEN_W-1:0] len;
    logic [RSEQ_W-1:0] record;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] starts_before;
    logic [31:0] starts_after;
    logic [SIDE_W-1:0] racing_side;
    int racing_status;
    int next_status;
    longint anchor;
    longint accepted;
    longint span;
    bit lost;
    int commit_first;
    int lookup_first;
    context_entry ctx;
    string name;

    set_scan_chain(1);
    set_scan_idle(0);
    commit_first = 0;
    lookup_first = 0;
    span = 100;
    for (int x = 0; x <= span; x++) begin
      lost = x % 2;
      flow = make_conn(x % 4, 4 + (x / 4) % 24, 40 + x / 96);
      resync_at(flow, resume, "commit race start");
      payload.queue_word(flow, resume, 64, single_header_word());
      while (!payload.idle()) wait_cycles(1);
      position = resume + SEQ_W'(115);
      wait_cycles(CONFIRM_CYCLES + 8);
      take_expected(flow, position, "commit race");
      read_counter(UPDATES_DROPPED, dropped_before);
      read_counter(RESYNC_STARTS, starts_before);

      // the commit, and the lookup past the position inside it
      record = random64();
      write_expect(ADDR_RECORD_LO, record[31:0]);
      write_expect(ADDR_RECORD_HI, record[63:32]);
      write_expect(ADDR_RECORD_POS, position);
      model.commit_sent(flow, record, position);
      seq = lost ? resume + SEQ_W'(20) : resume;
      len = LEN_W'(position + SEQ_W'(50) - seq);
      fork
        begin
          longint write_start;
          write_start = cycle;
          write_expect(ADDR_RESYNC_COMMIT, {8'h00, flow});
          if (x == 0) begin
            span = cycle - write_start;
            $display("[%0d] commit race: the commit write takes %0d cycles, swept cycle by cycle", cycle, span);
          end
        end
        begin
          @(posedge apb_pclk iff (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_paddr == ADDR_RESYNC_COMMIT));
          anchor = cycle;
          rx_engine.queue_lookup(flow, seq, len, anchor + x);
          flow_next_seq[int'(flow)] = seq + SEQ_W'(len);
        end
      join
      wait_answered_rx("commit race lookup");
      accepted = rx_engine.last_accept_cycle - anchor;
      wait_cycles(CONFIRM_CYCLES);
      model.commit(flow, record, position, cycle);
      wait_quiet("commit race lookup");
      ctx = model.entry(flow, 1'b0);
      racing_status = ctx.last_status;
      racing_side = ctx.last_side;
      rx_in_order(flow, 16'd100);
      wait_quiet("commit race next lookup");
      next_status = ctx.last_status;
      read_counter(UPDATES_DROPPED, dropped_after);
      read_counter(RESYNC_STARTS, starts_after);

      name = $sformatf("commit race, lookup %0d cycles after the setup edge, %s", accepted,
                       lost ? "after a lost segment" : "in sequence");
      if (racing_status == ST_RESYNC) begin
        lookup_first++;
        if (next_status != ST_RESYNC) begin
          report_error($sformatf("%s: the lookup past 0x%08h ended the wait (status 2), and yet the next lookup gets status %0d with record 0x%016h and next header 0x%08h: the commit was applied",
                                 name, position, next_status, ctx.last_side[159:96], ctx.last_side[207:176]));
        end
        if (dropped_after - dropped_before != 1) begin
          report_error($sformatf("%s: lookup first, UPDATES_DROPPED rose by %0d, expected 1 for the dropped commit", name,
                                 dropped_after - dropped_before));
        end
        if (starts_after - starts_before != 1) begin
          report_error($sformatf("%s: lookup first, RESYNC_STARTS rose by %0d, expected a new start on the next lookup",
                                 name, starts_after - starts_before));
        end
      end else begin
        commit_first++;
        if (racing_status != (lost ? ST_OUT_OF_ORDER : ST_HIT) || racing_side[159:96] != record
            || racing_side[207:176] != position || racing_side[175:160] != 0) begin
          report_error($sformatf("%s: status %0d record 0x%016h next header 0x%08h offset %0d, expected status %0d with record 0x%016h at 0x%08h, or status 2",
                                 name, racing_status, racing_side[159:96], racing_side[207:176],
                                 racing_side[175:160], lost ? ST_OUT_OF_ORDER : ST_HIT, record, position));
        end
        if (dropped_after != dropped_before) begin
          report_error($sformatf("%s: commit first, UPDATES_DROPPED rose by %0d", name, dropped_after - dropped_before));
        end
        if (starts_after - starts_before != (lost ? 1 : 0)) begin
          report_error($sformatf("%s: commit first, RESYNC_STARTS rose by %0d, expected %0d", name,
                                 starts_after - starts_before, lost ? 1 : 0));
        end
      end
      if (x % 10 == 0 || x == span) begin
        $display("[%0d] commit race: offset %0d done, %0d commits first, %0d lookups first", cycle, x, commit_first,
                 lookup_first);
      end
    end
    if (commit_first == 0 || lookup_first == 0) begin
      report_error($sformatf("commit race: the sweep gave %0d commits first and %0d lookups first, so it missed the window",
                             commit_first, lookup_first));
    end
    check_counters("commit race end");
  endtask

  // A payload word completes a chain of one at edge t and confirms P. The
  // flow's next segment, in sequence, runs 100 bytes past P and is accepted
  // at edge t + 1 + d. In either order the flow must not wait at P, its
  // commit for P is dropped, and it sends a new start on its next lookup.
  task automatic test_late_confirmation();
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    logic [RSEQ_W-1:0] record;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] starts_before;
    logic [31:0] starts_after;
    logic [SIDE_W-1:0] passing_side;
    int passing_status;
    longint word_at;
    longint distance;
    bit confirmation_first;
    context_entry ctx;
    string name;

    set_scan_chain(1);
    set_scan_idle(0);
    for (int d = 0; d <= 15; d++) begin
      flow = make_conn(d % 4, 8 + d, 60);
      resync_at(flow, resume, "late confirmation start");
      read_counter(UPDATES_DROPPED, dropped_before);
      read_counter(RESYNC_STARTS, starts_before);
      position = resume + SEQ_W'(115);

      // the word that confirms, and the segment that passes P
      word_at = cycle + 6;
      payload.queue_word(flow, resume, 64, single_header_word(), word_at);
      rx_engine.queue_lookup(flow, resume, LEN_W'(position + SEQ_W'(100) - resume), word_at + 1 + d);
      flow_next_seq[int'(flow)] = position + SEQ_W'(100);
      wait_quiet("late confirmation segment");
      distance = rx_engine.last_accept_cycle - payload.last_word_cycle;
      ctx = model.entry(flow, 1'b0);
      passing_status = ctx.last_status;
      passing_side = ctx.last_side;
      confirmation_first = passing_side[207:176] == position;
      name = $sformatf("late confirmation, lookup at edge t + %0d (%s first)", distance,
                       confirmation_first ? "confirmation" : "lookup");

      // the host reads the queue and commits P
      wait_cycles(CONFIRM_CYCLES + 8);
      take_expected(flow, position, name);
      record = random64();
      commit_record(flow, record, position);
      read_counter(UPDATES_DROPPED, dropped_after);
      rx_in_order(flow, 16'd100);
      wait_quiet("late confirmation next segment");
      read_counter(RESYNC_STARTS, starts_after);

      if (passing_status != ST_RESYNC) begin
        report_error($sformatf("%s: the segment past 0x%08h gets status %0d, expected 2", name, position, passing_status));
      end
      if (ctx.last_status != ST_RESYNC) begin
        report_error($sformatf("%s: the next segment gets status %0d with record 0x%016h and next header 0x%08h, expected status 2: the flow waited for a position that its data had passed",
                               name, ctx.last_status, ctx.last_side[159:96], ctx.last_side[207:176]));
      end
      if (dropped_after - dropped_before != (confirmation_first ? 1 : 2)) begin
        report_error($sformatf("%s: UPDATES_DROPPED rose by %0d, expected %0d", name, dropped_after - dropped_before,
                               confirmation_first ? 1 : 2));
      end
      if (starts_after - starts_before != 1) begin
        report_error($sformatf("%s: RESYNC_STARTS rose by %0d, expected a new start on the next segment", name,
                               starts_after - starts_before));
      end
      $display("[%0d] %s: statuses %0d then %0d", cycle, name, passing_status, ctx.last_status);
    end
    check_counters("late confirmation end");
  endtask

  // Hits before a resync hold their updates, with flag bit 0 set, until
  // after the commit and a hit on the committed record. Those updates must
  // write nothing; the update of the hit after the commit must write.
  task automatic test_held_update();
    logic [CONN_W-1:0] flow;
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    logic [RSEQ_W-1:0] record;
    logic [RSEQ_W-1:0] written_record;
    logic [SEQ_W-1:0] written_header;
    logic [OFFSET_W-1:0] written_offset;
    int held;
    context_entry ctx;
    string name;

    set_scan_chain(1);
    set_scan_idle(0);
    record = 64'h5eed;
    for (int hits = 1; hits <= 3; hits++) begin
      flow = make_conn(hits % 4, 12 + hits, 70);
      name = $sformatf("held update, %0d hits held", hits);
      rx_in_order(flow);
      wait_quiet("held update fill");
      ctx = model.entry(flow, 1'b0);

      // hits whose updates wait, then a lost segment
      rx_engine.flag_percent = 100;
      rx_engine.hold_updates(flow);
      repeat (hits) rx_in_order(flow, 16'd300);
      wait_answered_rx(name);
      if (ctx.last_status != ST_HIT) report_error($sformatf("%s: the last held hit got status %0d", name, ctx.last_status));
      rx_out_of_order(flow, 16'd1000);
      wait_answered_rx(name);
      if (ctx.last_status != ST_OUT_OF_ORDER) begin
        report_error($sformatf("%s: the lost segment got status %0d, expected 1", name, ctx.last_status));
      end
      resume = flow_next_seq[int'(flow)];
      wait_cycles(40);

      // confirmation, commit and a hit on the committed record
      payload.queue_word(flow, resume, 64, single_header_word());
      while (!payload.idle()) wait_cycles(1);
      position = resume + SEQ_W'(115);
      wait_cycles(CONFIRM_CYCLES + 8);
      take_expected(flow, position, name);
      commit_record(flow, record, position);
      rx_engine.queue_lookup(flow, resume, 16'd200);
      flow_next_seq[int'(flow)] = resume + SEQ_W'(200);
      wait_answered_rx(name);
      if (ctx.last_status != ST_HIT || ctx.last_side[159:96] != record || ctx.last_side[207:176] != position) begin
        report_error($sformatf("%s: the segment after the commit gets status %0d record 0x%016h next header 0x%08h, expected 0 with 0x%016h at 0x%08h",
                               name, ctx.last_status, ctx.last_side[159:96], ctx.last_side[207:176], record, position));
      end
      held = rx_engine.updates_waiting(flow);
      if (held != hits + 2) report_error($sformatf("%s: %0d updates held, expected %0d", name, held, hits + 2));
      written_record = rx_engine.update_queue[$].rec_seq;
      written_header = rx_engine.update_queue[$].next_hdr;
      written_offset = rx_engine.update_queue[$].offset;
      rx_engine.flag_percent = 0;

      // the updates of the hits before the resync
      rx_engine.release_some_updates(flow, hits);
      while (rx_engine.updates_waiting(flow) > 2) wait_cycles(1);
      wait_cycles(UPDATE_CYCLES + 4);
      rx_in_order(flow, 16'd100);
      wait_answered_rx(name);
      if (ctx.last_status != ST_HIT || ctx.last_side[159:96] != record || ctx.last_side[207:176] != position
          || ctx.last_side[175:160] != 0) begin
        report_error($sformatf("%s: after the held updates, status %0d record 0x%016h next header 0x%08h offset %0d, expected 0 with 0x%016h at 0x%08h offset 0",
                               name, ctx.last_status, ctx.last_side[159:96], ctx.last_side[207:176],
                               ctx.last_side[175:160], record, position));
      end

      // the rest, including the update of the hit after the commit
      rx_engine.release_updates(flow);
      wait_quiet(name);
      wait_cycles(UPDATE_CYCLES);
      rx_in_order(flow, 16'd100);
      wait_quiet(name);
      if (ctx.last_status != ST_HIT || ctx.last_side[159:96] != written_record
          || ctx.last_side[207:176] != written_header || ctx.last_side[175:160] != written_offset) begin
        report_error($sformatf("%s: after the update of the hit on the committed record, status %0d record 0x%016h next header 0x%08h offset %0d, expected 0 with 0x%016h at 0x%08h offset %0d",
                               name, ctx.last_status, ctx.last_side[159:96], ctx.last_side[207:176],
                               ctx.last_side[175:160], written_record, written_header, written_offset));
      end
      $display("[%0d] %s: committed record kept, later update written", cycle, name);
    end
    rx_engine.flag_percent = 70;
    check_counters("held update end");
  endtask

  // With SCAN_IDLE at 16 (T of 4,096 cycles), each slot is left idle for
  // T/4 + k(T/8 + 137) cycles before SCAN_IDLE is written 0 for 2T and then
  // 16 again. One flow of each k gets its next word at T - 32 of counted idle
  // time and must still confirm, another at 9T/8 + 32 and must not. Each
  // round starts at another phase of the idle timer's ticks.
  task automatic test_idle_pause_phase();
    localparam int IDLE = 16;
    localparam int PHASES = 5;
    localparam int MARGIN = 32;
    logic [CONN_W-1:0] flows[$];
    logic [CONN_W-1:0] taken[$];
    longint first_word[$];
    longint probe_word[$];
    int order[$];
    longint idle_time;
    longint plan;
    longint paused;
    longint resumed;
    byte_queue_t stream;
    logic [SEQ_W-1:0] bases[$];
    bit confirmed;
    int phase;
    int late;
    string name;

    idle_time = IDLE * IDLE_UNIT;
    set_scan_chain(3);
    set_scan_idle(IDLE);
    fill_stream(stream, 128);
    put_header(stream, 10, 8'd23, 16'h0303, 17);
    put_header(stream, 32, 8'd23, 16'h0303, 60);
    put_header(stream, 97, 8'd23, 16'h0303, 17);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(137 * round + 50);
      flows.delete();
      bases.delete();
      for (int i = 0; i < 2 * PHASES; i++) flows.push_back(make_conn(i % 4, 2 + 7 * round + i / 4, 80));
      start_resync(flows, "idle pause start");
      foreach (flows[i]) bases.push_back(stream_base(flows[i]));

      // first words, the latest k first
      plan = cycle + 20 + idle_time / 4 + (PHASES - 1) * (idle_time / 8 + 137);
      first_word.delete();
      for (int i = 0; i < 2 * PHASES; i++) first_word.push_back(plan - idle_time / 4 - (i / 2) * (idle_time / 8 + 137) - i % 2);
      order.delete();
      for (int i = 2 * PHASES - 1; i >= 0; i--) order.push_back(i);
      foreach (order[n]) payload.queue_word(flows[order[n]], bases[order[n]], 64, word_from_stream(stream, 0, 64),
                                           first_word[order[n]]);
      while (cycle < plan - 1) wait_cycles(1);

      // the pause
      write_expect(ADDR_SCAN_IDLE, 32'h0);
      paused = cycle;
      model.configure_idle(0, paused);
      wait_cycles(int'(2 * idle_time));
      write_expect(ADDR_SCAN_IDLE, 32'(IDLE));
      resumed = cycle;
      model.configure_idle(IDLE, resumed);

      // probes at T - 32 and 9T/8 + 32 of counted idle time
      probe_word.delete();
      for (int i = 0; i < 2 * PHASES; i++) begin
        probe_word.push_back(resumed - (paused - first_word[i])
                             + ((i % 2) ? idle_time + idle_time / 8 + MARGIN : idle_time - MARGIN));
      end
      order.delete();
      for (int i = 0; i < 2 * PHASES; i++) order.push_back(i);
      order.sort() with (probe_word[item]);
      foreach (order[n]) payload.queue_word(flows[order[n]], bases[order[n]] + 64, 64, word_from_stream(stream, 64, 64),
                                           probe_word[order[n]]);
      while (!payload.idle()) wait_cycles(1);
      wait_cycles(CONFIRM_CYCLES + 8);

      // the queue holds exactly the flows probed before T
      drain_confirmations($sformatf("idle pause round %0d", round), taken);
      late = 0;
      for (int i = 0; i < 2 * PHASES; i++) begin
        confirmed = 0;
        foreach (taken[n]) if (taken[n] == flows[i]) confirmed = 1;
        phase = i / 2;
        name = $sformatf("idle pause round %0d, k = %0d, %0d cycles idle before the pause", round, phase,
                         paused - first_word[i]);
        if (i % 2 == 0 && !confirmed) begin
          report_error($sformatf("%s: the slot was freed before %0d cycles of counted idle time", name,
                                 idle_time - MARGIN));
        end
        if (i % 2 == 1 && confirmed) begin
          late++;
          report_error($sformatf("%s: the slot still held its chain at %0d cycles of counted idle time, beyond 9T/8 = %0d",
                                 name, idle_time + idle_time / 8 + MARGIN, idle_time + idle_time / 8));
        end
      end
      $display("[%0d] idle pause round %0d: paused %0d cycles, %0d slots late", cycle, round, resumed - paused, late);
    end
    set_scan_idle(0);
    check_counters("idle pause end");
  endtask

  // Look up the flow in the RX stream and wait for the answer. Returns the
  // cycle of acceptance and the status and sideband of the response.
  task automatic answered_lookup(logic [CONN_W-1:0] conn, logic [SEQ_W-1:0] seq, logic [LEN_W-1:0] len,
                                 longint earliest, string where, output longint accepted, output int status,
                                 output logic [SIDE_W-1:0] side);
    context_entry ctx;
    int responses;
    longint start;
    ctx = model.entry(conn, 1'b0);
    responses = ctx.responses;
    accepted = -1;
    start = cycle;
    rx_engine.queue_lookup(conn, seq, len, earliest);
    flow_next_seq[int'(conn)] = seq + SEQ_W'(len);
    while (ctx.responses == responses) begin
      next_cycle();
      if (accepted < 0 && ctx.lookups.size() > 0) accepted = ctx.lookups[$].accept_cycle;
      if (cycle - start > 2000) begin
        report_error($sformatf("%s: no response 2000 cycles after the lookup was queued", where));
        break;
      end
    end
    status = ctx.last_status;
    side = ctx.last_side;
  endtask

  // Let the load run and check that the bank took nearly one lookup every
  // two cycles, so that the checks around it meet a saturated bank.
  task automatic expect_saturated(int window, string where);
    longint earlier;
    longint taken;
    earlier = rx_engine.accept_count + tx_engine.accept_count;
    wait_cycles(window);
    taken = rx_engine.accept_count + tx_engine.accept_count - earlier;
    $display("[%0d] %s: %0d lookups taken in %0d cycles", cycle, where, taken, window);
    if (taken * 20 < window * 9) begin
      report_error($sformatf("%s: the bank took %0d lookups in %0d cycles, below 90%% of one in two cycles", where,
                             taken, window));
    end
  endtask

  // Both engines keep one bank busy with hits of the three other contexts
  // in a flow's set, so that the bank takes a lookup every two cycles and
  // every compare reads that set. Under this load a chain of one confirms
  // the flow, the host commits, and the flow's lookups must show each within
  // the interface's bounds.
  task automatic test_saturated_confirmation();
    localparam int BANK = 2;
    localparam int SET = 9;
    localparam int SETTLE = 200;
    localparam int COMMIT_WINDOW = 16;
    localparam int LATE_PROBES = 16;
    localparam int PROBE_SPACING = 24;
    logic [CONN_W-1:0] flow;
    logic [CONN_W-1:0] neighbour;
    logic [CONN_W-1:0] conns[$];
    bit directions[$];
    logic [SEQ_W-1:0] resume;
    logic [SEQ_W-1:0] position;
    logic [SEQ_W-1:0] seq;
    logic [RSEQ_W-1:0] record;
    logic [SIDE_W-1:0] side;
    int status;
    longint accepted;
    longint word_at;
    longint committed_at;
    longint commit_start;
    longint load_start;
    longint load_cycles;
    longint lookups_taken;
    bit loading;
    bit paused;
    bit tx_turn;
    int saved_late [2];

    set_scan_chain(1);
    set_scan_idle(0);
    flow = make_conn(BANK, SET, 90);
    neighbour = make_conn(BANK, SET, 91);

    // Fill the set with both contexts of the flow and of a neighbour, one at
    // a time. Concurrent misses can leave the tree LRU on a valid way while
    // a way is still free.
    conns.push_back(flow);
    directions.push_back(1'b0);
    conns.push_back(flow);
    directions.push_back(1'b1);
    conns.push_back(neighbour);
    directions.push_back(1'b0);
    conns.push_back(neighbour);
    directions.push_back(1'b1);
    for (int round = 0; round < 3; round++) begin
      foreach (conns[i]) begin
        if (model.is_resident(conns[i], directions[i])) continue;
        if (directions[i]) tx_lookup(conns[i]);
        else rx_in_order(conns[i]);
        wait_quiet("saturated confirmation prefill");
      end
    end
    resync_at(flow, resume, "saturated confirmation start");
    foreach (conns[i]) begin
      if (!model.is_resident(conns[i], directions[i])) begin
        report_error($sformatf("saturated confirmation: %s is not cached after the prefill",
                               context_name(conns[i], directions[i])));
      end
    end
    position = resume + SEQ_W'(115);

    // Send every update on time. A late one holds back the later updates of
    // its context, and the pins it leaves stop that context's lookups.
    saved_late[0] = rx_engine.late_update_percent;
    saved_late[1] = tx_engine.late_update_percent;
    rx_engine.late_update_percent = 0;
    tx_engine.late_update_percent = 0;
    rx_engine.clear_statistics();
    tx_engine.clear_statistics();
    loading = 1;
    paused = 0;
    load_start = cycle;
    $display("[%0d] saturated confirmation: both engines load bank %0d set %0d", cycle, BANK, SET);

    fork
      // load, one queued lookup per engine at a time
      begin
        tx_turn = 0;
        while (loading) begin
          if (!paused && rx_engine.lookup_queue.size() == 0) rx_in_order(neighbour, 16'(random_range(64, 1460)));
          if (!paused && tx_engine.lookup_queue.size() == 0) begin
            tx_lookup(tx_turn ? neighbour : flow);
            tx_turn = !tx_turn;
          end
          next_cycle();
        end
      end

      begin
        wait_cycles(SETTLE / 2);
        expect_saturated(SETTLE, "saturated confirmation, before the word");

        // the word that completes a chain of one, then a lookup 32 cycles on
        payload.queue_word(flow, resume, 64, single_header_word(), cycle + 4);
        while (!payload.idle()) wait_cycles(1);
        word_at = payload.last_word_cycle;
        while (cycle < word_at + CONFIRM_CYCLES - 4) next_cycle();
        answered_lookup(flow, resume, 16'd50, word_at + CONFIRM_CYCLES, "saturated confirmation probe", accepted,
                        status, side);
        $display("[%0d] saturated confirmation: lookup at word + %0d gets status %0d, next header 0x%08h", cycle,
                 accepted - word_at, status, side[207:176]);
        if (accepted - word_at < CONFIRM_CYCLES) begin
          report_error($sformatf("saturated confirmation: the lookup was taken %0d cycles after the word, too early to check",
                                 accepted - word_at));
        end
        if (status != ST_RESYNC || side[207:176] != position || side[175:160] != 0) begin
          report_error($sformatf("saturated confirmation: the lookup taken %0d cycles after the word gets status %0d next header 0x%08h offset %0d, expected the flow waiting at 0x%08h (status 2, offset 0)",
                                 accepted - word_at, status, side[207:176], side[175:160], position));

          // find how late the confirmation landed
          seq = resume + SEQ_W'(50);
          for (int probe = 0; probe < LATE_PROBES && side[207:176] != position; probe++) begin
            answered_lookup(flow, seq, 16'd1, cycle + PROBE_SPACING, "saturated confirmation late probe", accepted,
                            status, side);
            seq += SEQ_W'(1);
          end
          $display("[%0d] saturated confirmation: %s", cycle, side[207:176] == position
                   ? $sformatf("the confirmation is first seen by a lookup taken %0d cycles after the word",
                               accepted - word_at)
                   : $sformatf("the confirmation is still not seen %0d cycles after the word", accepted - word_at));
        end

        // the host reads the queue and commits, still under load
        take_expected(flow, position, "saturated confirmation");

        // Drain the load and build it up again, so that the commit meets a
        // saturated bank whatever backlog of updates the confirmation left.
        paused = 1;
        wait_quiet("saturated confirmation pause");
        paused = 0;
        wait_cycles(SETTLE / 2);
        expect_saturated(SETTLE, "saturated confirmation, before the commit");
        record = random64();
        write_expect(ADDR_RECORD_LO, record[31:0]);
        write_expect(ADDR_RECORD_HI, record[63:32]);
        write_expect(ADDR_RECORD_POS, position);
        model.commit_sent(flow, record, position);
        commit_start = cycle;
        write_expect(ADDR_RESYNC_COMMIT, {8'h00, flow});
        committed_at = cycle;
        $display("[%0d] saturated confirmation: the commit write took %0d cycles", cycle, committed_at - commit_start);

        // The write completes once the core has taken the commit, and an RX
        // lookup 16 or more cycles after the commit must see it.
        seq = next_seq(flow);
        while (cycle < committed_at + COMMIT_WINDOW - 4) next_cycle();
        answered_lookup(flow, seq, 16'd30, committed_at + COMMIT_WINDOW, "saturated confirmation commit",
                        accepted, status, side);
        model.commit(flow, record, position, cycle);
        $display("[%0d] saturated confirmation: lookup at commit + %0d gets status %0d, record 0x%016h", cycle,
                 accepted - committed_at, status, side[159:96]);
        if (status != ST_HIT || side[159:96] != record || side[207:176] != position || side[175:160] != 0) begin
          report_error($sformatf("saturated confirmation: the segment taken %0d cycles after the commit write gets status %0d record 0x%016h next header 0x%08h offset %0d, expected status 0 with record 0x%016h at 0x%08h offset 0",
                                 accepted - committed_at, status, side[159:96], side[207:176], side[175:160],
                                 record, position));
        end

        wait_cycles(SETTLE);
        loading = 0;
      end
    join

    // every load lookup answered and every update taken
    load_cycles = cycle - load_start;
    lookups_taken = rx_engine.accept_count + tx_engine.accept_count;
    wait_quiet("saturated confirmation end");
    $display("[%0d] saturated confirmation: %0d lookups in %0d cycles of load with one pause (%0.3f a cycle)",
             cycle, lookups_taken, load_cycles, real'(lookups_taken) / real'(load_cycles));
    $display("[%0d] saturated confirmation: cycles stalled on the pin budget RX %0d TX %0d, on tags RX %0d TX %0d",
             cycle, rx_engine.pin_stall_cycles, tx_engine.pin_stall_cycles, rx_engine.tag_stall_cycles,
             tx_engine.tag_stall_cycles);
    if (rx_engine.beat0_count != rx_engine.accept_count || tx_engine.beat0_count != tx_engine.accept_count) begin
      report_error($sformatf("saturated confirmation: responses RX %0d of %0d, TX %0d of %0d lookups",
                             rx_engine.beat0_count, rx_engine.accept_count, tx_engine.beat0_count,
                             tx_engine.accept_count));
    end
    if (rx_engine.update_count != rx_engine.beat0_count || tx_engine.update_count != tx_engine.beat0_count) begin
      report_error($sformatf("saturated confirmation: updates taken RX %0d of %0d, TX %0d of %0d responses",
                             rx_engine.update_count, rx_engine.beat0_count, tx_engine.update_count,
                             tx_engine.beat0_count));
    end
    rx_engine.late_update_percent = saved_late[0];
    tx_engine.late_update_percent = saved_late[1];
    check_counters("saturated confirmation end");
  endtask

  // ---------------------------------------------------------------- two waiting flows

  // Two RX flows of bank 0 wait for their record numbers at once. A lookup of
  // the first past its position ends its own wait only, so the commit of the
  // second is applied and the late commit of the first is dropped. The
  // second flow takes each way of a fresh set in turn, with the first flow in
  // another set and then in the next way of the same set.
  task automatic test_two_waiting_flows();
    logic [CONN_W-1:0] by_way[4];
    logic [CONN_W-1:0] flows[2];
    logic [SEQ_W-1:0] resumes[2];
    logic [SEQ_W-1:0] positions[2];
    logic [RSEQ_W-1:0] records[2];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] starts_before;
    logic [31:0] starts_after;
    context_entry ctx;
    string name;

    set_scan_chain(1);
    set_scan_idle(0);
    fill_fresh_set(23, 80, by_way);
    for (int round = 0; round < 8; round++) begin
      flows[0] = round % 2 ? by_way[(round / 2 + 1) % 4] : make_conn(0, 7, 90);
      flows[1] = by_way[round / 2];
      name = $sformatf("two waiting flows, way %0d, %s", round / 2, round % 2 ? "same set" : "other set");

      // confirm both flows
      foreach (flows[i]) begin
        resync_at(flows[i], resumes[i], name);
        payload.queue_word(flows[i], resumes[i], 64, single_header_word());
        while (!payload.idle()) wait_cycles(1);
        positions[i] = resumes[i] + SEQ_W'(115);
        wait_cycles(CONFIRM_CYCLES + 8);
        take_expected(flows[i], positions[i], name);
        records[i] = random64();
      end
      read_counter(UPDATES_DROPPED, dropped_before);
      read_counter(RESYNC_STARTS, starts_before);

      // end the first wait by a lookup past its position
      rx_segment(flows[0], resumes[0], LEN_W'(positions[0] + SEQ_W'(50) - resumes[0]), name);
      ctx = model.entry(flows[0], 1'b0);
      if (ctx.last_status != ST_RESYNC) begin
        report_error($sformatf("%s: the lookup of conn 0x%06h past 0x%08h gets status %0d, expected 2", name,
                               flows[0], positions[0], ctx.last_status));
      end

      // commit the second flow and look it up in sequence
      commit_record(flows[1], records[1], positions[1]);
      rx_segment(flows[1], resumes[1], 16'd200, name);
      ctx = model.entry(flows[1], 1'b0);
      if (ctx.last_status != ST_HIT || ctx.last_side[159:96] != records[1] || ctx.last_side[207:176] != positions[1]
          || ctx.last_side[175:160] != 0) begin
        report_error($sformatf("%s: after its commit, conn 0x%06h on line %0d gets status %0d record 0x%016h next header 0x%08h offset %0d, expected 0 with 0x%016h at 0x%08h offset 0: the other flow's lookup ended its wait",
                               name, flows[1], ctx.line, ctx.last_status, ctx.last_side[159:96],
                               ctx.last_side[207:176], ctx.last_side[175:160], records[1], positions[1]));
      end

      // commit the first flow too late
      commit_record(flows[0], records[0], positions[0]);
      rx_in_order(flows[0], 16'd100);
      wait_quiet(name);
      ctx = model.entry(flows[0], 1'b0);
      if (ctx.last_status != ST_RESYNC) begin
        report_error($sformatf("%s: after its late commit, conn 0x%06h gets status %0d record 0x%016h, expected 2",
                               name, flows[0], ctx.last_status, ctx.last_side[159:96]));
      end
      read_counter(UPDATES_DROPPED, dropped_after);
      read_counter(RESYNC_STARTS, starts_after);
      if (dropped_after - dropped_before != 1) begin
        report_error($sformatf("%s: UPDATES_DROPPED rose by %0d, expected 1 for the late commit", name,
                               dropped_after - dropped_before));
      end
      if (starts_after - starts_before != 1) begin
        report_error($sformatf("%s: RESYNC_STARTS rose by %0d, expected 1 for the first flow's next lookup", name,
                               starts_after - starts_before));
      end
      $display("[%0d] %s: second flow committed, first commit dropped", cycle, name);
    end
    check_counters("two waiting flows end");
  endtask

  // ---------------------------------------------------------------- run control

  task automatic finish_run();
    if (model.outstanding_lookups() != 0) report_error("lookups still outstanding at the end");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin : core_clock
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    int unsigned phase_seed;
    int unsigned mixed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    mixed = phase_seed * 32'h9e37_79b1;
    apb_phase_ns = real'(mixed % 10000) / 1000.0;
    #(apb_phase_ns);
    forever begin
      #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
    end
  end

  // The watchdog allows 100 us for each test of the run.
  initial begin : watchdog
    string names;
    int tests;
    tests = 1;
    if ($value$plusargs("test=%s", names)) begin
      for (int i = 0; i < names.len(); i++) tests += (names[i] == ",");
    end
    if (!$value$plusargs("timeout_ns=%d", timeout_ns)) timeout_ns = 100000 * tests;
    #(real'(timeout_ns));
    report_error($sformatf("watchdog: test %s still running after %0d ns", test_name, timeout_ns));
    finish_run();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    model = new();
    model.verbose = $test$plusargs("verbose");
    $display("[0] test %s, seed %0d, clk %0.3f ns, apb_pclk %0.1f ns from %0.3f ns", test_name, seed, period_ns,
             apb_period_ns, apb_phase_ns);
    if (!aes_self_test()) report_error("key expansion differs from FIPS-197 Appendix A");

    // both resets from time zero, released in a random order
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    model.core_reset();
    hold_minimum();
    #(real'(random_range(0, 20)));
    if (random_percent(50)) begin
      rst_n = 1'b1;
      #(real'(random_range(0, 20)));
      apb_presetn = 1'b1;
    end else begin
      apb_presetn = 1'b1;
      #(real'(random_range(0, 20)));
      rst_n = 1'b1;
    end
    wait_link_up("initial reset");
    $display("[%0d] link up", cycle);

    // Run the tests of a comma-separated list in turn, with both resets
    // between them, so each starts as after the first reset.
    begin
      string remaining;
      string name;
      int test_count;
      remaining = test_name;
      test_count = 0;
      while (remaining.len() > 0) begin
        name = remaining;
        remaining = "";
        for (int i = 0; i < name.len(); i++) begin
          if (name[i] == ",") begin
            remaining = name.substr(i + 1, name.len() - 1);
            name = name.substr(0, i - 1);
            break;
          end
        end
        if (test_count > 0) reset_between_tests(name);
        $display("[%0d] test %s begins", cycle, name);
        run_test(name);
        test_count++;
      end
    end
    finish_run();
  end

  task automatic reset_between_tests(string name);
    wait_quiet($sformatf("before test %s", name));
    assert_core_reset();
    assert_apb_reset();
    hold_minimum();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_link_up($sformatf("reset before test %s", name));
    repeat (4) @(posedge apb_pclk);
  endtask

  // Run every test, and every group of checks in the long tests, as a
  // process of its own. The simulator builds each process into one C++
  // function, and a single function for the whole sequence took longer to
  // compile than the test runs.
  task automatic run_test(string name);
    case (name)
      "workload": fork test_workload(); join
      "misses": fork test_misses(); join
      "tag_race": fork test_tag_race(); join
      "resync": fork test_resync(); join
      "slots": fork test_slots(); join
      "fairness": fork test_fairness(); join
      "registers": fork test_registers(); join
      "core_reset": fork test_core_reset(); join
      "apb_reset": fork test_apb_reset(); join
      "both_resets": fork test_both_resets(); join
      "random": fork test_random(); join
      "early_apb_transfer": fork test_early_apb_transfer(); join
      "commit_race": fork test_commit_race(); join
      "late_confirmation": fork test_late_confirmation(); join
      "held_update": fork test_held_update(); join
      "idle_pause_phase": fork test_idle_pause_phase(); join
      "saturated_confirmation": fork test_saturated_confirmation(); join
      "two_waiting_flows": fork test_two_waiting_flows(); join
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
