// Falling flops on the core tree and rising flops on the bus tree, interleaved along two rows
module half_cycle (
  input        clk_core,
  input        scan_clk,
  input        test_mode,
  input        scan_en,
  input  [3:0] data_in,
  output [3:0] data_out,
  input  [0:0] scan_in,
  output [0:0] scan_out
);

  wire test_mode_n, clk_core_root, div_qn, clk_div, clk_bus_root;
  wire [5:0] bypass;
  wire scan_tie_lo;
  wire [3:0] core_qn;
  wire [3:1] core_d;
  wire [3:0] bus_qn;
  wire [3:0] bus_d;

  // clock muxes and divider
  INVx1_ASAP7_75t_R    u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R   u_clk_root_mux  (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(clk_core), .Y(clk_core_root));
  DFFHQNx1_ASAP7_75t_R u_clk_div       (.CLK(clk_core_root), .D(div_qn), .QN(div_qn));
  BUFx2_ASAP7_75t_R    u_clk_div_buf   (.A(div_qn), .Y(clk_div));
  AO22x1_ASAP7_75t_R   u_clk_bus_mux   (.A1(test_mode), .A2(bypass[5]), .B1(test_mode_n), .B2(clk_div), .Y(clk_bus_root));

  // The test-mode bypass of the divider takes scan_clk from the port through six buffers, so in shift mode the bus
  // tree lags the core tree by about 70 ps at the fast corner.
  BUFx2_ASAP7_75t_R u_bypass_0 (.A(scan_clk), .Y(bypass[0]));
  BUFx2_ASAP7_75t_R u_bypass_1 (.A(bypass[0]), .Y(bypass[1]));
  BUFx2_ASAP7_75t_R u_bypass_2 (.A(bypass[1]), .Y(bypass[2]));
  BUFx2_ASAP7_75t_R u_bypass_3 (.A(bypass[2]), .Y(bypass[3]));
  BUFx2_ASAP7_75t_R u_bypass_4 (.A(bypass[3]), .Y(bypass[4]));
  BUFx2_ASAP7_75t_R u_bypass_5 (.A(bypass[4]), .Y(bypass[5]));

  // scan ties
  TIELOx1_ASAP7_75t_R u_scan_tie       (.L(scan_tie_lo));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_0 (.L(scan_out[0]));

  // core domain, falling edge only
  SDFLx1_ASAP7_75t_R core_neg_0 (.CLK(clk_core_root), .D(data_in[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[0]));
  AO22x1_ASAP7_75t_R u_core_mix_1 (.A1(core_qn[0]), .A2(data_in[1]), .B1(bus_qn[3]), .B2(data_in[2]), .Y(core_d[1]));
  SDFLx1_ASAP7_75t_R core_neg_1 (.CLK(clk_core_root), .D(core_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[1]));
  AO22x1_ASAP7_75t_R u_core_mix_2 (.A1(core_qn[1]), .A2(data_in[2]), .B1(bus_qn[0]), .B2(data_in[3]), .Y(core_d[2]));
  SDFLx1_ASAP7_75t_R core_neg_2 (.CLK(clk_core_root), .D(core_d[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[2]));
  AO22x1_ASAP7_75t_R u_core_mix_3 (.A1(core_qn[2]), .A2(data_in[3]), .B1(bus_qn[1]), .B2(data_in[0]), .Y(core_d[3]));
  SDFLx1_ASAP7_75t_R core_neg_3 (.CLK(clk_core_root), .D(core_d[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(core_qn[3]));

  // bus domain, rising edge only
  BUFx2_ASAP7_75t_R  u_bus_in_0 (.A(core_qn[0]), .Y(bus_d[0]));
  SDFHx1_ASAP7_75t_R bus_reg_0 (.CLK(clk_bus_root), .D(bus_d[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[0]));
  BUFx2_ASAP7_75t_R  u_bus_in_1 (.A(core_qn[1]), .Y(bus_d[1]));
  SDFHx1_ASAP7_75t_R bus_reg_1 (.CLK(clk_bus_root), .D(bus_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[1]));
  BUFx2_ASAP7_75t_R  u_bus_in_2 (.A(core_qn[2]), .Y(bus_d[2]));
  SDFHx1_ASAP7_75t_R bus_reg_2 (.CLK(clk_bus_root), .D(bus_d[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[2]));
  INVx1_ASAP7_75t_R  u_bus_in_3 (.A(core_qn[3]), .Y(bus_d[3]));
  SDFHx1_ASAP7_75t_R bus_reg_3 (.CLK(clk_bus_root), .D(bus_d[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(bus_qn[3]));

  // outputs
  INVx1_ASAP7_75t_R u_out_0 (.A(bus_qn[0]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_out_1 (.A(bus_qn[1]), .Y(data_out[1]));
  INVx1_ASAP7_75t_R u_out_2 (.A(bus_qn[2]), .Y(data_out[2]));
  INVx1_ASAP7_75t_R u_out_3 (.A(core_qn[3]), .Y(data_out[3]));

endmodule
