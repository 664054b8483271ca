// Replay order of the bank's miss table, checked inside each bank
//
// The specification (Design specification, "Miss, fill and write-back") says
// that a granted replay takes the oldest entry of its engine that can proceed:
// its fill is in, or it has no line and may retry for a victim. This checker
// works out from the miss table's state alone which engine the next request
// must be for and which entry it must take, and compares the table's request
// in the cycle after. It reads the table's internal state by name, so it is
// bound into every copy of the RTL module and into none of a netlist.

module tcc_miss_order_check
  import tcc_model_pkg::*;
(
  input logic clk,
  input logic rst_local_n,
  input logic [3:0] entry_valid,
  input logic [3:0] entry_has_line,
  input logic [3:0] entry_filled,
  input logic [3:0] entry_eng,
  input logic [3:0][3:0] older,
  input logic [1:0] armed,
  input logic grant,
  input logic req_replay,
  input logic req_replay_eng,
  input logic last_eng,
  input logic compare_replay,
  input logic compare_eng,
  input logic [1:0] replay_index
);

  logic [3:0] can_go;
  logic [1:0] ready;
  logic [1:0][1:0] oldest;
  logic choose_eng;
  bit check_raise = 0;
  bit check_idle = 0;
  logic expected_eng;
  logic [1:0] expected_index;

  // the oldest entry of each engine that can proceed
  always_comb begin
    bit younger;
    for (int e = 0; e < 4; e++) begin
      can_go[e] = entry_valid[e] && (entry_has_line[e] ? entry_filled[e] : armed[entry_eng[e]]);
    end
    for (int g = 0; g < 2; g++) begin
      ready[g] = 1'b0;
      oldest[g] = '0;
      for (int e = 0; e < 4; e++) begin
        if (can_go[e] && entry_eng[e] == 1'(g)) begin
          younger = 0;
          for (int j = 0; j < 4; j++) begin
            if (j != e && can_go[j] && entry_eng[j] == 1'(g) && older[j][e]) younger = 1;
          end
          if (!younger) begin
            ready[g] = 1'b1;
            oldest[g] = 2'(e);
          end
        end
      end
      if (compare_replay && compare_eng == 1'(g)) ready[g] = 1'b0;
    end
    choose_eng = ready[1] && (!ready[0] || !last_eng);
  end

  always @(posedge clk) begin
    if (check_raise && rst_local_n) begin
      if (!req_replay || req_replay_eng !== expected_eng || replay_index !== expected_index) begin
        report_error($sformatf("%m: replay request for engine %0d entry %0d (raised %b), expected engine %0d entry %0d, the oldest that can proceed",
                               req_replay_eng, replay_index, req_replay, expected_eng, expected_index));
      end
    end
    if (check_idle && rst_local_n && req_replay) begin
      report_error($sformatf("%m: replay requested for engine %0d entry %0d while no entry can proceed",
                             req_replay_eng, replay_index));
    end
    check_raise = rst_local_n && !grant && !req_replay && ready != 2'b00;
    check_idle = rst_local_n && !grant && !req_replay && ready == 2'b00;
    expected_eng = choose_eng;
    expected_index = oldest[choose_eng];
  end

endmodule

bind tcc_bank_miss_table tcc_miss_order_check u_order_check (.*);
