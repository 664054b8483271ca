// Bank with two registers

module tcc_bank (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire stage;
 wire stage_n;
 wire q_n;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(stage_n));
 INVx1_ASAP7_75t_R invert (.A(stage_n), .Y(stage));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(stage), .QN(q_n));
 INVx1_ASAP7_75t_R output_invert (.A(q_n), .Y(q));
endmodule
