// A pre-stitched dont-touch group of three flops among free flops
module dont_touch (
  input        clk,
  input        scan_en,
  input  [1:0] data_in,
  output [1:0] data_out,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire scan_tie_lo, dt_entry;
  wire [2:0] dt_qn;
  wire [7:0] free_qn;
  wire [7:1] free_d;

  TIELOx1_ASAP7_75t_R u_scan_tie       (.L(scan_tie_lo));
  TIELOx1_ASAP7_75t_R u_dt_tie         (.L(dt_entry));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_1 (.L(scan_out[1]));

  // dont-touch group, already stitched inside
  SDFHx1_ASAP7_75t_R dt_reg_0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(dt_entry), .QN(dt_qn[0]));
  SDFHx1_ASAP7_75t_R dt_reg_1 (.CLK(clk), .D(dt_qn[0]),   .SE(scan_en), .SI(dt_qn[0]), .QN(dt_qn[1]));
  SDFHx1_ASAP7_75t_R dt_reg_2 (.CLK(clk), .D(dt_qn[1]),   .SE(scan_en), .SI(dt_qn[1]), .QN(dt_qn[2]));

  // free flops
  SDFHx1_ASAP7_75t_R free_reg_0 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[0]));
  AO22x1_ASAP7_75t_R u_free_mix_1 (.A1(free_qn[0]), .A2(dt_qn[2]), .B1(data_in[0]), .B2(data_in[1]), .Y(free_d[1]));
  SDFHx1_ASAP7_75t_R free_reg_1 (.CLK(clk), .D(free_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[1]));
  INVx1_ASAP7_75t_R  u_free_inv_2 (.A(free_qn[1]), .Y(free_d[2]));
  SDFHx1_ASAP7_75t_R free_reg_2 (.CLK(clk), .D(free_d[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[2]));
  INVx1_ASAP7_75t_R  u_free_inv_3 (.A(free_qn[2]), .Y(free_d[3]));
  SDFHx1_ASAP7_75t_R free_reg_3 (.CLK(clk), .D(free_d[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[3]));
  INVx1_ASAP7_75t_R  u_free_inv_4 (.A(free_qn[3]), .Y(free_d[4]));
  SDFHx1_ASAP7_75t_R free_reg_4 (.CLK(clk), .D(free_d[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[4]));
  INVx1_ASAP7_75t_R  u_free_inv_5 (.A(free_qn[4]), .Y(free_d[5]));
  SDFHx1_ASAP7_75t_R free_reg_5 (.CLK(clk), .D(free_d[5]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[5]));
  INVx1_ASAP7_75t_R  u_free_inv_6 (.A(free_qn[5]), .Y(free_d[6]));
  SDFHx1_ASAP7_75t_R free_reg_6 (.CLK(clk), .D(free_d[6]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[6]));
  INVx1_ASAP7_75t_R  u_free_inv_7 (.A(free_qn[6]), .Y(free_d[7]));
  SDFHx1_ASAP7_75t_R free_reg_7 (.CLK(clk), .D(free_d[7]), .SE(scan_en), .SI(scan_tie_lo), .QN(free_qn[7]));

  // outputs
  INVx1_ASAP7_75t_R u_out_0 (.A(free_qn[7]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_out_1 (.A(dt_qn[2]), .Y(data_out[1]));

endmodule
