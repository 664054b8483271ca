// Record-advance updates and confirmations

module tcc_bank_update
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,

  // update port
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

  // tag read in a free cycle
  output logic tag_request,
  output logic [4:0] tag_set,
  input  logic tag_granted,
  output logic [CTAG_W:0] compare_key,

  // compare cycle
  output logic comparing,
  input  logic [4:0] set,
  input  logic [WAYS-1:0] match,
  input  logic [WAYS-1:0] way_valid,
  input  logic [WAYS-1:0] way_filling,
  input  logic [WAYS-1:0] way_pinned,
  input  logic [WAYS-1:0] way_resync,
  input  logic [WAYS-1:0] way_waiting,
  input  logic [WAYS-1:0][4:0] way_pins,
  input  logic [WAYS-1:0][4:0] way_owed,
  input  logic fill_busy,
  output logic [1:0] decide_way,
  output logic pin_decrement,
  output logic make_dirty,
  output logic restart,

  // owed-update count in the tag row
  input  logic row_pending,
  output logic count_write,
  output logic [1:0] count_way,
  output logic [4:0] count_value,

  // lookups of the held line in flight
  input  logic compare_valid,
  input  logic result_hit,
  input  logic [LINE_W-1:0] result_line,
  input  logic [SEQ_W-1:0] result_next,
  input  logic wait_end,
  input  logic [LINE_W-1:0] wait_line,

  // state SRAM access
  input  logic port_free,
  input  logic expected_free,
  output logic state_read,
  output logic state_read_expected,
  output logic state_write,
  output logic state_record,
  output logic state_ghash,
  output logic [LINE_W-1:0] state_line,
  output logic [3:0][63:0] state_data,
  input  logic [31:0] word3_header,
  input  logic [SEQ_W-1:0] word7_expected,

  // confirmation or commit held until it acts
  input  logic holding_waiting,
  output logic holding,
  output logic [LINE_W-1:0] holding_line,
  output logic finished,
  output logic confirm,
  output logic confirm_restart,
  output logic commit_done,

  output logic ev_upd_drop
);

  localparam int FIELDS_W = RSEQ_W + SEQ_W + OFFSET_W + GHASH_W;
  localparam int QUEUE_W = CONN_W + 5 + FIELDS_W;

  typedef enum logic [1:0] {
    HOLD_IDLE,
    HOLD_READ,
    HOLD_MERGE,
    HOLD_WRITE
  } hold_state_t;

  logic [1:0][QUEUE_W-1:0] queue;
  logic [1:0] queue_clk;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic accept;
  logic pop;

  logic [CONN_W-1:0] head_conn;
  logic head_dir;
  logic head_confirm;
  logic [1:0] head_kind;
  logic head_write;
  logic head_restart;
  logic head_commit;
  logic head_confirmation;
  logic [RSEQ_W-1:0] head_rec_seq;
  logic [SEQ_W-1:0] head_next_hdr;
  logic [OFFSET_W-1:0] head_offset;
  logic [GHASH_W-1:0] head_ghash;

  logic [WAYS-1:0] resident_ways;
  logic resident;
  logic [1:0] resident_way;
  logic apply;
  logic taken;
  logic write_now;
  logic engine_write;
  logic load;
  logic [WAYS-1:0] way_owing;
  logic [WAYS-1:0][4:0] owed_less;
  logic owing;
  logic count_wait;
  logic count_down;

  hold_state_t hold_state;
  logic hold_clk;
  logic hold_confirmation;
  logic [RSEQ_W-1:0] hold_rec_seq;
  logic [SEQ_W-1:0] hold_next_hdr;
  logic hold_request;
  logic hold_read;
  logic hold_compare;
  logic hold_act;
  logic hold_write;
  logic line_quiet;
  logic still_waiting;
  logic result_seen;
  logic [SEQ_W-1:0] expected;
  logic [SEQ_W-1:0] expected_distance;
  logic hold_passed;
  logic commit_match;
  logic commit_refused;

  // queue two messages behind a registered ready
  assign accept = upd_valid && upd_ready;
  assign count_next = count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      upd_ready <= 1'b0;
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      upd_ready <= count_next != 2'd2;
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // Load the free entry from the pins in every cycle with ready high, whether or not
  // valid is, so that the gate enables come from flops alone. The count and pointers
  // decide which entries hold messages.
  for (genvar e = 0; e < 2; e++) begin : g_queue
    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(upd_ready && write_pointer == e),
      .test_enable(scan_en),
      .gclk(queue_clk[e])
    );

    logic [QUEUE_W-1:0] fields;

    always_ff @(posedge queue_clk[e]) begin
      fields <= {upd_conn, upd_dir, upd_confirm, upd_flags[2:0], upd_rec_seq, upd_next_hdr, upd_offset, upd_ghash};
    end

    assign queue[e] = fields;
  end

  assign {head_conn, head_dir, head_confirm, head_kind, head_write, head_rec_seq, head_next_hdr, head_offset,
          head_ghash} = queue[read_pointer];

  // flag bits 2:1 of a scanner or host message: 0 confirmation, 1 restart, 2 commit
  assign head_restart = head_confirm && head_kind == 2'd1;
  assign head_commit = head_confirm && head_kind[1];
  assign head_confirmation = head_confirm && head_kind == 2'd0;

  // read the set's tags when the port is free, for the head or for the held message
  assign hold_request = hold_state == HOLD_WRITE && !comparing;
  assign tag_request = (count != 2'd0 && !comparing && !holding) || hold_request;
  assign tag_set = holding ? holding_line[LINE_W-1:2] : head_conn[6:2];
  assign compare_key = {head_conn[CONN_W-1:7], head_dir};

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      comparing <= 1'b0;
    end else begin
      comparing <= tag_granted;
    end
  end

  // Apply an engine update to a pinned line, a confirmation to a line in resync, a restart
  // to any resident line and a commit to a waiting line. A fill word for state SRAMs 2 to 5
  // in the fill register voids the compare, and the message reads its tags again, as does
  // an update that owes a tag row write while an allocation's row is still pending.
  assign resident_ways = match & way_valid & ~way_filling;
  assign resident = resident_ways != '0;
  assign resident_way = {resident_ways[3] | resident_ways[2], resident_ways[3] | resident_ways[1]};

  always_comb begin
    if (!head_confirm) begin
      apply = resident && way_pinned[resident_way];
    end else if (head_commit) begin
      apply = resident && way_waiting[resident_way];
    end else begin
      apply = resident && (head_restart || way_resync[resident_way]);
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_owing[w] = way_owed[w] != 5'd0;
      owed_less[w] = way_owed[w] - 5'd1;
    end
  end

  assign owing = !head_confirm && way_owing[resident_way];
  assign count_wait = apply && owing && row_pending;
  assign taken = comparing && !holding && !fill_busy;
  assign pop = taken && !count_wait;

  assign decide_way = resident_way;
  assign pin_decrement = pop && apply && !head_confirm;
  assign restart = pop && apply && head_restart;
  assign load = pop && apply && (head_commit || head_confirmation);

  // Write an update at the end of its compare, on the state SRAM edge between two lookup
  // reads. An update to an RX line in resync only releases its pin, so that an update held
  // back from an earlier hit cannot overwrite a confirmed position. So does an update while
  // its line's owed count, the pins that the line held when its commit was written, is not
  // zero, and it lowers the count by one.
  assign engine_write = !head_confirm && head_write && !(!head_dir && way_resync[resident_way]) && !way_owing[resident_way];
  assign write_now = taken && apply && engine_write;
  assign make_dirty = write_now || load;

  // write the owed count back into the tag row, lowered by an update or set by a commit
  assign count_down = pop && apply && owing;
  assign count_write = count_down || commit_done;
  assign count_way = holding ? holding_line[1:0] : resident_way;
  assign count_value = holding ? way_pins[holding_line[1:0]] : owed_less[resident_way];

  // count what is dropped; a restart that finds nothing to do is not a drop
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ev_upd_drop <= 1'b0;
    end else begin
      ev_upd_drop <= (pop && !apply && !head_restart) || commit_refused || confirm_restart;
    end
  end

  // hold a confirmation's or commit's line and fields until it acts
  tcc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    holding_line <= {set, resident_way};
    hold_confirmation <= head_confirmation;
    hold_rec_seq <= head_rec_seq;
    hold_next_hdr <= head_next_hdr;
  end

  // A commit reads state SRAM 3 in a free cycle and compares the stored next header in the
  // next one. A confirmation reads the expected sequence number from SRAM 7 in a cycle with
  // no lookup read or write of it, and registers whether that has passed its position. Both
  // compare off the SRAM enables and act in a later cycle, after a tag read of their own.
  assign holding = hold_state != HOLD_IDLE;
  assign state_read = hold_state == HOLD_READ && !hold_confirmation && port_free;
  assign state_read_expected = hold_state == HOLD_READ && hold_confirmation && expected_free;
  assign hold_read = state_read || state_read_expected;
  assign commit_match = word3_header == hold_next_hdr && holding_waiting;

  // Watch the held line for lookups between the read and the act. A lookup of its set in
  // its compare cycle, or of the line in its result cycle, holds the act back by a cycle,
  // because its wait end or its expected sequence number lands after that edge.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      line_quiet <= 1'b0;
      still_waiting <= 1'b0;
    end else begin
      line_quiet <= !(compare_valid && set == holding_line[LINE_W-1:2]) && !(result_hit && result_line == holding_line);
      still_waiting <= holding_waiting && !(wait_end && wait_line == holding_line);
    end
  end

  // track the expected sequence number from the read, then from each RX result of the line
  assign result_seen = hold_state == HOLD_WRITE && result_hit && result_line == holding_line;
  assign expected = hold_state == HOLD_MERGE ? word7_expected : result_next;
  assign expected_distance = expected - hold_next_hdr;

  always_ff @(posedge clk) begin
    if (hold_state == HOLD_MERGE || result_seen) begin
      hold_passed <= !expected_distance[SEQ_W-1] && expected_distance != '0;
    end
  end

  // A confirmation whose flow has passed its position ends as a restart and is counted.
  // A commit writes only on a line still waiting, and its tag row write of the owed count
  // needs the row register free.
  assign hold_compare = comparing && holding;
  assign hold_act = hold_compare && port_free && line_quiet && (hold_confirmation || (still_waiting && !row_pending));
  assign commit_done = hold_act && !hold_confirmation;
  assign confirm = hold_act && hold_confirmation && !hold_passed;
  assign confirm_restart = hold_act && hold_confirmation && hold_passed;
  assign hold_write = commit_done || confirm;
  assign commit_refused = (hold_state == HOLD_MERGE && !hold_confirmation && !commit_match)
                          || (hold_compare && !hold_confirmation && !still_waiting);
  assign finished = hold_act || commit_refused;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      hold_state <= HOLD_IDLE;
    end else begin
      case (hold_state)
        HOLD_IDLE: begin
          if (load) begin
            hold_state <= HOLD_READ;
          end
        end
        HOLD_READ: begin
          if (hold_read) begin
            hold_state <= HOLD_MERGE;
          end
        end
        HOLD_MERGE: begin
          hold_state <= hold_confirmation || commit_match ? HOLD_WRITE : HOLD_IDLE;
        end
        default: begin
          if (finished) begin
            hold_state <= HOLD_IDLE;
          end
        end
      endcase
    end
  end

  // write SRAM 3 always, SRAM 2 for a record number and SRAMs 4 and 5 for an update
  assign state_write = write_now || hold_write;
  assign state_record = holding ? !hold_confirmation : !head_confirm;
  assign state_ghash = !holding && !head_confirm;
  assign state_line = holding ? holding_line : {set, resident_way};

  // build SRAMs 2 to 5 in the record-state layout, reserved bits zero
  assign state_data[0] = holding ? hold_rec_seq : head_rec_seq;
  assign state_data[1] = {holding ? hold_next_hdr : head_next_hdr, 16'd0, holding || head_confirm ? 16'd0 : head_offset};
  assign state_data[2] = head_ghash[63:0];
  assign state_data[3] = head_ghash[127:64];

endmodule
