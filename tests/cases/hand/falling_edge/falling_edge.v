// Rising and falling flops on one clock, laid out alternately
module falling_edge (
  input        clk,
  input        scan_en,
  input  [1:0] data_in,
  output [1:0] data_out,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire scan_tie_lo;
  wire [5:0] rise_qn;
  wire [4:0] fall_qn;
  wire [5:1] rise_d;
  wire [4:1] fall_d;

  TIELOx1_ASAP7_75t_R u_scan_tie       (.L(scan_tie_lo));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_1 (.L(scan_out[1]));

  // rising edge
  SDFHx1_ASAP7_75t_R rise_reg_0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(rise_qn[0]));
  INVx1_ASAP7_75t_R  u_rise_inv_1 (.A(fall_qn[0]), .Y(rise_d[1]));
  SDFHx1_ASAP7_75t_R rise_reg_1 (.CLK(clk), .D(rise_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(rise_qn[1]));
  INVx1_ASAP7_75t_R  u_rise_inv_2 (.A(fall_qn[1]), .Y(rise_d[2]));
  SDFHx1_ASAP7_75t_R rise_reg_2 (.CLK(clk), .D(rise_d[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(rise_qn[2]));
  INVx1_ASAP7_75t_R  u_rise_inv_3 (.A(fall_qn[2]), .Y(rise_d[3]));
  SDFHx1_ASAP7_75t_R rise_reg_3 (.CLK(clk), .D(rise_d[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(rise_qn[3]));
  INVx1_ASAP7_75t_R  u_rise_inv_4 (.A(fall_qn[3]), .Y(rise_d[4]));
  SDFHx1_ASAP7_75t_R rise_reg_4 (.CLK(clk), .D(rise_d[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(rise_qn[4]));
  INVx1_ASAP7_75t_R  u_rise_inv_5 (.A(fall_qn[4]), .Y(rise_d[5]));
  SDFHx1_ASAP7_75t_R rise_reg_5 (.CLK(clk), .D(rise_d[5]), .SE(scan_en), .SI(scan_tie_lo), .QN(rise_qn[5]));

  // falling edge
  SDFLx1_ASAP7_75t_R fall_reg_0 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(fall_qn[0]));
  BUFx2_ASAP7_75t_R  u_fall_buf_1 (.A(rise_qn[0]), .Y(fall_d[1]));
  SDFLx1_ASAP7_75t_R fall_reg_1 (.CLK(clk), .D(fall_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(fall_qn[1]));
  BUFx2_ASAP7_75t_R  u_fall_buf_2 (.A(rise_qn[1]), .Y(fall_d[2]));
  SDFLx1_ASAP7_75t_R fall_reg_2 (.CLK(clk), .D(fall_d[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(fall_qn[2]));
  BUFx2_ASAP7_75t_R  u_fall_buf_3 (.A(rise_qn[2]), .Y(fall_d[3]));
  SDFLx1_ASAP7_75t_R fall_reg_3 (.CLK(clk), .D(fall_d[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(fall_qn[3]));
  BUFx2_ASAP7_75t_R  u_fall_buf_4 (.A(rise_qn[3]), .Y(fall_d[4]));
  SDFLx1_ASAP7_75t_R fall_reg_4 (.CLK(clk), .D(fall_d[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(fall_qn[4]));

  // outputs
  INVx1_ASAP7_75t_R u_out_0 (.A(rise_qn[4]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_out_1 (.A(rise_qn[5]), .Y(data_out[1]));

endmodule
