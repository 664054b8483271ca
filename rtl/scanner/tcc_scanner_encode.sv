// One-hot to index

module tcc_scanner_encode #(
  parameter int WIDTH = 64,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0] onehot,
  output logic [INDEX_W-1:0] index
);

  // or together the indices of the set bits
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (INDEX_W'(i) & {INDEX_W{onehot[i]}});
    end
  end

endmodule
