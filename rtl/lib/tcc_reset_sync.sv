// Reset synchronizer

module tcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;
  logic bypass_n;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test mode takes the pin straight, so scan controls the reset. The bypass is
  // a cell of its own, which test_mode low holds at zero, so that synthesis
  // cannot fold the raw reset into the logic after the synchronizer.
  AND2x2_ASAP7_75t_L u_bypass (
    .A(test_mode),
    .B(rst_n),
    .Y(bypass_n)
  );

  assign rst_sync_n = bypass_n || (held && !test_mode);

endmodule
