// Core side of the register crossing

module tcc_top_core_registers (
  input  logic clk,
  input  logic rst_n,

  // configuration from the APB side
  input  logic config_request,
  input  logic [2:0] config_chain,
  input  logic [15:0] config_idle,
  output logic config_acknowledge,
  output logic [2:0] scan_chain,
  output logic [15:0] scan_idle,
  output logic config_loaded,

  // core accesses from the APB side
  input  logic counter_request,
  input  logic [3:0] counter_index,
  input  logic counter_clear,
  input  logic counter_pop,
  input  logic counter_commit,
  output logic counter_acknowledge,
  output logic [31:0] counter_value,
  output logic counter_valid,

  // counters
  output logic clear,
  input  logic [31:0] read_value,

  // confirmation queue and commits
  output logic queue_pop,
  input  logic queue_valid,
  input  logic [23:0] queue_conn,
  input  logic [31:0] queue_position,
  output logic commit_valid,
  input  logic commit_ready
);

  localparam logic [3:0] INDEX_QUEUE_CONN = 4'd13;
  localparam logic [3:0] INDEX_QUEUE_POSITION = 4'd14;

  logic config_request_seen;
  logic counter_request_seen;
  logic config_capture;
  logic counter_capture;
  logic counter_refuse;
  logic [31:0] queue_conn_word;
  logic [31:0] queue_position_word;
  logic [31:0] access_value;

  tcc_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .d({counter_request, config_request}),
    .q({counter_request_seen, config_request_seen})
  );

  // Acknowledge every request during reset, so the two toggles are in step
  // when the core comes out of reset. Out of reset a commit waits for the
  // commit register, and everything else is taken at once. The APB side
  // sends the configuration again after a core reset.
  assign config_capture = rst_n && (config_request_seen != config_acknowledge);
  assign counter_capture = rst_n && (counter_request_seen != counter_acknowledge) && (commit_ready || !counter_commit);
  assign counter_refuse = !rst_n && (counter_request_seen != counter_acknowledge);

  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_seen;
    if (!rst_n || counter_capture) begin
      counter_acknowledge <= counter_request_seen;
    end
  end

  // take the held configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_chain <= 3'd3;
      scan_idle <= 16'h0100;
      config_loaded <= 1'b0;
    end else if (config_capture) begin
      scan_chain <= config_chain;
      scan_idle <= config_idle;
      config_loaded <= 1'b1;
    end
  end

  // act on a clear, pop or commit
  assign clear = counter_capture && counter_clear;
  assign queue_pop = counter_capture && counter_pop;
  assign commit_valid = counter_capture && counter_commit;

  // read a counter or the queue's oldest entry for the APB side
  assign queue_conn_word = queue_valid ? {1'b1, 7'd0, queue_conn} : 32'd0;
  assign queue_position_word = queue_valid ? queue_position : 32'd0;
  assign access_value = read_value | (queue_conn_word & {32{counter_index == INDEX_QUEUE_CONN}}) | (queue_position_word & {32{counter_index == INDEX_QUEUE_POSITION}});

  // Change the valid flag only with the acknowledge toggle, so that it holds still
  // while the APB side samples it after the toggle, also when a core reset follows.
  always_ff @(posedge clk) begin
    if (counter_capture) begin
      counter_valid <= 1'b1;
    end else if (counter_refuse) begin
      counter_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_capture) begin
      counter_value <= access_value;
    end
  end

endmodule
