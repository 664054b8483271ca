// Round-robin pick

module tcc_top_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] late_request;

  // prefer the requests above the last grant
  assign after_last = ~((last << 1) - WIDTH'(1));
  assign late_request = request & after_last;

  // take the lowest of those, else the lowest of all
  assign grant = (late_request != '0) ? (late_request & (~late_request + WIDTH'(1))) : (request & (~request + WIDTH'(1)));

endmodule
