// Header chain walk

module tcc_scanner_walk (
  input  logic [63:0] plausible,
  input  logic [63:0][15:0] length,
  input  logic [63:0] next_inside,
  input  logic [2:0] chain_count,
  input  logic [5:0] chain_index,
  input  logic [31:0] chain_position,
  input  logic chain_before,
  input  logic chain_beyond,
  input  logic [2:0] chain_target,
  output logic [2:0] result_count,
  output logic [31:0] result_position,
  output logic result_confirm
);

  // Headers are at least 22 bytes apart, so a second header in the word
  // lies at index 22 or above and a third at 44 or above.
  localparam logic [63:0] SECOND_RANGE = {{42{1'b1}}, {22{1'b0}}};
  localparam logic [63:0] THIRD_RANGE = {{20{1'b1}}, {44{1'b0}}};

  logic [63:0][14:0] next_position;
  logic [63:0] lowest;
  logic chain_open;
  logic chain_inside;
  logic allowed;
  logic [63:0] check1;
  logic [63:0] check2;
  logic [63:0] check3;
  logic found1;
  logic found2;
  logic found3;
  logic inside1;
  logic inside2;
  logic [14:0] position1;
  logic [14:0] position2;
  logic [14:0] position3;
  logic reach1;
  logic reach2;
  logic reach3;
  logic match1;
  logic match2;
  logic match3;
  logic broken;
  logic [2:0] extended;
  logic [14:0] last_position;

  function automatic logic [14:0] select(input logic [63:0] choice, input logic [63:0][14:0] values);
    select = '0;
    for (int j = 0; j < 64; j++) begin
      select = select | (values[j] & {15{choice[j]}});
    end
  endfunction

  // sum each position's next header, word-relative
  for (genvar j = 0; j < 64; j++) begin : g_next
    assign next_position[j] = length[j][14:0] + 15'(j + 5);
  end

  // start at the expected header, or at the lowest plausible one
  tcc_scanner_first #(
    .WIDTH(64)
  ) u_lowest (
    .request(plausible),
    .grant(lowest)
  );

  assign chain_open = chain_count != 3'd0;
  assign chain_inside = !chain_before && !chain_beyond;
  assign check1 = chain_open ? (64'd1 << chain_index) : lowest;

  // The index is decoded before the range of the expected position is
  // known, and the range gates the first check afterwards, to keep the
  // chain's loop through the bypass short.
  assign allowed = !chain_open || chain_inside;

  // follow the chain through the word
  assign found1 = allowed && |(check1 & plausible);
  assign inside1 = allowed && |(check1 & next_inside);
  assign position1 = select(check1, next_position);
  assign check2 = inside1 ? ((64'd1 << position1[5:0]) & SECOND_RANGE) : '0;

  assign found2 = |(check2 & plausible);
  assign inside2 = |(check2 & next_inside);
  assign position2 = select(check2, next_position);
  assign check3 = inside2 ? ((64'd1 << position2[5:0]) & THIRD_RANGE) : '0;

  assign found3 = |(check3 & plausible);
  assign position3 = select(check3, next_position);

  // compare the grown chain with its target length
  assign reach1 = ({1'b0, chain_count} + 4'd1) >= {1'b0, chain_target};
  assign reach2 = ({1'b0, chain_count} + 4'd2) >= {1'b0, chain_target};
  assign reach3 = ({1'b0, chain_count} + 4'd3) >= {1'b0, chain_target};

  // count the headers that extend the chain
  assign match1 = found1;
  assign match2 = match1 && !reach1 && found2;
  assign match3 = match2 && !reach2 && found3;

  // break on an expected position that fails or was passed
  assign broken = (chain_open && chain_before)
                  || (chain_open && chain_inside && !found1)
                  || (match1 && !reach1 && inside1 && !found2)
                  || (match2 && !reach2 && inside2 && !found3);

  assign result_confirm = (match1 && reach1) || (match2 && reach2) || (match3 && reach3);

  always_comb begin
    if (match3) begin
      extended = chain_count + 3'd3;
      last_position = position3;
    end else if (match2) begin
      extended = chain_count + 3'd2;
      last_position = position2;
    end else begin
      extended = chain_count + 3'd1;
      last_position = position1;
    end
  end

  always_comb begin
    if (result_confirm || broken) begin
      result_count = 3'd0;
    end else if (match1) begin
      result_count = extended;
    end else begin
      result_count = chain_count;
    end
  end

  assign result_position = match1 ? {17'd0, last_position} : chain_position;

endmodule
