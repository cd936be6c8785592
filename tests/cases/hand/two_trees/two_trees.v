// Core clock and a divided bus clock, both bypassed to scan_clk in test mode
module two_trees (
  input        clk_core,
  input        scan_clk,
  input        test_mode,
  input        scan_en,
  input  [3:0] data_in,
  output [3:0] data_out,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire test_mode_n, clk_core_root, div_qn, clk_div, clk_bus_root;
  wire scan_tie_lo;
  wire [7:0] core_qn;
  wire [7:1] core_d;
  wire [1:0] core_neg_qn;
  wire [1:0] core_neg_d;
  wire [5:0] bus_qn;
  wire [5:0] bus_d;
  wire bus_neg_qn;

  // clock muxes and divider
  INVx1_ASAP7_75t_R    u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R   u_clk_root_mux  (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(clk_core), .Y(clk_core_root));
  DFFHQNx1_ASAP7_75t_R u_clk_div       (.CLK(clk_core_root), .D(div_qn), .QN(div_qn));
  BUFx2_ASAP7_75t_R    u_clk_div_buf   (.A(div_qn), .Y(clk_div));
  AO22x1_ASAP7_75t_R   u_clk_bus_mux   (.A1(test_mode), .A2(clk_core_root), .B1(test_mode_n), .B2(clk_div), .Y(clk_bus_root));

  // scan ties
  TIELOx1_ASAP7_75t_R u_scan_tie       (.L(scan_tie_lo));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_1 (.L(scan_out[1]));

  // core domain, rising edge
  SDFHx1_ASAP7_75t_R core_reg_0 (.CLK(clk_core_root), .D(data_in[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[0]));
  AO22x1_ASAP7_75t_R u_core_mix_1 (.A1(core_qn[0]), .A2(data_in[1]), .B1(core_qn[3]), .B2(data_in[2]), .Y(core_d[1]));
  SDFHx1_ASAP7_75t_R core_reg_1 (.CLK(clk_core_root), .D(core_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[1]));
  AO22x1_ASAP7_75t_R u_core_mix_2 (.A1(core_qn[1]), .A2(data_in[2]), .B1(core_qn[4]), .B2(data_in[3]), .Y(core_d[2]));
  SDFHx1_ASAP7_75t_R core_reg_2 (.CLK(clk_core_root), .D(core_d[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[2]));
  AO22x1_ASAP7_75t_R u_core_mix_3 (.A1(core_qn[2]), .A2(data_in[3]), .B1(core_qn[5]), .B2(data_in[0]), .Y(core_d[3]));
  SDFHx1_ASAP7_75t_R core_reg_3 (.CLK(clk_core_root), .D(core_d[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[3]));
  AO22x1_ASAP7_75t_R u_core_mix_4 (.A1(core_qn[3]), .A2(data_in[0]), .B1(core_qn[6]), .B2(data_in[1]), .Y(core_d[4]));
  SDFHx1_ASAP7_75t_R core_reg_4 (.CLK(clk_core_root), .D(core_d[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[4]));
  AO22x1_ASAP7_75t_R u_core_mix_5 (.A1(core_qn[4]), .A2(data_in[1]), .B1(core_qn[7]), .B2(data_in[2]), .Y(core_d[5]));
  SDFHx1_ASAP7_75t_R core_reg_5 (.CLK(clk_core_root), .D(core_d[5]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[5]));
  AO22x1_ASAP7_75t_R u_core_mix_6 (.A1(core_qn[5]), .A2(data_in[2]), .B1(core_qn[0]), .B2(data_in[3]), .Y(core_d[6]));
  SDFHx1_ASAP7_75t_R core_reg_6 (.CLK(clk_core_root), .D(core_d[6]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[6]));
  AO22x1_ASAP7_75t_R u_core_mix_7 (.A1(core_qn[6]), .A2(data_in[3]), .B1(core_qn[1]), .B2(data_in[0]), .Y(core_d[7]));
  SDFHx1_ASAP7_75t_R core_reg_7 (.CLK(clk_core_root), .D(core_d[7]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[7]));

  // core domain, falling edge
  INVx1_ASAP7_75t_R  u_core_neg_inv (.A(core_qn[7]), .Y(core_neg_d[0]));
  SDFLx1_ASAP7_75t_R core_neg_0 (.CLK(clk_core_root), .D(core_neg_d[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_neg_qn[0]));
  BUFx2_ASAP7_75t_R  u_core_neg_buf (.A(core_neg_qn[0]), .Y(core_neg_d[1]));
  SDFLx1_ASAP7_75t_R core_neg_1 (.CLK(clk_core_root), .D(core_neg_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_neg_qn[1]));

  // bus domain, rising edge
  BUFx2_ASAP7_75t_R  u_bus_in_0 (.A(core_qn[0]), .Y(bus_d[0]));
  SDFHx1_ASAP7_75t_R bus_reg_0 (.CLK(clk_bus_root), .D(bus_d[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[0]));
  BUFx2_ASAP7_75t_R  u_bus_in_1 (.A(core_qn[2]), .Y(bus_d[1]));
  SDFHx1_ASAP7_75t_R bus_reg_1 (.CLK(clk_bus_root), .D(bus_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[1]));
  BUFx2_ASAP7_75t_R  u_bus_in_2 (.A(core_qn[4]), .Y(bus_d[2]));
  SDFHx1_ASAP7_75t_R bus_reg_2 (.CLK(clk_bus_root), .D(bus_d[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[2]));
  BUFx2_ASAP7_75t_R  u_bus_in_3 (.A(core_neg_qn[1]), .Y(bus_d[3]));
  SDFHx1_ASAP7_75t_R bus_reg_3 (.CLK(clk_bus_root), .D(bus_d[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[3]));
  INVx1_ASAP7_75t_R  u_bus_in_4 (.A(bus_qn[0]), .Y(bus_d[4]));
  SDFHx1_ASAP7_75t_R bus_reg_4 (.CLK(clk_bus_root), .D(bus_d[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[4]));
  INVx1_ASAP7_75t_R  u_bus_in_5 (.A(bus_qn[1]), .Y(bus_d[5]));
  SDFHx1_ASAP7_75t_R bus_reg_5 (.CLK(clk_bus_root), .D(bus_d[5]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[5]));

  // bus domain, falling edge
  SDFLx1_ASAP7_75t_R bus_neg_0 (.CLK(clk_bus_root), .D(bus_qn[5]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_neg_qn));

  // outputs
  INVx1_ASAP7_75t_R u_out_0 (.A(bus_qn[2]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_out_1 (.A(bus_qn[3]), .Y(data_out[1]));
  INVx1_ASAP7_75t_R u_out_2 (.A(bus_qn[4]), .Y(data_out[2]));
  AO22x1_ASAP7_75t_R u_out_3 (.A1(bus_neg_qn), .A2(data_in[3]), .B1(core_neg_qn[1]), .B2(data_in[0]), .Y(data_out[3]));

endmodule
