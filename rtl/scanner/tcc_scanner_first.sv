// Lowest set bit

module tcc_scanner_first #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] below;

  // spread every set bit upwards in log steps
  always_comb begin
    below = request << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign grant = request & ~below;

endmodule
