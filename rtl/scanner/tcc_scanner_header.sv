// Record header check

module tcc_scanner_header (
  input  logic [7:0] content_type,
  input  logic [7:0] version_major,
  input  logic [7:0] version_minor,
  input  logic [15:0] length,
  output logic plausible
);

  logic type_known;
  logic version_known;
  logic length_known;

  // content types 20 to 24 and version 3.3
  assign type_known = (content_type >= 8'd20) && (content_type <= 8'd24);
  assign version_known = (version_major == 8'd3) && (version_minor == 8'd3);

  // lengths from the shortest AES-GCM record to 16,640
  assign length_known = (length >= 16'd17) && (length <= 16'd16640);

  assign plausible = type_known && version_known && length_known;

endmodule
