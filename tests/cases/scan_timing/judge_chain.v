// Two hand-stitched scan chains across a root leaf, a gated leaf and a late leaf
module judge_chain (clk_core,
    scan_clk,
    test_mode,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk_core;
 input scan_clk;
 input test_mode;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_mode_n;
 wire clk_root;
 wire clk_late_0;
 wire clk_late_1;
 wire clk_late;
 wire clk_gated;
 wire gate_enable;
 wire f0_qn;
 wire f1_qn;
 wire f2_qn;
 wire f3_qn;
 wire f4_qn;
 wire g0_qn;
 wire g1_qn;
 wire g2_qn;
 wire g3_qn;
 wire lockup_q;
 wire g1_delayed_0;
 wire g1_delayed;
 wire d0;
 wire d1;
 wire d2;

 // clock root and leaves
 INVx1_ASAP7_75t_R test_mode_inverter (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_R root_mux (.A1(test_mode),
    .A2(scan_clk),
    .B1(test_mode_n),
    .B2(clk_core),
    .Y(clk_root));
 BUFx2_ASAP7_75t_R late_buffer_0 (.A(clk_root),
    .Y(clk_late_0));
 BUFx2_ASAP7_75t_R late_buffer_1 (.A(clk_late_0),
    .Y(clk_late_1));
 BUFx2_ASAP7_75t_R late_buffer_2 (.A(clk_late_1),
    .Y(clk_late));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(clk_gated));

 // functional logic
 NAND2xp5_ASAP7_75t_R enable_logic (.A(data_in),
    .B(g3_qn),
    .Y(gate_enable));
 XOR2xp5_ASAP7_75t_R d_logic_0 (.A(data_in),
    .B(f4_qn),
    .Y(d0));
 XOR2xp5_ASAP7_75t_R d_logic_1 (.A(f0_qn),
    .B(g1_qn),
    .Y(d1));
 NAND2xp5_ASAP7_75t_R d_logic_2 (.A(f2_qn),
    .B(g2_qn),
    .Y(d2));
 BUFx2_ASAP7_75t_R data_out_buffer (.A(f3_qn),
    .Y(data_out));

 // chain 0: falling, gated, lockup onto the late leaf
 SDFLx1_ASAP7_75t_R f0 (.CLK(clk_root),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(f0_qn));
 SDFLx1_ASAP7_75t_R f1 (.CLK(clk_root),
    .D(d1),
    .SE(scan_en),
    .SI(f0_qn),
    .QN(f1_qn));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk_gated),
    .D(d2),
    .SE(scan_en),
    .SI(f1_qn),
    .QN(f2_qn));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk_gated),
    .D(f2_qn),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk_late),
    .D(d0),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(f3_qn));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk_late),
    .D(d1),
    .SE(scan_en),
    .SI(f3_qn),
    .QN(f4_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(f4_qn),
    .Y(scan_out[0]));

 // chain 1: root to late leaf through delay cells
 SDFHx1_ASAP7_75t_R g0 (.CLK(clk_root),
    .D(d2),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(g0_qn));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk_root),
    .D(d0),
    .SE(scan_en),
    .SI(g0_qn),
    .QN(g1_qn));
 HB1xp67_ASAP7_75t_R hold_delay_0 (.A(g1_qn),
    .Y(g1_delayed_0));
 HB1xp67_ASAP7_75t_R hold_delay_1 (.A(g1_delayed_0),
    .Y(g1_delayed));
 SDFHx1_ASAP7_75t_R g2 (.CLK(clk_late),
    .D(d1),
    .SE(scan_en),
    .SI(g1_delayed),
    .QN(g2_qn));
 SDFHx1_ASAP7_75t_R g3 (.CLK(clk_late),
    .D(d2),
    .SE(scan_en),
    .SI(g2_qn),
    .QN(g3_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(g3_qn),
    .Y(scan_out[1]));
endmodule
