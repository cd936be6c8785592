// Two domains on deep, separate buffer trees, so a hop between them loses the derate of both trees
module lockup (
  input        clk,
  input        scan_en,
  input  [1:0] data_in,
  output [1:0] data_out,
  input  [0:0] scan_in,
  output [0:0] scan_out
);

  wire scan_tie_lo, clk_a_root, clk_b_root, clk_a, clk_b;
  wire [29:0] a_delay;
  wire [29:0] b_delay;
  wire [5:0] a_qn;
  wire [5:0] b_qn;

  TIELOx1_ASAP7_75t_R u_scan_tie       (.L(scan_tie_lo));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_0 (.L(scan_out[0]));

  // domain roots
  BUFx2_ASAP7_75t_R u_clk_a (.A(clk), .Y(clk_a_root));
  BUFx2_ASAP7_75t_R u_clk_b (.A(clk), .Y(clk_b_root));

  // domain a tree, thirty buffers deep
  BUFx2_ASAP7_75t_R u_a_delay_0 (.A(clk_a_root), .Y(a_delay[0]));
  BUFx2_ASAP7_75t_R u_a_delay_1 (.A(a_delay[0]), .Y(a_delay[1]));
  BUFx2_ASAP7_75t_R u_a_delay_2 (.A(a_delay[1]), .Y(a_delay[2]));
  BUFx2_ASAP7_75t_R u_a_delay_3 (.A(a_delay[2]), .Y(a_delay[3]));
  BUFx2_ASAP7_75t_R u_a_delay_4 (.A(a_delay[3]), .Y(a_delay[4]));
  BUFx2_ASAP7_75t_R u_a_delay_5 (.A(a_delay[4]), .Y(a_delay[5]));
  BUFx2_ASAP7_75t_R u_a_delay_6 (.A(a_delay[5]), .Y(a_delay[6]));
  BUFx2_ASAP7_75t_R u_a_delay_7 (.A(a_delay[6]), .Y(a_delay[7]));
  BUFx2_ASAP7_75t_R u_a_delay_8 (.A(a_delay[7]), .Y(a_delay[8]));
  BUFx2_ASAP7_75t_R u_a_delay_9 (.A(a_delay[8]), .Y(a_delay[9]));
  BUFx2_ASAP7_75t_R u_a_delay_10 (.A(a_delay[9]), .Y(a_delay[10]));
  BUFx2_ASAP7_75t_R u_a_delay_11 (.A(a_delay[10]), .Y(a_delay[11]));
  BUFx2_ASAP7_75t_R u_a_delay_12 (.A(a_delay[11]), .Y(a_delay[12]));
  BUFx2_ASAP7_75t_R u_a_delay_13 (.A(a_delay[12]), .Y(a_delay[13]));
  BUFx2_ASAP7_75t_R u_a_delay_14 (.A(a_delay[13]), .Y(a_delay[14]));
  BUFx2_ASAP7_75t_R u_a_delay_15 (.A(a_delay[14]), .Y(a_delay[15]));
  BUFx2_ASAP7_75t_R u_a_delay_16 (.A(a_delay[15]), .Y(a_delay[16]));
  BUFx2_ASAP7_75t_R u_a_delay_17 (.A(a_delay[16]), .Y(a_delay[17]));
  BUFx2_ASAP7_75t_R u_a_delay_18 (.A(a_delay[17]), .Y(a_delay[18]));
  BUFx2_ASAP7_75t_R u_a_delay_19 (.A(a_delay[18]), .Y(a_delay[19]));
  BUFx2_ASAP7_75t_R u_a_delay_20 (.A(a_delay[19]), .Y(a_delay[20]));
  BUFx2_ASAP7_75t_R u_a_delay_21 (.A(a_delay[20]), .Y(a_delay[21]));
  BUFx2_ASAP7_75t_R u_a_delay_22 (.A(a_delay[21]), .Y(a_delay[22]));
  BUFx2_ASAP7_75t_R u_a_delay_23 (.A(a_delay[22]), .Y(a_delay[23]));
  BUFx2_ASAP7_75t_R u_a_delay_24 (.A(a_delay[23]), .Y(a_delay[24]));
  BUFx2_ASAP7_75t_R u_a_delay_25 (.A(a_delay[24]), .Y(a_delay[25]));
  BUFx2_ASAP7_75t_R u_a_delay_26 (.A(a_delay[25]), .Y(a_delay[26]));
  BUFx2_ASAP7_75t_R u_a_delay_27 (.A(a_delay[26]), .Y(a_delay[27]));
  BUFx2_ASAP7_75t_R u_a_delay_28 (.A(a_delay[27]), .Y(a_delay[28]));
  BUFx2_ASAP7_75t_R u_a_delay_29 (.A(a_delay[28]), .Y(clk_a));

  // domain b tree, thirty buffers deep
  BUFx2_ASAP7_75t_R u_b_delay_0 (.A(clk_b_root), .Y(b_delay[0]));
  BUFx2_ASAP7_75t_R u_b_delay_1 (.A(b_delay[0]), .Y(b_delay[1]));
  BUFx2_ASAP7_75t_R u_b_delay_2 (.A(b_delay[1]), .Y(b_delay[2]));
  BUFx2_ASAP7_75t_R u_b_delay_3 (.A(b_delay[2]), .Y(b_delay[3]));
  BUFx2_ASAP7_75t_R u_b_delay_4 (.A(b_delay[3]), .Y(b_delay[4]));
  BUFx2_ASAP7_75t_R u_b_delay_5 (.A(b_delay[4]), .Y(b_delay[5]));
  BUFx2_ASAP7_75t_R u_b_delay_6 (.A(b_delay[5]), .Y(b_delay[6]));
  BUFx2_ASAP7_75t_R u_b_delay_7 (.A(b_delay[6]), .Y(b_delay[7]));
  BUFx2_ASAP7_75t_R u_b_delay_8 (.A(b_delay[7]), .Y(b_delay[8]));
  BUFx2_ASAP7_75t_R u_b_delay_9 (.A(b_delay[8]), .Y(b_delay[9]));
  BUFx2_ASAP7_75t_R u_b_delay_10 (.A(b_delay[9]), .Y(b_delay[10]));
  BUFx2_ASAP7_75t_R u_b_delay_11 (.A(b_delay[10]), .Y(b_delay[11]));
  BUFx2_ASAP7_75t_R u_b_delay_12 (.A(b_delay[11]), .Y(b_delay[12]));
  BUFx2_ASAP7_75t_R u_b_delay_13 (.A(b_delay[12]), .Y(b_delay[13]));
  BUFx2_ASAP7_75t_R u_b_delay_14 (.A(b_delay[13]), .Y(b_delay[14]));
  BUFx2_ASAP7_75t_R u_b_delay_15 (.A(b_delay[14]), .Y(b_delay[15]));
  BUFx2_ASAP7_75t_R u_b_delay_16 (.A(b_delay[15]), .Y(b_delay[16]));
  BUFx2_ASAP7_75t_R u_b_delay_17 (.A(b_delay[16]), .Y(b_delay[17]));
  BUFx2_ASAP7_75t_R u_b_delay_18 (.A(b_delay[17]), .Y(b_delay[18]));
  BUFx2_ASAP7_75t_R u_b_delay_19 (.A(b_delay[18]), .Y(b_delay[19]));
  BUFx2_ASAP7_75t_R u_b_delay_20 (.A(b_delay[19]), .Y(b_delay[20]));
  BUFx2_ASAP7_75t_R u_b_delay_21 (.A(b_delay[20]), .Y(b_delay[21]));
  BUFx2_ASAP7_75t_R u_b_delay_22 (.A(b_delay[21]), .Y(b_delay[22]));
  BUFx2_ASAP7_75t_R u_b_delay_23 (.A(b_delay[22]), .Y(b_delay[23]));
  BUFx2_ASAP7_75t_R u_b_delay_24 (.A(b_delay[23]), .Y(b_delay[24]));
  BUFx2_ASAP7_75t_R u_b_delay_25 (.A(b_delay[24]), .Y(b_delay[25]));
  BUFx2_ASAP7_75t_R u_b_delay_26 (.A(b_delay[25]), .Y(b_delay[26]));
  BUFx2_ASAP7_75t_R u_b_delay_27 (.A(b_delay[26]), .Y(b_delay[27]));
  BUFx2_ASAP7_75t_R u_b_delay_28 (.A(b_delay[27]), .Y(b_delay[28]));
  BUFx2_ASAP7_75t_R u_b_delay_29 (.A(b_delay[28]), .Y(clk_b));

  // flops
  SDFHx1_ASAP7_75t_R a_reg_0 (.CLK(clk_a), .D(data_in[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(a_qn[0]));
  SDFHx1_ASAP7_75t_R a_reg_1 (.CLK(clk_a), .D(a_qn[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(a_qn[1]));
  SDFHx1_ASAP7_75t_R a_reg_2 (.CLK(clk_a), .D(a_qn[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(a_qn[2]));
  SDFHx1_ASAP7_75t_R a_reg_3 (.CLK(clk_a), .D(a_qn[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(a_qn[3]));
  SDFHx1_ASAP7_75t_R a_reg_4 (.CLK(clk_a), .D(a_qn[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(a_qn[4]));
  SDFHx1_ASAP7_75t_R a_reg_5 (.CLK(clk_a), .D(a_qn[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(a_qn[5]));
  SDFHx1_ASAP7_75t_R b_reg_0 (.CLK(clk_b), .D(data_in[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(b_qn[0]));
  SDFHx1_ASAP7_75t_R b_reg_1 (.CLK(clk_b), .D(b_qn[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(b_qn[1]));
  SDFHx1_ASAP7_75t_R b_reg_2 (.CLK(clk_b), .D(b_qn[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(b_qn[2]));
  SDFHx1_ASAP7_75t_R b_reg_3 (.CLK(clk_b), .D(b_qn[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(b_qn[3]));
  SDFHx1_ASAP7_75t_R b_reg_4 (.CLK(clk_b), .D(b_qn[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(b_qn[4]));
  SDFHx1_ASAP7_75t_R b_reg_5 (.CLK(clk_b), .D(b_qn[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(b_qn[5]));

  // outputs
  INVx1_ASAP7_75t_R u_out_0 (.A(a_qn[5]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_out_1 (.A(b_qn[5]), .Y(data_out[1]));

endmodule
