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
  output logic [1:0] decide_way,
  output logic pin_decrement,
  output logic make_dirty,
  output logic confirm,

  // state write
  output logic state_read,
  output logic state_write,
  output logic state_confirm,
  output logic [LINE_W-1:0] state_line,
  output logic [3:0][63:0] state_data,
  input  logic state_read_granted,
  input  logic state_write_granted,
  input  logic [15:0] word3_kept,
  input  logic [15:0] word4_kept,
  output logic holding,
  output logic finished,

  output logic ev_upd_drop
);

  localparam int FIELDS_W = RSEQ_W + SEQ_W + OFFSET_W + GHASH_W;
  localparam int QUEUE_W = CONN_W + 3 + FIELDS_W;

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
  logic head_write;
  logic [FIELDS_W-1:0] head_fields;

  logic [WAYS-1:0] resident_ways;
  logic resident;
  logic [1:0] resident_way;
  logic apply;
  logic needs_write;
  logic hold_free;
  logic stall;
  logic load;

  hold_state_t hold_state;
  logic hold_clk;
  logic hold_confirm;
  logic [RSEQ_W-1:0] hold_rec_seq;
  logic [SEQ_W-1:0] hold_next_hdr;
  logic [OFFSET_W-1:0] hold_offset;
  logic [GHASH_W-1:0] hold_ghash;
  logic [15:0] kept_bits;
  logic [15:0] kept_live;
  logic [15:0] kept;

  // queue two updates behind a registered ready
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

  for (genvar e = 0; e < 2; e++) begin : g_queue
    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(accept && write_pointer == e),
      .test_enable(scan_en),
      .gclk(queue_clk[e])
    );

    logic [QUEUE_W-1:0] fields;

    always_ff @(posedge queue_clk[e]) begin
      fields <= {upd_conn, upd_dir, upd_confirm, upd_flags[0], upd_rec_seq, upd_next_hdr, upd_offset, upd_ghash};
    end

    assign queue[e] = fields;
  end

  assign {head_conn, head_dir, head_confirm, head_write, head_fields} = queue[read_pointer];

  // read the set's tags when the port is free
  assign tag_request = count != 2'd0 && !comparing;
  assign tag_set = head_conn[6:2];
  assign compare_key = {head_conn[CONN_W-1:7], head_dir};

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      comparing <= 1'b0;
    end else begin
      comparing <= tag_granted;
    end
  end

  // Apply an engine update to a pinned line and a confirmation to any resident line. While
  // the write stage is busy the update changes nothing and reads its tags again later.
  assign resident_ways = match & way_valid & ~way_filling;
  assign resident = resident_ways != '0;
  assign resident_way = {resident_ways[3] | resident_ways[2], resident_ways[3] | resident_ways[1]};
  assign apply = resident && (head_confirm || way_pinned[resident_way]);
  assign needs_write = head_confirm || head_write;
  assign hold_free = hold_state == HOLD_IDLE || finished;
  assign stall = apply && needs_write && !hold_free;
  assign pop = comparing && !stall;
  assign load = pop && apply && needs_write;

  assign decide_way = resident_way;
  assign pin_decrement = pop && apply && !head_confirm;
  assign make_dirty = load;
  assign confirm = pop && apply && head_confirm;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ev_upd_drop <= 1'b0;
    end else begin
      ev_upd_drop <= pop && !apply;
    end
  end

  // hold the line until its state is written
  tcc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    state_line <= {set, resident_way};
    hold_confirm <= head_confirm;
    {hold_rec_seq, hold_next_hdr, hold_offset, hold_ghash} <= head_fields;
  end

  assign holding = hold_state != HOLD_IDLE;
  assign state_read = hold_state == HOLD_READ;
  assign state_write = hold_state == HOLD_MERGE || hold_state == HOLD_WRITE;
  assign state_confirm = hold_confirm;
  assign finished = state_write && state_write_granted;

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
          if (state_read_granted) begin
            hold_state <= HOLD_MERGE;
          end
        end
        default: begin
          if (finished) begin
            hold_state <= load ? HOLD_READ : HOLD_IDLE;
          end else begin
            hold_state <= HOLD_WRITE;
          end
        end
      endcase
    end
  end

  // keep the 16 bits that share the written macros but are not the update's
  assign kept_live = hold_confirm ? word3_kept : word4_kept;
  assign kept = hold_state == HOLD_MERGE ? kept_live : kept_bits;

  always_ff @(posedge clk) begin
    if (hold_state == HOLD_MERGE) begin
      kept_bits <= kept_live;
    end
  end

  // build macros 2 to 5; a confirmation writes macro 3 alone
  assign state_data[0] = hold_rec_seq;
  assign state_data[1] = hold_confirm ? {hold_next_hdr, kept, 16'd0} : {hold_next_hdr, hold_ghash[15:0], hold_offset};
  assign state_data[2] = {hold_ghash[63:16], kept};
  assign state_data[3] = hold_ghash[127:64];

endmodule
