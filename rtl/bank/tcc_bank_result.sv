// Hit result and output register

module tcc_bank_result
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,

  // hit in its result cycle
  input  logic result_hit,
  input  logic result_eng,
  input  logic [TAG_W-1:0] result_tag,
  input  logic [SEQ_W-1:0] result_seq,
  input  logic [SEQ_W-1:0] result_next,
  input  logic result_resync,
  input  logic result_slot,
  input  logic [LINE_W-1:0] result_line,
  input  logic result_waiting,
  input  logic [7:0][63:0] state_data,
  input  logic [BEAT_W-1:0] key_data,

  // expected-sequence write and line flags
  output logic sequence_write,
  output logic [63:0] sequence_data,
  output logic hit_dirty,
  output logic hit_resync,
  output logic start_wanted,
  output logic wait_end,
  output logic [LINE_W-1:0] wait_line,

  // bank output register
  output logic rsp_valid,
  output logic rsp_beat,
  output logic rsp_eng,
  output logic [TAG_W-1:0] rsp_tag,
  output logic [STATUS_W-1:0] rsp_status,
  output logic [BEAT_W-1:0] rsp_data,
  output logic [SIDE_W-1:0] rsp_side
);

  logic rx;
  logic mismatch;
  logic resync_after;
  logic tail_valid;
  logic beat_load;
  logic data_clk;
  logic ghash_clk;
  logic [STATUS_W-1:0] status;
  logic [209:0] side;
  logic [SEQ_W-1:0] header_distance;
  logic past_header;
  logic [GHASH_W-1:0] ghash;
  logic [GHASH_W-1:0] ghash_held;
  logic beat0_load;
  logic beat1_load;

  // check the RX sequence against the expected one
  assign rx = !result_eng;
  assign mismatch = result_seq != state_data[7][31:0];
  assign resync_after = result_resync || (rx && mismatch);
  assign status = !rx ? ST_HIT : (result_resync ? ST_RESYNC : (mismatch ? ST_OUT_OF_ORDER : ST_HIT));

  // advance the expected sequence, keeping the word's other bits
  assign sequence_write = result_hit && rx;
  assign sequence_data = {state_data[7][63:33], resync_after, result_next};
  assign hit_dirty = sequence_write;
  assign hit_resync = sequence_write && !result_resync && mismatch;
  assign start_wanted = sequence_write && resync_after && !result_slot && !result_waiting;

  // end the wait a cycle later when the segment runs past the confirmed position
  assign header_distance = result_next - state_data[3][63:32];
  assign past_header = !header_distance[SEQ_W-1] && header_distance != '0;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      wait_end <= 1'b0;
    end else begin
      wait_end <= sequence_write && result_waiting && past_header;
    end
  end

  always_ff @(posedge clk) begin
    wait_line <= result_line;
  end

  // form the sideband from the state as found
  assign side = {
    resync_after,
    state_data[6][0],
    state_data[3][63:32],
    state_data[3][15:0],
    state_data[2],
    state_data[1][31:0],
    state_data[0]
  };

  // keep the partial GHASH of the same read for beat 1
  assign ghash = {state_data[5], state_data[4]};

  tcc_clock_gate u_ghash_gate (
    .clk(clk),
    .enable(result_hit),
    .test_enable(scan_en),
    .gclk(ghash_clk)
  );

  always_ff @(posedge ghash_clk) begin
    ghash_held <= ghash;
  end

  // follow with beat 1 a cycle later
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= result_hit;
    end
  end

  assign beat_load = result_hit || tail_valid;

  // hold the small fields for beat 1 and clear them after it
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rsp_valid <= 1'b0;
      rsp_beat <= 1'b0;
      rsp_eng <= 1'b0;
      rsp_tag <= '0;
      rsp_status <= '0;
    end else begin
      rsp_valid <= beat_load;
      rsp_beat <= tail_valid;
      if (result_hit) begin
        rsp_eng <= result_eng;
        rsp_tag <= result_tag;
        rsp_status <= status;
      end else if (!tail_valid) begin
        rsp_eng <= 1'b0;
        rsp_tag <= '0;
        rsp_status <= '0;
      end
    end
  end

  // Run the gated clock through reset and in the cycle after a beat, to clear the data to zero.
  tcc_clock_gate u_data_gate (
    .clk(clk),
    .enable(beat_load || rsp_valid || !rst_local_n),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  assign beat0_load = result_hit && rst_local_n;
  assign beat1_load = tail_valid && rst_local_n;

  always_ff @(posedge data_clk) begin
    rsp_data <= {BEAT_W{beat_load && rst_local_n}} & key_data;
    rsp_side[209:GHASH_W] <= {(210-GHASH_W){beat0_load}} & side[209:GHASH_W];
    rsp_side[GHASH_W-1:0] <= ({GHASH_W{beat0_load}} & side[GHASH_W-1:0]) | ({GHASH_W{beat1_load}} & ghash_held);
  end

  // tie sideband bits 255:210 to zero
  assign rsp_side[SIDE_W-1:210] = '0;

endmodule
