// Resync scanner partition

module tcc_scanner
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // RX payload words
  input  logic pay_valid,
  input  logic [PAY_W-1:0] pay_data,
  input  logic [CONN_W-1:0] pay_conn,
  input  logic [SEQ_W-1:0] pay_seq,
  input  logic [PAY_BYTES_W-1:0] pay_bytes,
  input  logic pay_sop,
  input  logic pay_eop,

  // resync starts and cancels from the banks
  input  logic rs_valid,
  output logic rs_ready,
  input  logic rs_cancel,
  input  logic [CONN_W-1:0] rs_conn,

  // answer to each start
  output logic ans_valid,
  output logic ans_taken,
  output logic [CONN_W-1:0] ans_conn,

  // confirmed record boundary
  output logic cfm_valid,
  input  logic cfm_ready,
  output logic [CONN_W-1:0] cfm_conn,
  output logic [SEQ_W-1:0] cfm_seq,
  output logic cfm_timeout,

  // configuration from the register block
  input  logic [2:0] cfg_chain,
  input  logic [15:0] cfg_idle,

  // event pulses for the counters
  output logic ev_taken,
  output logic ev_refused,
  output logic ev_confirm,
  output logic ev_timeout
);

  logic reset_held_n;
  logic reset_n;
  logic [2:0] chain_setting;
  logic [15:0] idle_setting;
  logic [2:0] chain_target;

  logic look_valid;
  logic [CONN_W-1:0] look_conn;
  logic look_hit;
  logic [5:0] look_slot;
  logic [2:0] look_count;
  logic [14:0] look_distance;
  logic look_known;

  logic [CONN_W-1:0] request_conn;
  logic request_start;
  logic request_stop;
  logic request_hit;
  logic vacancy;
  logic allocate;
  logic restart;
  logic cancel;

  logic state_write;
  logic [5:0] state_slot;
  logic [2:0] state_count;
  logic [14:0] state_distance;
  logic state_release;
  logic state_hold;
  logic [CONN_W-1:0] release_conn;
  logic [SEQ_W-1:0] release_seq;

  logic [63:0] expire;
  logic [63:0] touch;
  logic [63:0] active;
  logic timeout;
  logic [5:0] timeout_slot;
  logic [CONN_W-1:0] timeout_conn;
  logic timeout_pending;

  logic held_any;
  logic [5:0] held_slot;
  logic output_free;
  logic drain;

  logic file_read;
  logic [5:0] file_read_slot;
  logic [63:0] file_read_data;
  logic file_write;
  logic [5:0] file_write_slot;
  logic [63:0] file_write_data;

  // register the partition reset, bypassed in test
  always_ff @(posedge clk) begin
    reset_held_n <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_held_n;

  // register the configuration, a chain of 0 acting as 1
  always_ff @(posedge clk) begin
    chain_setting <= cfg_chain;
    idle_setting <= cfg_idle;
  end

  assign chain_target = (chain_setting == 3'd0) ? 3'd1 : chain_setting;

  // chains are stitched in the layout
  assign scan_out = '0;

  tcc_scanner_pipeline u_pipeline (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .pay_valid(pay_valid),
    .pay_data(pay_data),
    .pay_conn(pay_conn),
    .pay_seq(pay_seq),
    .pay_bytes(pay_bytes),
    .look_valid(look_valid),
    .look_conn(look_conn),
    .look_hit(look_hit),
    .look_slot(look_slot),
    .look_count(look_count),
    .look_distance(look_distance),
    .look_known(look_known),
    .file_read_data(file_read_data),
    .file_write(file_write),
    .file_write_slot(file_write_slot),
    .file_write_data(file_write_data),
    .request_start(request_start),
    .request_stop(request_stop),
    .request_conn(request_conn),
    .timeout(timeout),
    .timeout_slot(timeout_slot),
    .state_write(state_write),
    .state_slot(state_slot),
    .state_count(state_count),
    .state_distance(state_distance),
    .state_release(state_release),
    .state_hold(state_hold),
    .chain_target(chain_target),
    .output_free(output_free),
    .release_conn(release_conn),
    .release_seq(release_seq)
  );

  tcc_scanner_slots u_slots (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .look_valid(look_valid),
    .look_conn(look_conn),
    .look_hit(look_hit),
    .look_slot(look_slot),
    .look_count(look_count),
    .look_distance(look_distance),
    .look_known(look_known),
    .request_conn(request_conn),
    .request_hit(request_hit),
    .vacancy(vacancy),
    .allocate(allocate),
    .restart(restart),
    .cancel(cancel),
    .state_write(state_write),
    .state_slot(state_slot),
    .state_count(state_count),
    .state_distance(state_distance),
    .state_release(state_release),
    .state_hold(state_hold),
    .expire(expire),
    .touch(touch),
    .active(active),
    .expire_conn(timeout_conn),
    .drain(drain),
    .held_any(held_any),
    .held_slot(held_slot)
  );

  tcc_scanner_request u_request (
    .clk(clk),
    .reset_n(reset_n),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_cancel(rs_cancel),
    .rs_conn(rs_conn),
    .request_conn(request_conn),
    .request_start(request_start),
    .request_stop(request_stop),
    .request_hit(request_hit),
    .vacancy(vacancy),
    .allocate(allocate),
    .restart(restart),
    .cancel(cancel),
    .ans_valid(ans_valid),
    .ans_taken(ans_taken),
    .ans_conn(ans_conn),
    .ev_taken(ev_taken),
    .ev_refused(ev_refused)
  );

  tcc_scanner_idle u_idle (
    .clk(clk),
    .reset_n(reset_n),
    .idle_time(idle_setting),
    .touch(touch),
    .active(active),
    .blocked(timeout_pending),
    .expire(expire),
    .timeout(timeout),
    .timeout_slot(timeout_slot),
    .ev_timeout(ev_timeout)
  );

  tcc_scanner_confirm u_confirm (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .state_release(state_release),
    .release_conn(release_conn),
    .release_seq(release_seq),
    .held_any(held_any),
    .look_hit(look_hit),
    .file_read_data(file_read_data[55:0]),
    .output_free(output_free),
    .drain(drain),
    .timeout(timeout),
    .timeout_conn(timeout_conn),
    .timeout_pending(timeout_pending),
    .cfm_valid(cfm_valid),
    .cfm_ready(cfm_ready),
    .cfm_conn(cfm_conn),
    .cfm_seq(cfm_seq),
    .cfm_timeout(cfm_timeout),
    .ev_confirm(ev_confirm)
  );

  // read for the stage 1 lookup, or for a held confirmation
  assign file_read = look_hit || drain;
  assign file_read_slot = look_hit ? look_slot : held_slot;

  tcc_rf_64x64 u_flow_file (
    .clk(clk),
    .rd_en(file_read),
    .rd_addr(file_read_slot),
    .rd_data(file_read_data),
    .wr_en(file_write),
    .wr_addr(file_write_slot),
    .wr_data(file_write_data)
  );

endmodule
