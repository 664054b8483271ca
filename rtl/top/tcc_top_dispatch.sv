// Lookup port and dispatcher

module tcc_top_dispatch
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_enable,

  // lookup port
  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [CONN_W-1:0] lookup_conn,
  input  logic [SEQ_W-1:0] lookup_seq,
  input  logic [LEN_W-1:0] lookup_len,
  input  logic [TAG_W-1:0] lookup_tag,

  // slot state shared with the other dispatcher
  input  logic [BANKS-1:0] available_next,
  input  logic [BANKS-1:0] stop,
  input  logic [BANKS-1:0] fill_pair,
  input  logic [BANKS-1:0] replay_request,
  input  logic [BANKS-1:0] priority_turn,
  input  logic [BANKS-1:0] other_request,
  input  logic [BANKS-1:0] give_way,
  output logic [BANKS-1:0] request,

  // issue to the banks
  output logic [BANKS-1:0] chosen,
  output logic [BANKS-1:0] offer,
  output logic [BANKS-1:0] issue,
  output logic [BANKS-1:0] issue_replay,
  output logic [BANKS-1:0][CONN_W-1:0] candidate_conn,
  output logic [BANKS-1:0][SEQ_W-1:0] candidate_seq,
  output logic [BANKS-1:0][LEN_W-1:0] candidate_len,
  output logic [BANKS-1:0][TAG_W-1:0] candidate_tag
);

  localparam int ENTRY_W = CONN_W + SEQ_W + LEN_W + TAG_W;

  logic accept;
  logic port_clock;
  logic [ENTRY_W-1:0] port_entry;
  logic [BANKS-1:0] port_target;
  logic [BANKS-1:0] incoming;

  logic [BANKS-1:0] head_valid;
  logic [BANKS-1:0] tail_valid;
  logic [BANKS-1:0][ENTRY_W-1:0] head;
  logic [BANKS-1:0][ENTRY_W-1:0] tail;
  logic [BANKS-1:0] head_clock;
  logic [BANKS-1:0] tail_clock;

  logic decide;
  logic [BANKS-1:0] work;
  logic [BANKS-1:0] arriving;
  logic [BANKS-1:0] replay_choice;
  logic [BANKS-1:0] last_choice;
  logic [BANKS-1:0] eligible_next;
  logic [BANKS-1:0] pick_next;
  logic [BANKS-1:0] lookup_offer;
  logic [BANKS-1:0] lookup_issue;
  logic [BANKS-1:0] pop;
  logic [BANKS-1:0] push;
  logic [BANKS-1:0] head_from_tail;
  logic [BANKS-1:0] head_from_port;
  logic [BANKS-1:0] tail_load;
  logic [BANKS-1:0] head_valid_next;
  logic [BANKS-1:0] tail_valid_next;
  logic room;

  // port register
  assign accept = lookup_valid && lookup_ready;

  tcc_clock_gate u_port_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_entry <= {lookup_conn, lookup_seq, lookup_len, lookup_tag};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_target <= '0;
    end else begin
      port_target <= incoming;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_incoming
    assign incoming[b] = accept && (lookup_conn[1:0] == 2'(b));
  end

  // offer the queue head, or the port register when the queue is empty
  for (genvar b = 0; b < BANKS; b++) begin : g_candidate
    logic [ENTRY_W-1:0] entry;

    assign entry = head_valid[b] ? head[b] : port_entry;
    assign {candidate_conn[b], candidate_seq[b], candidate_len[b], candidate_tag[b]} = entry;
  end

  // Choose the bank for the next cycle's issue in every cycle without an
  // issue of this engine, so that the issue pins come straight from
  // registers and the engine's response bus carries two beats an issue.
  assign decide = chosen == '0;
  assign work = ((head_valid | port_target) & ~stop) | replay_request;
  assign arriving = incoming & ~stop;
  assign request = work & {BANKS{decide}};

  // The other dispatcher sees only the queued work, because the lookup
  // arriving now is known only at this edge. A bank that both want goes to
  // its turn, and an arriving lookup never takes a bank that the other
  // dispatcher has queued work for.
  assign eligible_next = available_next & {BANKS{decide}} & (((work | arriving) & ~other_request) | (work & priority_turn));

  tcc_top_round_robin #(
    .WIDTH(BANKS)
  ) u_pick (
    .request(eligible_next),
    .last(last_choice),
    .grant(pick_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
      replay_choice <= '0;
      last_choice <= {1'b1, {(BANKS-1){1'b0}}};
    end else begin
      chosen <= pick_next;
      replay_choice <= pick_next & replay_request;
      if (chosen != '0) begin
        last_choice <= chosen;
      end
    end
  end

  // Drop a choice that a fill pair takes, or a lookup whose bank has just
  // raised stop; both were unknown when the choice was made. Two arriving
  // lookups can still choose one idle bank in the same cycle, as neither
  // dispatcher sees the other's. The one that gives way keeps its lookup
  // queued; its offer stays on the valid pin, where the other's issue
  // stands in the same cycle.
  assign lookup_offer = chosen & ~replay_choice & ~stop & ~fill_pair;
  assign lookup_issue = lookup_offer & ~give_way;
  assign issue_replay = replay_choice & ~fill_pair;
  assign offer = lookup_offer | issue_replay;
  assign issue = lookup_issue | issue_replay;

  // move the queues: pop the head, take the port register in behind it
  assign pop = lookup_issue & head_valid;
  assign push = port_target & ~(lookup_issue & ~head_valid);
  assign head_from_tail = pop & tail_valid;
  assign head_from_port = push & (~head_valid | (pop & ~tail_valid));
  assign tail_load = push & head_valid & ~(pop & ~tail_valid);
  assign head_valid_next = head_from_tail | head_from_port | (head_valid & ~pop);
  assign tail_valid_next = tail_load | (tail_valid & ~pop);

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    tcc_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_from_tail[b] | head_from_port[b]),
      .test_enable(scan_en),
      .gclk(head_clock[b])
    );

    tcc_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_load[b]),
      .test_enable(scan_en),
      .gclk(tail_clock[b])
    );

    always_ff @(posedge head_clock[b]) begin
      head[b] <= head_from_tail[b] ? tail[b] : port_entry;
    end

    always_ff @(posedge tail_clock[b]) begin
      tail[b] <= port_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      tail_valid <= '0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  // Accept only while every queue keeps room for the port register and one
  // more lookup, so that ready can come from a register.
  assign room = ((tail_valid_next | (head_valid_next & incoming)) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_ready <= 1'b0;
    end else begin
      lookup_ready <= accept_enable && room;
    end
  end

endmodule
