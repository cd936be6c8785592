// An interrupt synchronizer and a half-cycle synchronizer among ordinary flops
module synchronizer (
  input        clk,
  input        scan_en,
  input        irq,
  input        wake,
  input  [1:0] data_in,
  output [1:0] data_out,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire scan_tie_lo;
  wire [1:0] sync_qn;
  wire [1:0] half_qn;
  wire [6:0] work_qn;
  wire [6:1] work_d;
  wire [1:0] neg_qn;

  TIELOx1_ASAP7_75t_R u_scan_tie       (.L(scan_tie_lo));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_1 (.L(scan_out[1]));

  // irq synchronizer, first stage drives only the second
  SDFHx1_ASAP7_75t_R sync_reg_0 (.CLK(clk), .D(irq),        .SE(scan_en), .SI(scan_tie_lo), .QN(sync_qn[0]));
  SDFHx1_ASAP7_75t_R sync_reg_1 (.CLK(clk), .D(sync_qn[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(sync_qn[1]));

  // wake synchronizer, falling then rising edge
  SDFLx1_ASAP7_75t_R half_sync_0 (.CLK(clk), .D(wake),       .SE(scan_en), .SI(scan_tie_lo), .QN(half_qn[0]));
  SDFHx1_ASAP7_75t_R half_sync_1 (.CLK(clk), .D(half_qn[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(half_qn[1]));

  // ordinary rising flops
  SDFHx1_ASAP7_75t_R work_reg_0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(work_qn[0]));
  AO22x1_ASAP7_75t_R u_work_mix_1 (.A1(work_qn[0]), .A2(sync_qn[1]), .B1(half_qn[1]), .B2(data_in[1]), .Y(work_d[1]));
  SDFHx1_ASAP7_75t_R work_reg_1 (.CLK(clk), .D(work_d[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(work_qn[1]));
  INVx1_ASAP7_75t_R  u_work_inv_2 (.A(work_qn[1]), .Y(work_d[2]));
  SDFHx1_ASAP7_75t_R work_reg_2 (.CLK(clk), .D(work_d[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(work_qn[2]));
  INVx1_ASAP7_75t_R  u_work_inv_3 (.A(work_qn[2]), .Y(work_d[3]));
  SDFHx1_ASAP7_75t_R work_reg_3 (.CLK(clk), .D(work_d[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(work_qn[3]));
  INVx1_ASAP7_75t_R  u_work_inv_4 (.A(work_qn[3]), .Y(work_d[4]));
  SDFHx1_ASAP7_75t_R work_reg_4 (.CLK(clk), .D(work_d[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(work_qn[4]));
  INVx1_ASAP7_75t_R  u_work_inv_5 (.A(work_qn[4]), .Y(work_d[5]));
  SDFHx1_ASAP7_75t_R work_reg_5 (.CLK(clk), .D(work_d[5]), .SE(scan_en), .SI(scan_tie_lo), .QN(work_qn[5]));
  INVx1_ASAP7_75t_R  u_work_inv_6 (.A(work_qn[5]), .Y(work_d[6]));
  SDFHx1_ASAP7_75t_R work_reg_6 (.CLK(clk), .D(work_d[6]), .SE(scan_en), .SI(scan_tie_lo), .QN(work_qn[6]));

  // falling flops
  SDFLx1_ASAP7_75t_R neg_reg_0 (.CLK(clk), .D(work_qn[6]), .SE(scan_en), .SI(scan_tie_lo), .QN(neg_qn[0]));
  SDFLx1_ASAP7_75t_R neg_reg_1 (.CLK(clk), .D(neg_qn[0]),  .SE(scan_en), .SI(scan_tie_lo), .QN(neg_qn[1]));

  // outputs
  INVx1_ASAP7_75t_R u_out_0 (.A(neg_qn[1]), .Y(data_out[0]));
  INVx1_ASAP7_75t_R u_out_1 (.A(work_qn[6]), .Y(data_out[1]));

endmodule
