// Top whose clock reaches one bank through a long buffer chain

module tcc_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire late_clk_0;
 wire late_clk_1;
 wire late_clk_2;
 wire late_clk_3;
 wire late_clk_4;
 wire late_clk_5;
 wire late_clk_6;
 wire late_clk_7;
 wire late_clk_8;
 wire late_clk_9;
 wire late_clk_10;
 wire late_clk_11;
 wire late_clk_12;
 wire late_clk_13;
 wire late_clk_14;
 wire late_clk_15;
 wire late_clk_16;
 wire late_clk_17;
 wire late_clk_18;
 wire late_clk_19;
 wire late_clk_20;
 wire middle;

 BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clk), .Y(late_clk_1));
 BUFx2_ASAP7_75t_R clock_buffer_1 (.A(late_clk_1), .Y(late_clk_2));
 BUFx2_ASAP7_75t_R clock_buffer_2 (.A(late_clk_2), .Y(late_clk_3));
 BUFx2_ASAP7_75t_R clock_buffer_3 (.A(late_clk_3), .Y(late_clk_4));
 BUFx2_ASAP7_75t_R clock_buffer_4 (.A(late_clk_4), .Y(late_clk_5));
 BUFx2_ASAP7_75t_R clock_buffer_5 (.A(late_clk_5), .Y(late_clk_6));
 BUFx2_ASAP7_75t_R clock_buffer_6 (.A(late_clk_6), .Y(late_clk_7));
 BUFx2_ASAP7_75t_R clock_buffer_7 (.A(late_clk_7), .Y(late_clk_8));
 BUFx2_ASAP7_75t_R clock_buffer_8 (.A(late_clk_8), .Y(late_clk_9));
 BUFx2_ASAP7_75t_R clock_buffer_9 (.A(late_clk_9), .Y(late_clk_10));
 BUFx2_ASAP7_75t_R clock_buffer_10 (.A(late_clk_10), .Y(late_clk_11));
 BUFx2_ASAP7_75t_R clock_buffer_11 (.A(late_clk_11), .Y(late_clk_12));
 BUFx2_ASAP7_75t_R clock_buffer_12 (.A(late_clk_12), .Y(late_clk_13));
 BUFx2_ASAP7_75t_R clock_buffer_13 (.A(late_clk_13), .Y(late_clk_14));
 BUFx2_ASAP7_75t_R clock_buffer_14 (.A(late_clk_14), .Y(late_clk_15));
 BUFx2_ASAP7_75t_R clock_buffer_15 (.A(late_clk_15), .Y(late_clk_16));
 BUFx2_ASAP7_75t_R clock_buffer_16 (.A(late_clk_16), .Y(late_clk_17));
 BUFx2_ASAP7_75t_R clock_buffer_17 (.A(late_clk_17), .Y(late_clk_18));
 BUFx2_ASAP7_75t_R clock_buffer_18 (.A(late_clk_18), .Y(late_clk_19));
 BUFx2_ASAP7_75t_R clock_buffer_19 (.A(late_clk_19), .Y(late_clk_20));
 tcc_bank u_bank0 (.clk(clk), .d(d), .q(middle));
 tcc_bank u_bank1 (.clk(late_clk_20), .d(middle), .q(q));
endmodule
