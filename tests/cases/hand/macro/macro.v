// Flops on both sides of an SRAM, the west side driving it and the east side reading it
module macro (
  input        clk,
  input        scan_en,
  input  [1:0] data_in,
  output [1:0] data_out,
  input  [1:0] scan_in,
  output [1:0] scan_out
);

  wire scan_tie_lo;
  wire [5:0] west_qn;
  wire [5:0] east_qn;
  wire [20:0] rd_out;

  TIELOx1_ASAP7_75t_R u_scan_tie       (.L(scan_tie_lo));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R u_scan_out_tie_1 (.L(scan_out[1]));

  // west flops, address and write data
  SDFHx1_ASAP7_75t_R west_reg_0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(west_qn[0]));
  SDFHx1_ASAP7_75t_R west_reg_1 (.CLK(clk), .D(west_qn[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(west_qn[1]));
  SDFHx1_ASAP7_75t_R west_reg_2 (.CLK(clk), .D(west_qn[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(west_qn[2]));
  SDFHx1_ASAP7_75t_R west_reg_3 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(west_qn[3]));
  SDFHx1_ASAP7_75t_R west_reg_4 (.CLK(clk), .D(west_qn[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(west_qn[4]));
  SDFHx1_ASAP7_75t_R west_reg_5 (.CLK(clk), .D(west_qn[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(west_qn[5]));

  fakeram7_64x21 u_ram (
    .clk(clk), .ce_in(west_qn[5]), .we_in(west_qn[4]),
    .addr_in(west_qn),
    .wd_in({west_qn[2:0], west_qn[5:3], west_qn[2:0], west_qn[5:3], west_qn[2:0], west_qn[5:3], west_qn[2:0]}),
    .rd_out(rd_out)
  );

  // east flops, read data
  SDFHx1_ASAP7_75t_R east_reg_0 (.CLK(clk), .D(rd_out[0]), .SE(scan_en), .SI(scan_tie_lo), .QN(east_qn[0]));
  SDFHx1_ASAP7_75t_R east_reg_1 (.CLK(clk), .D(rd_out[1]), .SE(scan_en), .SI(scan_tie_lo), .QN(east_qn[1]));
  SDFHx1_ASAP7_75t_R east_reg_2 (.CLK(clk), .D(rd_out[2]), .SE(scan_en), .SI(scan_tie_lo), .QN(east_qn[2]));
  SDFHx1_ASAP7_75t_R east_reg_3 (.CLK(clk), .D(rd_out[3]), .SE(scan_en), .SI(scan_tie_lo), .QN(east_qn[3]));
  SDFHx1_ASAP7_75t_R east_reg_4 (.CLK(clk), .D(rd_out[4]), .SE(scan_en), .SI(scan_tie_lo), .QN(east_qn[4]));
  SDFHx1_ASAP7_75t_R east_reg_5 (.CLK(clk), .D(rd_out[5]), .SE(scan_en), .SI(scan_tie_lo), .QN(east_qn[5]));

  // outputs
  AO22x1_ASAP7_75t_R u_out_0 (.A1(east_qn[0]), .A2(east_qn[1]), .B1(east_qn[2]), .B2(data_in[0]), .Y(data_out[0]));
  AO22x1_ASAP7_75t_R u_out_1 (.A1(east_qn[3]), .A2(east_qn[4]), .B1(east_qn[5]), .B2(data_in[1]), .Y(data_out[1]));

endmodule
