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
  input  logic fill_busy,
  output logic [1:0] decide_way,
  output logic pin_decrement,
  output logic make_dirty,
  output logic confirm,
  output logic restart,

  // state SRAM access
  input  logic port_free,
  output logic state_read,
  output logic state_write,
  output logic state_record,
  output logic state_ghash,
  output logic [LINE_W-1:0] state_line,
  output logic [3:0][63:0] state_data,
  input  logic [31:0] word3_header,

  // commit held until its write
  input  logic holding_waiting,
  output logic holding,
  output logic [LINE_W-1:0] holding_line,
  output logic finished,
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
  logic write_now;
  logic engine_write;
  logic load;

  hold_state_t hold_state;
  logic hold_clk;
  logic [RSEQ_W-1:0] hold_rec_seq;
  logic [SEQ_W-1:0] hold_next_hdr;
  logic hold_write;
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

  // read the set's tags when the port is free and no commit is held
  assign tag_request = count != 2'd0 && !comparing && !holding;
  assign tag_set = head_conn[6:2];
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
  // in the fill register voids the compare, and the message reads its tags again.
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

  assign pop = comparing && !fill_busy;

  assign decide_way = resident_way;
  assign pin_decrement = pop && apply && !head_confirm;
  assign confirm = pop && apply && head_confirmation;
  assign restart = pop && apply && head_restart;
  assign load = pop && apply && head_commit;

  // Write an update or a confirmation at the end of its compare, on the state SRAM edge
  // between two lookup reads. An update to an RX line in resync only releases its pin, so
  // that an update held back from an earlier hit cannot overwrite a confirmed position.
  assign engine_write = !head_confirm && head_write && !(!head_dir && way_resync[resident_way]);
  assign write_now = pop && apply && (head_confirmation || engine_write);
  assign make_dirty = write_now || load;

  // count what is dropped; a restart that finds nothing to do is not a drop
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ev_upd_drop <= 1'b0;
    end else begin
      ev_upd_drop <= (pop && !apply && !head_restart) || commit_refused;
    end
  end

  // hold a commit's line and fields until its write
  tcc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    holding_line <= {set, resident_way};
    hold_rec_seq <= head_rec_seq;
    hold_next_hdr <= head_next_hdr;
  end

  // A commit reads state SRAM 3 in a free cycle, compares the stored next header in the
  // next one and writes in a later free cycle, to keep the comparison off the SRAM enables.
  // It is refused when the line has stopped waiting or waits for another position.
  assign holding = hold_state != HOLD_IDLE;
  assign state_read = hold_state == HOLD_READ && port_free;
  assign hold_write = hold_state == HOLD_WRITE && port_free;
  assign commit_match = word3_header == hold_next_hdr && holding_waiting;
  assign commit_refused = hold_state == HOLD_MERGE && !commit_match;
  assign commit_done = hold_write;
  assign finished = hold_write || commit_refused;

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
          if (port_free) begin
            hold_state <= HOLD_MERGE;
          end
        end
        HOLD_MERGE: begin
          hold_state <= commit_match ? HOLD_WRITE : HOLD_IDLE;
        end
        default: begin
          if (port_free) begin
            hold_state <= HOLD_IDLE;
          end
        end
      endcase
    end
  end

  // write SRAM 3 always, SRAM 2 for a record number and SRAMs 4 and 5 for an update
  assign state_write = write_now || hold_write;
  assign state_record = holding || !head_confirm;
  assign state_ghash = !holding && !head_confirm;
  assign state_line = holding ? holding_line : {set, resident_way};

  // build SRAMs 2 to 5 in the record-state layout, reserved bits zero
  assign state_data[0] = holding ? hold_rec_seq : head_rec_seq;
  assign state_data[1] = {holding ? hold_next_hdr : head_next_hdr, 16'd0, holding || head_confirm ? 16'd0 : head_offset};
  assign state_data[2] = head_ghash[63:0];
  assign state_data[3] = head_ghash[127:64];

endmodule
