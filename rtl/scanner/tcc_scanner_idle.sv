// Slot idle timer

module tcc_scanner_idle (
  input  logic clk,
  input  logic reset_n,
  input  logic [15:0] idle_time,
  input  logic [63:0] touch,
  input  logic [63:0] active,
  input  logic blocked,
  output logic [63:0] expire,
  output logic timeout,
  output logic [5:0] timeout_slot,
  output logic ev_timeout
);

  // A slot counts ticks of one eighth of the idle time and expires on the
  // ninth, so it is freed between 1 and 1.125 idle times after its last use.
  localparam logic [3:0] AGE_LIMIT = 4'd9;

  logic enabled;
  logic [20:0] tick_count;
  logic [20:0] tick_next;
  logic [20:0] tick_period;
  logic tick;
  logic [63:0][3:0] age;
  logic [63:0] aged;

  // tick eight times per idle time
  assign enabled = idle_time != 16'd0;
  assign tick_period = {idle_time, 5'd0};
  assign tick_next = tick_count + 21'd1;
  assign tick = enabled && (tick_next >= tick_period);

  // hold the part of a tick already counted while the idle time is 0
  always_ff @(posedge clk) begin
    if (!reset_n || tick) begin
      tick_count <= '0;
    end else if (enabled) begin
      tick_count <= tick_next;
    end
  end

  // age each slot since its last use
  for (genvar k = 0; k < 64; k++) begin : g_age
    always_ff @(posedge clk) begin
      if (touch[k]) begin
        age[k] <= '0;
      end else if (tick && (age[k] != AGE_LIMIT)) begin
        age[k] <= age[k] + 4'd1;
      end
    end

    assign aged[k] = enabled && active[k] && (age[k] == AGE_LIMIT) && !blocked;
  end

  // Free one expired slot a cycle, and none while the last one waits for the confirmation
  // port, because the port has room for only one timeout report.
  tcc_scanner_first #(
    .WIDTH(64)
  ) u_expire_first (
    .request(aged),
    .grant(expire)
  );

  tcc_scanner_encode #(
    .WIDTH(64),
    .INDEX_W(6)
  ) u_expire_encode (
    .onehot(expire),
    .index(timeout_slot)
  );

  assign timeout = |aged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_timeout <= 1'b0;
    end else begin
      ev_timeout <= timeout;
    end
  end

endmodule
