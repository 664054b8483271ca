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

  // counter accesses from the APB side
  input  logic counter_request,
  input  logic counter_clear,
  output logic counter_acknowledge,
  output logic [31:0] counter_value,
  output logic counter_valid,

  // counters
  output logic clear,
  input  logic [31:0] read_value
);

  logic config_request_seen;
  logic counter_request_seen;
  logic config_capture;
  logic counter_capture;

  tcc_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .d({counter_request, config_request}),
    .q({counter_request_seen, config_request_seen})
  );

  // Acknowledge every request, also during reset, so the two toggles are in
  // step when the core comes out of reset. Only requests seen out of reset
  // act; the APB side sends the configuration again after a core reset.
  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_seen;
    counter_acknowledge <= counter_request_seen;
  end

  assign config_capture = rst_n && (config_request_seen != config_acknowledge);
  assign counter_capture = rst_n && (counter_request_seen != counter_acknowledge);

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

  // read or clear the counters for the APB side
  assign clear = counter_capture && counter_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_valid <= 1'b0;
    end else if (counter_capture) begin
      counter_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_capture) begin
      counter_value <= read_value;
    end
  end

endmodule
