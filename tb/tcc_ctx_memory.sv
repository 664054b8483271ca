// Context memory model

`timescale 1ns/1ps

module tcc_ctx_memory
  import tcc_pkg::*;
  import tcc_model_pkg::*;
  import tcc_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ctx_out_valid,
  input  logic [1:0] ctx_out_type,
  input  logic [CONN_W-1:0] ctx_out_conn,
  input  logic ctx_out_dir,
  input  logic [LINE_W-1:0] ctx_out_line,
  input  logic [LINK_W-1:0] ctx_out_data,
  output logic ctx_out_credit,

  output logic ctx_in_valid,
  output logic ctx_in_beat,
  output logic [CONN_W-1:0] ctx_in_conn,
  output logic ctx_in_dir,
  output logic [LINE_W-1:0] ctx_in_line,
  output logic [LINK_W-1:0] ctx_in_data,
  input  logic ctx_in_credit,
  input  logic ctx_link_up
);

  localparam int OUT_CREDITS = 15;
  localparam int IN_CREDITS = 2;

  typedef struct {
    logic [255:0] key;
    logic [127:0] ghash;
    bit aes256;
    logic [STATE_W-1:0] state;
  } record_t;

  typedef struct {
    logic [CONN_W-1:0] conn;
    bit direction;
    logic [LINE_W-1:0] line;
    longint ready_cycle;
  } fill_t;

  record_t records[int unsigned];
  fill_t fills[$];

  // pacing, set by the tests
  int credit_percent = 100;
  int fill_delay_min = 2;
  int fill_delay_max = 12;
  int beat_gap_percent = 0;
  int reorder_percent = 0;
  int key_size_percent = 50;

  // link state
  random_source generator;
  bit link_was_up = 0;
  int block_credits = 0;
  int bench_credits = 0;
  bit grant_next = 0;
  bit sending = 0;
  bit send_state_beat = 0;
  fill_t current_fill;
  logic [LINK_W-1:0] current_key_beat;
  logic [LINK_W-1:0] current_state_beat;
  bit drive_valid = 0;
  bit drive_beat = 0;
  logic [LINK_W-1:0] drive_data = '0;

  // statistics
  longint fill_request_count = 0;
  longint write_back_count = 0;
  longint fills_sent = 0;
  longint link_up_cycle = -1;
  longint fills_dropped = 0;
  longint first_credit_cycle = -1;
  longint last_state_beat_cycle[int unsigned];

  initial begin
    ctx_out_credit = 1'b0;
    ctx_in_valid = 1'b0;
    ctx_in_beat = 1'b0;
    ctx_in_conn = '0;
    ctx_in_dir = 1'b0;
    ctx_in_line = '0;
    ctx_in_data = '0;
  end

  // Create a context's record on first use, from the seed and the context
  // alone. The expected sequence number is random and the resync flag clear;
  // the key-size bit of the state is random because the key beat overrides it.
  function void make_record(int unsigned id);
    record_t record;
    random_source source;
    source = new(bench_seed, 16 + id);
    record.key = source.wide256();
    record.ghash = source.wide128();
    record.aes256 = source.percent(key_size_percent);
    record.state = source.wide512();
    record.state[STATE_RESYNC] = 1'b0;
    records[id] = record;
  endfunction

  function logic [SEQ_W-1:0] expected_seq(logic [CONN_W-1:0] conn, bit direction);
    int unsigned id;
    id = context_id(conn, direction);
    if (!records.exists(id)) make_record(id);
    return records[id].state[479:448];
  endfunction

  function void set_state_field(logic [CONN_W-1:0] conn, bit direction, int low, int width, logic [63:0] value);
    int unsigned id;
    id = context_id(conn, direction);
    if (!records.exists(id)) make_record(id);
    for (int i = 0; i < width; i++) records[id].state[low + i] = value[i];
  endfunction

  function void set_key(logic [CONN_W-1:0] conn, bit direction, logic [255:0] key, logic [127:0] ghash, bit aes256);
    int unsigned id;
    id = context_id(conn, direction);
    if (!records.exists(id)) make_record(id);
    records[id].key = key;
    records[id].ghash = ghash;
    records[id].aes256 = aes256;
  endfunction

  function logic [STATE_W-1:0] stored_state(logic [CONN_W-1:0] conn, bit direction);
    int unsigned id;
    id = context_id(conn, direction);
    if (!records.exists(id)) make_record(id);
    return records[id].state;
  endfunction

  function bit idle();
    return fills.size() == 0 && !sending && !drive_valid;
  endfunction

  function longint state_beat_cycle(logic [CONN_W-1:0] conn, bit direction);
    int unsigned id;
    id = context_id(conn, direction);
    return last_state_beat_cycle.exists(id) ? last_state_beat_cycle[id] : -1;
  endfunction

  function void link_reset();
    fills_dropped += fills.size() + sending;
    first_credit_cycle = -1;
    block_credits = 0;
    bench_credits = 0;
    grant_next = 0;
    sending = 0;
    send_state_beat = 0;
    drive_valid = 0;
    fills.delete();
  endfunction

  function void take_message();
    record_t record;
    fill_t fill;
    int unsigned id;
    if (block_credits <= 0) begin
      report_error("context link message sent without an outbound credit");
    end else begin
      block_credits--;
    end
    id = context_id(ctx_out_conn, ctx_out_dir);

    // A message sent as the core reset is asserted still counts: a
    // write-back is applied and a fill request is dropped with the link.
    if (!rst_n) begin
      if (ctx_out_type == MSG_WRITE_BACK) begin
        if (!records.exists(id)) make_record(id);
        records[id].state = ctx_out_data;
      end
      return;
    end
    if (ctx_out_type == MSG_FILL_REQ) begin
      if (ctx_out_data !== '0) report_error("fill request carries non-zero data");
      fill_request_count++;
      model.fill_request(ctx_out_conn, ctx_out_dir, int'(ctx_out_line), cycle);
      fill.conn = ctx_out_conn;
      fill.direction = ctx_out_dir;
      fill.line = ctx_out_line;
      fill.ready_cycle = cycle + generator.range(fill_delay_min, fill_delay_max);
      fills.push_back(fill);
    end else if (ctx_out_type == MSG_WRITE_BACK) begin
      write_back_count++;
      model.write_back(ctx_out_conn, ctx_out_dir, ctx_out_data, cycle);
      if (!records.exists(id)) make_record(id);
      records[id].state = ctx_out_data;
    end else begin
      report_error($sformatf("context link message of type %b", ctx_out_type));
    end
  endfunction

  // Start the next fill, usually the oldest ready one.
  function void start_fill();
    int pick;
    int unsigned id;
    record_t record;
    pick = -1;
    foreach (fills[i]) begin
      if (pick < 0 && fills[i].ready_cycle <= cycle) pick = i;
    end
    if (pick < 0) return;
    if (reorder_percent > 0 && generator.percent(reorder_percent)) begin
      foreach (fills[i]) if (fills[i].ready_cycle <= cycle && generator.percent(50)) pick = i;
    end
    current_fill = fills[pick];
    fills.delete(pick);
    id = context_id(current_fill.conn, current_fill.direction);
    if (!records.exists(id)) make_record(id);
    record = records[id];
    current_key_beat = '0;
    current_key_beat[255:0] = record.key;
    // an AES-128 key's unused half must be ignored, so it carries noise
    if (!record.aes256) current_key_beat[127:0] = generator.wide128();
    current_key_beat[383:256] = record.ghash;
    current_key_beat[384] = record.aes256;
    current_state_beat = record.state;
    sending = 1;
    send_state_beat = 0;
  endfunction

  // sample after both engines
  function void step();
    drive_valid = 0;
    if (generator == null) generator = new(bench_seed, 3);
    if (ctx_link_up !== 1'b1) begin
      if (rst_n && ctx_link_up === 1'b0) begin
        if (ctx_out_valid !== 1'b0) report_error("context link message while ctx_link_up is low");
        if (ctx_in_credit !== 1'b0) report_error("inbound credit while ctx_link_up is low");
      end else if (rst_n) begin
        report_error($sformatf("ctx_link_up is %b", ctx_link_up));
      end
      link_was_up = 0;
      link_reset();
    end else begin
      if (!link_was_up) link_up_cycle = cycle;
      link_was_up = 1;

      // outbound messages, then the credit granted in this cycle
      if (ctx_out_valid === 1'b1) begin
        take_message();
      end else if (ctx_out_valid !== 1'b0) begin
        report_error($sformatf("ctx_out_valid is %b", ctx_out_valid));
      end
      if (grant_next) block_credits++;
      grant_next = block_credits < OUT_CREDITS && generator.percent(credit_percent);

      // inbound credits
      if (ctx_in_credit === 1'b1) begin
        bench_credits++;
        if (first_credit_cycle < 0) first_credit_cycle = cycle;
        if (bench_credits > IN_CREDITS) begin
          report_error($sformatf("block granted %0d inbound credits, more than its fill buffer", bench_credits));
        end
      end else if (ctx_in_credit !== 1'b0) begin
        report_error($sformatf("ctx_in_credit is %b", ctx_in_credit));
      end

      // fill beats, key then state, each costing a credit
      if (!rst_n) fills.delete();
      if (!sending && rst_n) start_fill();
      if (sending && bench_credits > 0 && !(beat_gap_percent > 0 && generator.percent(beat_gap_percent))) begin
        bench_credits--;
        drive_valid = 1;
        drive_beat = send_state_beat;
        drive_data = send_state_beat ? current_state_beat : current_key_beat;
        if (send_state_beat) begin
          model.fill_delivered(current_fill.conn, current_fill.direction, int'(current_fill.line),
                               current_key_beat, current_state_beat, cycle + 1);
          last_state_beat_cycle[context_id(current_fill.conn, current_fill.direction)] = cycle + 1;
          fills_sent++;
          sending = 0;
        end
        send_state_beat = 1;
      end
    end
  endfunction

  // Grant the first credit in the first cycle ctx_link_up is high, as soon
  // as the rising edge has settled, so the link's first transfer is tested.
  // Wait only while the link is down, because every delay costs the
  // simulator a time step of its own.
  always @(posedge clk) begin
    if (!link_was_up) begin
      #0.05;
      if (!link_was_up && rst_n && ctx_link_up === 1'b1 && credit_percent > 0) begin
        ctx_out_credit = 1'b1;
        grant_next = 1;
      end
    end
  end

  always @(posedge clk) begin
    ctx_out_credit <= grant_next && rst_n && ctx_link_up === 1'b1;
    ctx_in_valid <= drive_valid;
    ctx_in_beat <= drive_valid ? drive_beat : 1'b0;
    ctx_in_conn <= drive_valid ? current_fill.conn : '0;
    ctx_in_dir <= drive_valid ? current_fill.direction : 1'b0;
    ctx_in_line <= drive_valid ? current_fill.line : '0;
    ctx_in_data <= drive_valid ? drive_data : '0;
  end

endmodule
