// Write-back buffer and outbound queue

module tcc_bank_write_back
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,

  // context of the compare cycle
  input  logic [CONN_W-1:0] compare_conn,
  input  logic compare_eng,
  output logic available,
  output logic context_leaving,

  // allocation at the end of the compare cycle
  input  logic push,
  input  logic push_dirty,
  input  logic [1:0] push_entry,
  input  logic [CONN_W-1:0] victim_conn,
  input  logic victim_dir,
  input  logic [LINE_W-1:0] victim_line,
  input  logic victim_resync,

  // victim state, read with the miss's own lookup
  input  logic [7:0][63:0] state_data,

  // miss-table entries for fill requests
  input  logic [3:0][CONN_W-1:0] entry_conn,
  input  logic [3:0] entry_eng,
  input  logic [3:0][1:0] entry_way,

  output logic wbq_valid,
  input  logic wbq_ready,
  output logic [WBQ_W-1:0] wbq_data,
  output logic wbq_last,
  output logic ev_write_back
);

  localparam int INDEX_W = WB_DEPTH > 1 ? $clog2(WB_DEPTH) : 1;
  localparam int QUEUE = 4;
  localparam int LOW_W = 6 * 64;
  localparam int HIGH_W = 2 * 64;
  localparam logic [2:0] PHASE_FILL = 3'd5;

  logic [WB_DEPTH-1:0] buffer_valid;
  logic [WB_DEPTH-1:0][CONN_W-1:0] buffer_conn;
  logic [WB_DEPTH-1:0] buffer_dir;
  logic [WB_DEPTH-1:0][LINE_W-1:0] buffer_line;
  logic [WB_DEPTH-1:0] buffer_resync;
  logic [WB_DEPTH-1:0][LOW_W-1:0] buffer_low;
  logic [WB_DEPTH-1:0][HIGH_W-1:0] buffer_high;
  logic [WB_DEPTH-1:0] header_clk;
  logic [WB_DEPTH-1:0] low_clk;
  logic [INDEX_W-1:0] free_index;
  logic allocate;

  logic low_pending;
  logic [INDEX_W-1:0] low_index;

  logic [QUEUE-1:0] queue_write_back;
  logic [QUEUE-1:0][INDEX_W-1:0] queue_index;
  logic [QUEUE-1:0][1:0] queue_entry;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic queue_pop;

  logic [2:0] phase;
  logic [2:0] beat_kind;
  logic load;
  logic [INDEX_W-1:0] send_index;
  logic [1:0] send_entry;
  logic [7:0][63:0] stored;
  logic [7:0][63:0] sent;
  logic [WBQ_W-1:0] beat;

  // find a free entry and any entry of this context
  always_comb begin
    free_index = '0;
    context_leaving = 1'b0;
    for (int b = WB_DEPTH - 1; b >= 0; b--) begin
      if (!buffer_valid[b]) begin
        free_index = INDEX_W'(b);
      end
      if (buffer_valid[b] && buffer_conn[b] == compare_conn && buffer_dir[b] == compare_eng) begin
        context_leaving = 1'b1;
      end
    end
  end

  assign available = buffer_valid != '1;
  assign allocate = push && push_dirty;

  // capture the victim state a cycle after the push
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      low_pending <= 1'b0;
    end else begin
      low_pending <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    low_index <= free_index;
  end

  for (genvar b = 0; b < WB_DEPTH; b++) begin : g_buffer
    tcc_clock_gate u_header_gate (
      .clk(clk),
      .enable(allocate && free_index == INDEX_W'(b)),
      .test_enable(scan_en),
      .gclk(header_clk[b])
    );

    tcc_clock_gate u_low_gate (
      .clk(clk),
      .enable(low_pending && low_index == INDEX_W'(b)),
      .test_enable(scan_en),
      .gclk(low_clk[b])
    );

    logic [CONN_W-1:0] conn;
    logic dir;
    logic [LINE_W-1:0] line;
    logic resync;
    logic [LOW_W-1:0] low;
    logic [HIGH_W-1:0] high;

    always_ff @(posedge header_clk[b]) begin
      conn <= victim_conn;
      dir <= victim_dir;
      line <= victim_line;
      resync <= victim_resync;
    end

    always_ff @(posedge low_clk[b]) begin
      low <= {state_data[7], state_data[6], state_data[3], state_data[2], state_data[1], state_data[0]};
      high <= {state_data[5], state_data[4]};
    end

    assign buffer_conn[b] = conn;
    assign buffer_dir[b] = dir;
    assign buffer_line[b] = line;
    assign buffer_resync[b] = resync;
    assign buffer_low[b] = low;
    assign buffer_high[b] = high;
  end

  // Count from both late inputs, the push and wbq_ready, through one multiplexer at the end.
  always_comb begin
    case ({push, queue_pop})
      2'b10: queue_count_next = queue_count + 3'd1;
      2'b01: queue_count_next = queue_count - 3'd1;
      default: queue_count_next = queue_count;
    endcase
  end

  // queue a write-back, when there is one, then the fill request
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_tail <= queue_tail + 2'(push);
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_write_back[queue_tail] <= push_dirty;
      queue_index[queue_tail] <= free_index;
      queue_entry[queue_tail] <= push_entry;
    end
  end

  // pick beat 0 to 5: write-back header, four data beats, fill request
  assign send_index = queue_index[queue_head];
  assign send_entry = queue_entry[queue_head];
  assign beat_kind = queue_write_back[queue_head] ? phase : PHASE_FILL;
  assign load = queue_count != 3'd0 && (!wbq_valid || wbq_ready);
  assign queue_pop = load && beat_kind == PHASE_FILL;

  // put back the resync flag
  assign {stored[7], stored[6], stored[3], stored[2], stored[1], stored[0]} = buffer_low[send_index];
  assign {stored[5], stored[4]} = buffer_high[send_index];
  assign sent[6:0] = stored[6:0];
  assign sent[7] = {stored[7][63:33], buffer_resync[send_index], stored[7][31:0]};

  always_comb begin
    case (beat_kind)
      3'd0: beat = {94'd0, buffer_line[send_index], buffer_dir[send_index], buffer_conn[send_index], MSG_WRITE_BACK};
      3'd1: beat = {sent[1], sent[0]};
      3'd2: beat = {sent[3], sent[2]};
      3'd3: beat = {sent[5], sent[4]};
      3'd4: beat = {sent[7], sent[6]};
      default: beat = {94'd0, entry_conn[send_entry][6:2], entry_way[send_entry], entry_eng[send_entry],
                       entry_conn[send_entry], MSG_FILL_REQ};
    endcase
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      wbq_valid <= 1'b0;
      phase <= '0;
    end else begin
      if (load) begin
        wbq_valid <= 1'b1;
      end else if (wbq_ready) begin
        wbq_valid <= 1'b0;
      end
      if (queue_pop) begin
        phase <= '0;
      end else if (load) begin
        phase <= phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wbq_data <= beat;
      wbq_last <= beat_kind == 3'd4 || beat_kind == PHASE_FILL;
    end
  end

  // free the entry once its last beat is in the output register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      buffer_valid <= '0;
      ev_write_back <= 1'b0;
    end else begin
      ev_write_back <= load && beat_kind == 3'd4;
      for (int b = 0; b < WB_DEPTH; b++) begin
        if (allocate && free_index == INDEX_W'(b)) begin
          buffer_valid[b] <= 1'b1;
        end else if (load && beat_kind == 3'd4 && send_index == INDEX_W'(b)) begin
          buffer_valid[b] <= 1'b0;
        end
      end
    end
  end

endmodule
