// Four flops behind a clock gate whose test pin is on scan_en, four on the free clock
module clock_gate (
  input        clk,
  input        scan_en,
  input        enable,
  input  [1:0] data_in,
  output [1:0] data_out,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire scan_tie_lo, gated_clk;
  wire [3:0] gated_qn;
  wire [3:0] free_qn;

  TIELOx1_ASAP7_75t_R u_scan_tie       (.L(scan_tie_lo));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_1 (.L(scan_out[1]));

  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  // gated flops
  SDFHx1_ASAP7_75t_R gated_reg_0 (.CLK(gated_clk), .D(data_in[0]),  .SE(scan_en), .SI(scan_tie_lo), .QN(gated_qn[0]));
  SDFHx1_ASAP7_75t_R gated_reg_1 (.CLK(gated_clk), .D(gated_qn[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(gated_qn[1]));
  SDFHx1_ASAP7_75t_R gated_reg_2 (.CLK(gated_clk), .D(gated_qn[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(gated_qn[2]));
  SDFHx1_ASAP7_75t_R gated_reg_3 (.CLK(gated_clk), .D(gated_qn[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(gated_qn[3]));

  // free flops
  SDFHx1_ASAP7_75t_R free_reg_0 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[0]));
  SDFHx1_ASAP7_75t_R free_reg_1 (.CLK(clk), .D(free_qn[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[1]));
  SDFHx1_ASAP7_75t_R free_reg_2 (.CLK(clk), .D(free_qn[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[2]));
  SDFHx1_ASAP7_75t_R free_reg_3 (.CLK(clk), .D(free_qn[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[3]));

  // outputs
  AO22x1_ASAP7_75t_R u_out_0 (.A1(gated_qn[3]), .A2(free_qn[3]), .B1(gated_qn[1]), .B2(data_in[0]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R  u_out_1 (.A(free_qn[2]), .Y(data_out[1]));

endmodule
