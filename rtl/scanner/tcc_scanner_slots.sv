// Flow slots

module tcc_scanner_slots
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // payload lookup in stage 1
  input  logic look_valid,
  input  logic [CONN_W-1:0] look_conn,
  output logic look_hit,
  output logic [5:0] look_slot,
  output logic [2:0] look_count,
  output logic [14:0] look_distance,
  output logic look_known,

  // start and cancel lookup
  input  logic [CONN_W-1:0] request_conn,
  output logic request_hit,
  output logic vacancy,
  input  logic allocate,
  input  logic restart,
  input  logic cancel,

  // write-back from stage 4
  input  logic state_write,
  input  logic [5:0] state_slot,
  input  logic [2:0] state_count,
  input  logic [14:0] state_distance,
  input  logic state_release,
  input  logic state_hold,

  // idle time
  input  logic [63:0] expire,
  output logic [63:0] touch,
  output logic [63:0] active,
  output logic [CONN_W-1:0] expire_conn,

  // held confirmations
  input  logic drain,
  output logic held_any,
  output logic [5:0] held_slot
);

  logic [63:0] valid;
  logic [63:0] held;
  logic [63:0][CONN_W-1:0] conn;
  logic [63:0][2:0] count;
  logic [63:0][14:0] distance;
  logic [63:0] known;
  logic [63:0] conn_clock;
  logic [63:0] distance_clock;

  logic [63:0] look_match;
  logic [63:0] request_match;
  logic [63:0] vacant_first;
  logic [63:0] held_first;
  logic [63:0] state_select;
  logic [63:0] write_select;
  logic [63:0] allocate_select;
  logic [63:0] restart_select;
  logic [63:0] cancel_select;
  logic [63:0] release_select;
  logic [63:0] hold_select;
  logic [63:0] drain_select;

  // Compare every slot's connection. A slot whose confirmation waits for
  // the output belongs to no flow any more, so it matches neither port.
  for (genvar k = 0; k < 64; k++) begin : g_match
    assign look_match[k] = look_valid && valid[k] && !held[k] && (conn[k] == look_conn);
    assign request_match[k] = valid[k] && !held[k] && (conn[k] == request_conn);
  end

  assign look_hit = |look_match;
  assign request_hit = |request_match;

  tcc_scanner_encode #(
    .WIDTH(64),
    .INDEX_W(6)
  ) u_look_encode (
    .onehot(look_match),
    .index(look_slot)
  );

  // read the matching slot's state
  assign look_known = |(known & look_match);

  always_comb begin
    look_count = '0;
    look_distance = '0;
    for (int k = 0; k < 64; k++) begin
      look_count = look_count | (count[k] & {3{look_match[k]}});
      look_distance = look_distance | (distance[k] & {15{look_match[k]}});
    end
  end

  // choose the lowest free slot and the lowest held confirmation
  tcc_scanner_first #(
    .WIDTH(64)
  ) u_vacant_first (
    .request(~valid),
    .grant(vacant_first)
  );

  tcc_scanner_first #(
    .WIDTH(64)
  ) u_held_first (
    .request(held),
    .grant(held_first)
  );

  tcc_scanner_encode #(
    .WIDTH(64),
    .INDEX_W(6)
  ) u_held_encode (
    .onehot(held_first),
    .index(held_slot)
  );

  assign vacancy = ~&valid;
  assign held_any = |held;

  // decode the slot of each action
  assign state_select = 64'd1 << state_slot;
  assign write_select = state_write ? state_select : '0;
  assign release_select = state_release ? state_select : '0;
  assign hold_select = state_hold ? state_select : '0;
  assign allocate_select = allocate ? vacant_first : '0;
  assign restart_select = restart ? request_match : '0;
  assign cancel_select = cancel ? request_match : '0;
  assign drain_select = drain ? held_first : '0;

  // report the connection of a slot freed by the idle time
  always_comb begin
    expire_conn = '0;
    for (int k = 0; k < 64; k++) begin
      expire_conn = expire_conn | (conn[k] & {CONN_W{expire[k]}});
    end
  end

  assign touch = look_match | allocate_select | restart_select;
  assign active = valid & ~held;

  // take and free slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      held <= '0;
    end else begin
      valid <= (valid & ~(release_select | cancel_select | expire | drain_select)) | allocate_select;
      held <= (held & ~drain_select) | hold_select;
    end
  end

  for (genvar k = 0; k < 64; k++) begin : g_slot

    logic [CONN_W-1:0] conn_value;
    logic [14:0] distance_value;

    // store the connection when the slot is taken
    tcc_clock_gate u_conn_gate (
      .clk(clk),
      .enable(allocate_select[k]),
      .test_enable(scan_en),
      .gclk(conn_clock[k])
    );

    always_ff @(posedge conn_clock[k]) begin
      conn_value <= request_conn;
    end

    assign conn[k] = conn_value;

    // store the distance on each write-back
    tcc_clock_gate u_distance_gate (
      .clk(clk),
      .enable(write_select[k]),
      .test_enable(scan_en),
      .gclk(distance_clock[k])
    );

    always_ff @(posedge distance_clock[k]) begin
      distance_value <= state_distance;
    end

    assign distance[k] = distance_value;

    // start a new slot or chain with nothing known
    always_ff @(posedge clk) begin
      if (write_select[k]) begin
        count[k] <= state_count;
        known[k] <= 1'b1;
      end else if (allocate_select[k]) begin
        count[k] <= '0;
        known[k] <= 1'b0;
      end else if (restart_select[k]) begin
        count[k] <= '0;
      end
    end

  end

endmodule
