// Miss table and replay requests

module tcc_bank_miss_table
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,

  // replay grants and requests
  input  logic iss_valid,
  input  logic iss_replay,
  input  logic iss_eng,
  output logic req_replay,
  output logic req_replay_eng,
  output logic stop,
  input  logic holding,
  output logic [1:0] replay_index,
  output logic [4:0] replay_set,

  // compare cycle: a replay of entry compare_index, or a new lookup
  input  logic compare_replay,
  input  logic compare_eng,
  input  logic [1:0] compare_index,
  input  logic [CONN_W-1:0] lookup_conn,
  input  logic lookup_eng,
  input  logic [SEQ_W-1:0] lookup_seq,
  input  logic [LEN_W-1:0] lookup_len,
  input  logic [TAG_W-1:0] lookup_tag,
  output logic flow_waiting,
  output logic [SETS*WAYS-1:0] waiting_lines,
  output logic [1:0] insert_index,

  // decisions
  input  logic insert,
  input  logic insert_has_line,
  input  logic [1:0] insert_way,
  input  logic insert_filled,
  input  logic place,
  input  logic [1:0] place_way,
  input  logic retire,
  input  logic retry_failed,
  input  logic wake,

  // fill completion
  input  logic fill_done,
  input  logic [LINE_W-1:0] fill_line,

  // entry contents
  output logic [3:0][CONN_W-1:0] entry_conn,
  output logic [3:0][SEQ_W-1:0] entry_seq,
  output logic [3:0][LEN_W-1:0] entry_len,
  output logic [3:0][TAG_W-1:0] entry_tag,
  output logic [3:0] entry_eng,
  output logic [3:0][1:0] entry_way
);

  localparam int ENTRIES = 4;

  // Raise stop at one free entry. Two lookups can still be issued after the count that
  // raises stop, but the second of them was admitted on a count one lower.
  localparam int STOP_USED = ENTRIES - 1;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_has_line;
  logic [ENTRIES-1:0] entry_filled;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][ENTRIES-1:0] peer;
  logic [ENTRIES-1:0] same_flow;
  logic [ENTRIES-1:0] inserted;
  logic [ENTRIES-1:0] retired;
  logic [ENTRIES-1:0] placed;
  logic [ENTRIES-1:0] fill_match;
  logic [ENTRIES-1:0] payload_clk;
  logic [ENTRIES-1:0] can_go;
  logic [1:0][ENTRIES-1:0] head;
  logic [1:0][1:0] head_index;
  logic [1:0] head_valid;
  logic [1:0] ready;
  logic [2:0] used;
  logic grant;
  logic last_eng;
  logic ready_eng;
  logic [1:0] armed;
  logic insert_fill_match;

  // find the new lookup's context and the lines that entries wait on
  always_comb begin
    waiting_lines = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      same_flow[e] = entry_valid[e] && entry_conn[e] == lookup_conn && entry_eng[e] == lookup_eng;
      if (entry_valid[e] && entry_has_line[e]) begin
        waiting_lines[{entry_conn[e][6:2], entry_way[e]}] = 1'b1;
      end
    end
  end

  assign flow_waiting = same_flow != '0;

  // pick the lowest free entry
  always_comb begin
    insert_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        insert_index = 2'(e);
      end
    end
  end

  // decode the decisions
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      inserted[e] = insert && insert_index == 2'(e);
      retired[e] = retire && compare_index == 2'(e);
      placed[e] = place && entry_valid[e] && peer[compare_index][e] && !entry_has_line[e];
      fill_match[e] = fill_done && {entry_conn[e][6:2], entry_way[e]} == fill_line;
    end
  end

  assign insert_fill_match = fill_done && insert_has_line && {lookup_conn[6:2], insert_way} == fill_line;

  // update the entries
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (inserted[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (retired[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Write the filled flag in every cycle, because holding it under an enable between two
  // conditions gives the equivalence reference an undefined case.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (inserted[e]) begin
        entry_eng[e] <= lookup_eng;
        entry_has_line[e] <= insert_has_line;
        entry_way[e] <= insert_way;
        entry_filled[e] <= insert_filled || insert_fill_match;
      end else begin
        entry_filled[e] <= !placed[e] && (entry_filled[e] || (fill_match[e] && entry_has_line[e]));
        if (placed[e]) begin
          entry_has_line[e] <= 1'b1;
          entry_way[e] <= place_way;
        end
      end
    end
  end

  // Keep the order of insertion and the entries of one context. When e is inserted, row e
  // of the order clears and column e sets, and both of its rows of peers are taken.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (inserted[e]) begin
        for (int j = 0; j < ENTRIES; j++) begin
          older[e][j] <= 1'b0;
          older[j][e] <= j != e;
          peer[e][j] <= j == e || same_flow[j];
          peer[j][e] <= j == e || same_flow[j];
        end
      end
    end
  end

  // hold each payload behind its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_payload
    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(inserted[e]),
      .test_enable(scan_en),
      .gclk(payload_clk[e])
    );

    logic [CONN_W-1:0] conn;
    logic [SEQ_W-1:0] seq;
    logic [LEN_W-1:0] len;
    logic [TAG_W-1:0] tag;

    always_ff @(posedge payload_clk[e]) begin
      conn <= lookup_conn;
      seq <= lookup_seq;
      len <= lookup_len;
      tag <= lookup_tag;
    end

    assign entry_conn[e] = conn;
    assign entry_seq[e] = seq;
    assign entry_len[e] = len;
    assign entry_tag[e] = tag;
  end

  // An entry can proceed once its fill is in, or, without a line, to retry for a victim
  // after an event that can free one
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      can_go[e] = entry_valid[e] && (entry_has_line[e] ? entry_filled[e] : armed[entry_eng[e]]);
    end
  end

  // find the oldest entry of each engine that can proceed; the entries of one flow
  // can proceed together, so the oldest of them goes first
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      head_index[g] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head[g][e] = can_go[e] && entry_eng[e] == 1'(g);
        for (int j = 0; j < ENTRIES; j++) begin
          if (can_go[j] && entry_eng[j] == 1'(g) && older[j][e]) begin
            head[g][e] = 1'b0;
          end
        end
        if (head[g][e]) begin
          head_index[g] = 2'(e);
        end
      end
      head_valid[g] = head[g] != '0;
    end
  end

  // Let an entry without a line retry only after an event that can free a victim, a
  // write-back entry or the resync port, because each retry takes an issue slot of its engine.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      armed <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (wake) begin
          armed[g] <= 1'b1;
        end else if (retry_failed && compare_eng == 1'(g)) begin
          armed[g] <= 1'b0;
        end
      end
    end
  end

  // ask for a replay while an entry can proceed, but not while one of its engine compares
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      ready[g] = head_valid[g] && !(compare_replay && compare_eng == 1'(g));
    end
  end

  assign grant = iss_valid && iss_replay;
  assign replay_set = entry_conn[replay_index][6:2];
  assign ready_eng = ready[1] && (!ready[0] || !last_eng);

  // Hold each request until granted, taking turns when both engines wait. The entry is
  // chosen with the request: until the grant, only a new lookup that finds no victim can
  // change what may proceed, by taking the retry's turn, and the chosen entry then stays
  // valid and keeps its line or its lack of one.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      req_replay <= 1'b0;
      req_replay_eng <= 1'b0;
      last_eng <= 1'b0;
    end else if (grant) begin
      req_replay <= 1'b0;
      last_eng <= req_replay_eng;
    end else if (!req_replay && ready != 2'b00) begin
      req_replay <= 1'b1;
      req_replay_eng <= ready_eng;
    end
  end

  always_ff @(posedge clk) begin
    if (!req_replay) begin
      replay_index <= head_index[ready_eng];
    end
  end

  // Raise stop while one entry or none is free, and while a confirmation or commit is held,
  // so that the lookups in flight drain and leave it the state and tag cycles it needs.
  always_comb begin
    used = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used = used + 3'(entry_valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      stop <= 1'b1;
    end else begin
      stop <= used >= 3'(STOP_USED) || holding;
    end
  end

endmodule
