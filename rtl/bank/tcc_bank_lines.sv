// Line state and replacement order

module tcc_bank_lines
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,

  // lines that a miss may not take besides pinned and filling ones
  input  logic [SETS*WAYS-1:0] waiting_lines,
  input  logic holding,
  input  logic [LINE_W-1:0] holding_line,
  output logic holding_waiting,

  // four ways of the set in the compare cycle, and its victim
  input  logic [4:0] set,
  output logic [WAYS-1:0] way_valid,
  output logic [WAYS-1:0] way_filling,
  output logic [WAYS-1:0] way_resync,
  output logic [WAYS-1:0] way_pinned,
  output logic [WAYS-1:0][4:0] way_pins,
  output logic [WAYS-1:0] way_waiting,
  output logic victim_found,
  output logic [1:0] victim_way,
  output logic victim_valid,
  output logic victim_dirty,
  output logic victim_resync,
  output logic victim_slot,

  // decision of the compare cycle on line {set, decide_way}
  input  logic [1:0] decide_way,
  input  logic count_down,
  input  logic pin_increment,
  input  logic pin_decrement,
  input  logic allocate,
  input  logic make_dirty,
  input  logic restart,
  input  logic touch,

  // held confirmation or commit acting on its line
  input  logic confirm,
  input  logic confirm_restart,
  input  logic commit_done,

  // RX hit in its second cycle
  input  logic [LINE_W-1:0] hit_line,
  input  logic hit_dirty,
  input  logic hit_resync,
  output logic hit_slot,
  output logic hit_waiting,

  // wait ended by an RX lookup past the confirmed position
  input  logic wait_end,
  input  logic [LINE_W-1:0] wait_line,

  // fill completion
  input  logic fill_done,
  input  logic [LINE_W-1:0] fill_line,
  input  logic fill_resync,

  // start taken by the scanner
  input  logic slot_taken,
  input  logic [LINE_W-1:0] slot_line
);

  localparam int LINES = SETS * WAYS;

  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] line_filling;
  logic [LINES-1:0] line_dirty;
  logic [LINES-1:0] line_resync;
  logic [LINES-1:0] line_slot;
  logic [LINES-1:0] line_waiting;
  logic [SETS-1:0][WAYS-1:0][4:0] line_pin;
  logic [SETS-1:0][2:0] lru;

  logic [SETS-1:0][WAYS-1:0] valid_by_set;
  logic [SETS-1:0][WAYS-1:0] filling_by_set;
  logic [SETS-1:0][WAYS-1:0] dirty_by_set;
  logic [SETS-1:0][WAYS-1:0] resync_by_set;
  logic [SETS-1:0][WAYS-1:0] slot_by_set;
  logic [SETS-1:0][WAYS-1:0] waiting_by_set;

  logic [WAYS-1:0][4:0] way_pin;
  logic [WAYS-1:0][4:0] pin_next;
  logic [LINE_W-1:0] decide_line;
  logic [LINES-1:0] decided;
  logic [LINES-1:0] counted;
  logic [LINES-1:0] allocated;
  logic [LINES-1:0] dirtied;
  logic [LINES-1:0] resync_set;
  logic [LINES-1:0] filled;
  logic [LINES-1:0] confirmed;
  logic [LINES-1:0] restarted;
  logic [LINES-1:0] committed;
  logic [LINES-1:0] wait_ended;
  logic [LINES-1:0] taken;
  logic [LINES-1:0] line_free;
  logic [SETS-1:0] set_found;
  logic [SETS-1:0][1:0] set_victim;
  logic [SETS-1:0][3:0] set_victim_flags;

  // point the tree away from a used way; bits 0, 1 and 2 choose the pair, way 0 or 1, way 2 or 3
  function automatic logic [2:0] touched(input logic [2:1] order, input logic [1:0] way);
    touched = {way[1] ? !way[0] : order[2], way[1] ? order[1] : !way[0], !way[1]};
  endfunction

  // view the flags by set
  assign valid_by_set = line_valid;
  assign filling_by_set = line_filling;
  assign dirty_by_set = line_dirty;
  assign resync_by_set = line_resync;
  assign slot_by_set = line_slot;
  assign waiting_by_set = line_waiting;

  // read the set
  assign way_valid = valid_by_set[set];
  assign way_filling = filling_by_set[set];
  assign way_resync = resync_by_set[set];
  assign way_pin = line_pin[set];
  assign way_waiting = waiting_by_set[set];
  assign way_pins = way_pin;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_pinned[w] = way_pin[w] != 5'd0;
    end
  end

  // Choose every set's victim from the flops, ahead of the set multiplexer, to keep the
  // choice off the path from the compare cycle's set to the line flags it writes.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      line_free[i] = line_pin[i / WAYS][i % WAYS] == 5'd0 && !line_filling[i] && !waiting_lines[i] && !(holding && holding_line == LINE_W'(i));
    end
    for (int v = 0; v < SETS; v++) begin
      logic [3:0] free;
      logic upper;
      free = line_free[4*v +: 4];
      upper = lru[v][0] ? (free[2] | free[3]) : !(free[0] | free[1]);
      set_found[v] = free != 4'b0000;
      set_victim[v][1] = upper;
      set_victim[v][0] = upper ? (lru[v][2] ? free[3] : !free[2]) : (lru[v][1] ? free[1] : !free[0]);
      set_victim_flags[v] = {valid_by_set[v][set_victim[v]], dirty_by_set[v][set_victim[v]],
                             resync_by_set[v][set_victim[v]], slot_by_set[v][set_victim[v]]};
    end
  end

  // Read the hit's slot flag in its result cycle rather than its compare cycle, so that a
  // slot taken in between holds back a second start.
  assign hit_slot = line_slot[hit_line];
  assign hit_waiting = line_waiting[hit_line];
  assign holding_waiting = line_waiting[holding_line];

  assign victim_found = set_found[set];
  assign victim_way = set_victim[set];
  assign {victim_valid, victim_dirty, victim_resync, victim_slot} = set_victim_flags[set];

  // Count the pins of all four ways before the way is known, to keep the late hit off the
  // adder. An update counts down, a hit counts up and saturates rather than wrap.
  assign decide_line = {set, decide_way};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      pin_next[w] = count_down ? way_pin[w] - 5'd1 : way_pin[w] + 5'(way_pin[w] != 5'h1f);
    end
  end

  // decode the write ports
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      decided[i] = decide_line == LINE_W'(i);
      counted[i] = decided[i] && (pin_increment || pin_decrement);
      allocated[i] = decided[i] && allocate;
      dirtied[i] = (decided[i] && make_dirty) || (hit_line == LINE_W'(i) && hit_dirty);
      resync_set[i] = hit_line == LINE_W'(i) && hit_resync;
      filled[i] = fill_line == LINE_W'(i) && fill_done;
      confirmed[i] = holding_line == LINE_W'(i) && confirm;
      restarted[i] = ((decided[i] && restart) || (holding_line == LINE_W'(i) && confirm_restart)) && line_resync[i];
      committed[i] = holding_line == LINE_W'(i) && commit_done;
      wait_ended[i] = wait_line == LINE_W'(i) && wait_end;
      taken[i] = slot_line == LINE_W'(i) && slot_taken;
    end
  end

  // update the flags
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      line_valid <= '0;
      line_filling <= '0;
      line_dirty <= '0;
      line_resync <= '0;
      line_slot <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (allocated[i]) begin
          line_valid[i] <= 1'b1;
          line_filling[i] <= 1'b1;
          line_dirty[i] <= 1'b0;
          line_resync[i] <= 1'b0;
          line_slot[i] <= 1'b0;
        end else begin
          if (filled[i]) begin
            line_filling[i] <= 1'b0;
          end
          if (dirtied[i]) begin
            line_dirty[i] <= 1'b1;
          end
          if (resync_set[i]) begin
            line_resync[i] <= 1'b1;
          end else if (filled[i]) begin
            line_resync[i] <= fill_resync;
          end else if (committed[i]) begin
            line_resync[i] <= 1'b0;
          end
          if (confirmed[i] || restarted[i]) begin
            line_slot[i] <= 1'b0;
          end else if (taken[i]) begin
            line_slot[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Wait for the record number from a confirmation until a commit, restart or fill. An
  // allocation leaves the flag alone, to keep it off the victim path, because the fill
  // that follows clears it and a filling line is never read for it.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      line_waiting <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (confirmed[i]) begin
          line_waiting[i] <= 1'b1;
        end else if (filled[i] || committed[i] || restarted[i] || wait_ended[i]) begin
          line_waiting[i] <= 1'b0;
        end
      end
    end
  end

  // update the pin counts
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      line_pin <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (counted[i]) begin
          line_pin[i / WAYS][i % WAYS] <= pin_next[i % WAYS];
        end
      end
    end
  end

  // mark the way used by a hit or a fill as the newest
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      lru <= '0;
    end else if (touch) begin
      lru[set] <= touched(lru[set][2:1], decide_way);
    end else if (fill_done) begin
      lru[fill_line[LINE_W-1:2]] <= touched(lru[fill_line[LINE_W-1:2]][2:1], fill_line[1:0]);
    end
  end

endmodule
