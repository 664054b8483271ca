// Scanner pipeline

module tcc_scanner_pipeline
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // payload words
  input  logic pay_valid,
  input  logic [PAY_W-1:0] pay_data,
  input  logic [CONN_W-1:0] pay_conn,
  input  logic [SEQ_W-1:0] pay_seq,
  input  logic [PAY_BYTES_W-1:0] pay_bytes,

  // slot lookup in stage 1
  output logic look_valid,
  output logic [CONN_W-1:0] look_conn,
  input  logic look_hit,
  input  logic [5:0] look_slot,
  input  logic [2:0] look_count,
  input  logic [14:0] look_distance,
  input  logic look_known,

  // flow state register file
  input  logic [63:0] file_read_data,
  output logic file_write,
  output logic [5:0] file_write_slot,
  output logic [63:0] file_write_data,

  // slot events
  input  logic request_start,
  input  logic request_stop,
  input  logic [CONN_W-1:0] request_conn,
  input  logic timeout,
  input  logic [5:0] timeout_slot,

  // write-back to the slot
  output logic state_write,
  output logic [5:0] state_slot,
  output logic [2:0] state_count,
  output logic [14:0] state_distance,
  output logic state_release,
  output logic state_hold,

  // confirmation
  input  logic [2:0] chain_target,
  input  logic output_free,
  output logic [CONN_W-1:0] release_conn,
  output logic [SEQ_W-1:0] release_seq
);

  // Header positions are indexed from the fourth byte before the word
  // (index 0) to byte 59 of the word (index 63). A slot's distance is its
  // stored position minus the end of its previous word, plus four, and all
  // ones when that end is not known.
  localparam logic [14:0] DISTANCE_UNKNOWN = 15'h7fff;
  localparam logic [14:0] DISTANCE_AT_END = 15'd4;

  // sign of a - b modulo 2**32, without forming the difference
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    below = a[31] ^ b[31] ^ (a[30:0] < b[30:0]);
  endfunction

  // stage 1, slot lookup
  logic stage1_valid;
  logic [PAY_W-1:0] stage1_data;
  logic [CONN_W-1:0] stage1_conn;
  logic [SEQ_W-1:0] stage1_seq;
  logic [PAY_BYTES_W-1:0] stage1_bytes;
  logic stage1_clock;
  logic stage1_drop;
  logic stage1_void;

  // stage 2, header checks
  logic stage2_valid;
  logic [PAY_W-1:0] stage2_data;
  logic [CONN_W-1:0] stage2_conn;
  logic [SEQ_W-1:0] stage2_seq;
  logic [PAY_BYTES_W-1:0] stage2_bytes;
  logic [5:0] stage2_slot;
  logic [2:0] stage2_count;
  logic [14:0] stage2_distance;
  logic stage2_known;
  logic stage2_void;
  logic stage2_clock;
  logic stage2_drop;
  logic stage2_void_now;
  logic [SEQ_W-1:0] stage2_base;
  logic [SEQ_W-1:0] stage2_limit;
  logic [SEQ_W-1:0] stage2_end;
  logic [SEQ_W-1:0] stage2_continued;
  logic same3;
  logic same4;
  logic same5;
  logic [31:0] stored_position;
  logic [31:0] stored_tail;
  logic [31:0] stored_relative;
  logic stored_before;
  logic stored_beyond;
  logic [31:0] written_relative;
  logic written_before;
  logic written_beyond;
  logic [31:0] ahead_relative;
  logic ahead_before;
  logic ahead_beyond;
  logic contiguous;
  logic [31:0] history_tail;
  logic [2:0] source_count;
  logic [31:0] source_relative;
  logic source_before;
  logic source_beyond;
  logic [67:0][7:0] window;
  logic [63:0] header_found;
  logic [63:0] next_inside;
  logic [63:0] checkable;
  logic [535:0] padded;
  logic [5:0] last_byte;
  logic [31:0] own_tail;

  // stage 3, chain walk
  logic stage3_valid;
  logic [PAY_W-1:0] stage3_data;
  logic [7:0] stage3_last_byte;
  logic [CONN_W-1:0] stage3_conn;
  logic [SEQ_W-1:0] stage3_seq;
  logic [PAY_BYTES_W-1:0] stage3_bytes;
  logic [SEQ_W-1:0] stage3_end;
  logic [5:0] stage3_slot;
  logic [63:0] stage3_plausible;
  logic [63:0] stage3_inside;
  logic [31:0] stage3_tail;
  logic [2:0] stage3_count;
  logic [31:0] stage3_position;
  logic stage3_before;
  logic stage3_beyond;
  logic [SEQ_W-1:0] stage3_delta;
  logic [SEQ_W-1:0] stage3_bound;
  logic stage3_void;
  logic stage3_follows;
  logic stage3_clock;
  logic stage3_drop;
  logic stage3_void_now;
  logic bypass;
  logic [31:0] bypass_position;
  logic [5:0] bypass_index;
  logic bypass_before;
  logic bypass_beyond;
  logic [2:0] walk_count;
  logic [5:0] walk_index;
  logic [31:0] walk_position;
  logic walk_before;
  logic walk_beyond;
  logic [64:0][7:0] length_window;
  logic [63:0][15:0] length;
  logic [2:0] result_count;
  logic [31:0] result_position;
  logic result_confirm;

  // stage 4, write-back and confirmation
  logic stage4_valid;
  logic [CONN_W-1:0] stage4_conn;
  logic [SEQ_W-1:0] stage4_base;
  logic [PAY_BYTES_W-1:0] stage4_bytes;
  logic [SEQ_W-1:0] stage4_end;
  logic [5:0] stage4_slot;
  logic [31:0] stage4_tail;
  logic [2:0] stage4_count;
  logic [31:0] stage4_position;
  logic stage4_confirm;
  logic stage4_clock;
  logic stage4_drop;
  logic stage4_void_now;
  logic live;
  logic [2:0] final_count;
  logic chain_open;
  logic confirm_now;
  logic [SEQ_W-1:0] stage4_absolute;
  logic [31:0] distance_full;
  logic [14:0] distance;

  // last write-back, for the next words of its slot
  logic written_valid;
  logic [5:0] written_slot;
  logic [2:0] written_count;
  logic [SEQ_W-1:0] written_position;
  logic [SEQ_W-1:0] written_end;
  logic [31:0] written_tail;
  logic written_clock;

  // take payload words only out of reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pay_valid;
    end
  end

  tcc_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(pay_valid),
    .test_enable(scan_en),
    .gclk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_data <= pay_data;
    stage1_conn <= pay_conn;
    stage1_seq <= pay_seq;
    stage1_bytes <= pay_bytes;
  end

  assign look_valid = stage1_valid;
  assign look_conn = stage1_conn;

  // Drop the words of a slot being freed and void the chains of a restarted
  // one. A word in flight holds its slot, so a request for its connection
  // is a cancel or restart of that slot, and the slot lookup is not needed.
  assign stage1_drop = (request_stop && (request_conn == stage1_conn))
                       || (timeout && (timeout_slot == look_slot))
                       || (confirm_now && (stage4_conn == stage1_conn));
  assign stage1_void = request_start && (request_conn == stage1_conn);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= look_hit && !stage1_drop;
    end
  end

  tcc_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(look_hit),
    .test_enable(scan_en),
    .gclk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_data <= stage1_data;
    stage2_conn <= stage1_conn;
    stage2_seq <= stage1_seq;
    stage2_bytes <= stage1_bytes;
    stage2_slot <= look_slot;
    stage2_count <= look_count;
    stage2_distance <= look_distance;
    stage2_known <= look_known;
    stage2_void <= stage1_void;
  end

  // stage 2, header checks

  // find the newer words of the same slot still in flight
  assign same3 = stage3_valid && (stage3_slot == stage2_slot);
  assign same4 = stage4_valid && (stage4_slot == stage2_slot);
  assign same5 = written_valid && (written_slot == stage2_slot);

  // find where this word starts and ends
  assign stage2_base = stage2_seq - 32'd4;
  assign stage2_limit = stage2_base + {25'd0, stage2_bytes};
  assign stage2_end = stage2_seq + {25'd0, stage2_bytes};
  assign stage2_continued = stage2_base + {17'd0, stage2_distance};
  assign stored_position = file_read_data[31:0];
  assign stored_tail = file_read_data[63:32];

  // take the history of the newest word of the slot
  always_comb begin
    if (same3) begin
      contiguous = stage2_seq == stage3_end;
      history_tail = stage3_tail;
    end else if (same4) begin
      contiguous = stage2_seq == stage4_end;
      history_tail = stage4_tail;
    end else if (same5) begin
      contiguous = stage2_seq == written_end;
      history_tail = written_tail;
    end else begin
      contiguous = stage2_known && (stored_position == stage2_continued) && (stage2_distance != DISTANCE_UNKNOWN);
      history_tail = stored_tail;
    end
  end

  // place each candidate chain position relative to index 0 of this word
  assign stored_relative = stored_position - stage2_base;
  assign stored_before = below(stored_position, stage2_base);
  assign stored_beyond = !below(stored_position, stage2_limit);

  assign written_relative = written_position - stage2_base;
  assign written_before = below(written_position, stage2_base);
  assign written_beyond = !below(written_position, stage2_limit);

  assign ahead_relative = stage4_absolute - stage2_base;
  assign ahead_before = below(stage4_absolute, stage2_base);
  assign ahead_beyond = !below(stage4_absolute, stage2_limit);

  // take the chain of the newest word already walked
  always_comb begin
    if (same4) begin
      source_count = stage4_count;
      source_relative = ahead_relative;
      source_before = ahead_before;
      source_beyond = ahead_beyond;
    end else if (same5) begin
      source_count = written_count;
      source_relative = written_relative;
      source_before = written_before;
      source_beyond = written_beyond;
    end else begin
      source_count = stage2_count;
      source_relative = stored_relative;
      source_before = stored_before;
      source_beyond = stored_beyond;
    end
  end

  // check a header at every index
  assign window = {stage2_data, history_tail};

  for (genvar j = 0; j < 64; j++) begin : g_check
    tcc_scanner_header u_header (
      .content_type(window[j]),
      .version_major(window[j+1]),
      .version_minor(window[j+2]),
      .length({window[j+3], window[j+4]}),
      .plausible(header_found[j])
    );

    // find the headers whose next one lies in this word too
    assign next_inside[j] = ({1'b0, window[j+3], window[j+4]} + 17'(j + 5)) < {10'd0, stage2_bytes};

    if (j < 4) begin : g_straddle
      assign checkable[j] = contiguous && (7'(j) < stage2_bytes);
    end else begin : g_inside
      assign checkable[j] = 7'(j) < stage2_bytes;
    end
  end

  // Keep this word's last four bytes for the next word. Bytes missing from
  // a short word read as zero, and a zero type byte is never plausible.
  assign padded = {stage2_data, 24'd0};
  assign last_byte = 6'(stage2_bytes - 7'd1);
  assign own_tail = padded[{1'b0, last_byte, 3'b000} +: 32];

  assign stage2_drop = (request_stop && (request_conn == stage2_conn))
                       || (confirm_now && (stage4_slot == stage2_slot));
  assign stage2_void_now = stage2_void || (request_start && (request_conn == stage2_conn));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && !stage2_drop;
    end
  end

  tcc_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_enable(scan_en),
    .gclk(stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_data <= stage2_data;
    stage3_last_byte <= history_tail[31:24];
    stage3_conn <= stage2_conn;
    stage3_seq <= stage2_seq;
    stage3_bytes <= stage2_bytes;
    stage3_end <= stage2_end;
    stage3_slot <= stage2_slot;
    stage3_plausible <= header_found & checkable;
    stage3_inside <= next_inside;
    stage3_tail <= own_tail;
    stage3_count <= source_count;
    stage3_position <= source_relative;
    stage3_before <= source_before;
    stage3_beyond <= source_beyond;
    stage3_delta <= stage2_seq - stage3_seq;
    stage3_bound <= stage2_end - stage3_seq;
    stage3_void <= stage2_void_now;
    stage3_follows <= same3;
  end

  // stage 3, chain walk

  // Continue from the word ahead when it is of the same slot. That word was
  // in stage 3 while this one was in stage 2, and either both still flow
  // or both were dropped, so the match is taken from stage 2.
  assign bypass = stage3_follows;
  assign bypass_position = stage4_position - stage3_delta;
  assign bypass_index = stage4_position[5:0] - stage3_delta[5:0];
  assign bypass_before = below(stage4_position, stage3_delta);
  assign bypass_beyond = !below(stage4_position, stage3_bound);

  assign walk_count = bypass ? stage4_count : stage3_count;
  assign walk_index = bypass ? bypass_index : stage3_position[5:0];
  assign walk_position = bypass ? bypass_position : stage3_position;
  assign walk_before = bypass ? bypass_before : stage3_before;
  assign walk_beyond = bypass ? bypass_beyond : stage3_beyond;

  // gather the length field at every index
  assign length_window = {stage3_data, stage3_last_byte};

  for (genvar j = 0; j < 64; j++) begin : g_length
    assign length[j] = {length_window[j], length_window[j+1]};
  end

  tcc_scanner_walk u_walk (
    .plausible(stage3_plausible),
    .length(length),
    .next_inside(stage3_inside),
    .chain_count(walk_count),
    .chain_index(walk_index),
    .chain_position(walk_position),
    .chain_before(walk_before),
    .chain_beyond(walk_beyond),
    .chain_target(chain_target),
    .result_count(result_count),
    .result_position(result_position),
    .result_confirm(result_confirm)
  );

  assign stage3_drop = (request_stop && (request_conn == stage3_conn))
                       || (confirm_now && (stage4_slot == stage3_slot));
  assign stage3_void_now = stage3_void || (request_start && (request_conn == stage3_conn));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid && !stage3_drop;
    end
  end

  tcc_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid),
    .test_enable(scan_en),
    .gclk(stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_conn <= stage3_conn;
    stage4_base <= stage3_seq - 32'd4;
    stage4_bytes <= stage3_bytes;
    stage4_end <= stage3_end;
    stage4_slot <= stage3_slot;
    stage4_tail <= stage3_tail;
    stage4_count <= stage3_void_now ? 3'd0 : result_count;
    stage4_position <= result_position;
    stage4_confirm <= result_confirm && !stage3_void_now;
  end

  // stage 4, write-back and confirmation

  // drop the write-back of a cancelled slot, the chain of a restarted one
  assign stage4_drop = request_stop && (request_conn == stage4_conn);
  assign stage4_void_now = request_start && (request_conn == stage4_conn);
  assign live = stage4_valid && !stage4_drop;
  assign final_count = stage4_void_now ? 3'd0 : stage4_count;
  assign chain_open = final_count != 3'd0;
  assign confirm_now = live && stage4_confirm && !stage4_void_now;

  // turn the position back into a sequence number
  assign stage4_absolute = stage4_base + stage4_position;
  assign distance_full = stage4_position - {25'd0, stage4_bytes};
  assign distance = (distance_full[31:15] != 17'd0) ? DISTANCE_UNKNOWN : distance_full[14:0];

  // A confirmation that finds the output busy stays in its slot, with the
  // connection and boundary in place of the slot's history, until drained.
  assign state_release = confirm_now && output_free;
  assign state_hold = confirm_now && !output_free;

  assign file_write = live;
  assign file_write_slot = stage4_slot;
  assign file_write_data = state_hold ? {8'd0, stage4_conn, stage4_absolute}
                                      : {stage4_tail, chain_open ? stage4_absolute : stage4_end};

  assign state_write = live;
  assign state_slot = stage4_slot;
  assign state_count = final_count;
  assign state_distance = chain_open ? distance : DISTANCE_AT_END;

  assign release_conn = stage4_conn;
  assign release_seq = stage4_absolute;

  // keep the write-back until the register file returns it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= live;
    end
  end

  tcc_clock_gate u_written_gate (
    .clk(clk),
    .enable(live),
    .test_enable(scan_en),
    .gclk(written_clock)
  );

  always_ff @(posedge written_clock) begin
    written_slot <= stage4_slot;
    written_count <= final_count;
    written_position <= stage4_absolute;
    written_end <= stage4_end;
    written_tail <= stage4_tail;
  end

endmodule
