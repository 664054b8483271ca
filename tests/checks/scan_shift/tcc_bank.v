// Bank netlist whose chain 3 flop has its scan enable tied low

module tcc_bank (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire chain_0_middle;
 wire chain_1_middle;
 wire chain_2_middle;
 wire chain_3_middle;
 wire chain_4_middle;
 wire chain_5_middle;
 wire chain_6_middle;
 wire chain_7_middle;

 SDFHx1_ASAP7_75t_R chain_0_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_middle));
 SDFHx1_ASAP7_75t_L chain_0_second (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(chain_0_middle), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain_1_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_middle));
 SDFHx1_ASAP7_75t_L chain_1_second (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(chain_1_middle), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain_2_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_middle));
 SDFHx1_ASAP7_75t_L chain_2_second (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(chain_2_middle), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain_3_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_middle));
 SDFHx1_ASAP7_75t_L chain_3_second (.CLK(clk), .D(test_mode), .SE(1'b0), .SI(chain_3_middle), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain_4_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_middle));
 SDFHx1_ASAP7_75t_L chain_4_second (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(chain_4_middle), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain_5_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_middle));
 SDFHx1_ASAP7_75t_L chain_5_second (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(chain_5_middle), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain_6_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_middle));
 SDFHx1_ASAP7_75t_L chain_6_second (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(chain_6_middle), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain_7_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_middle));
 SDFHx1_ASAP7_75t_L chain_7_second (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(chain_7_middle), .QN(scan_out[7]));
endmodule
