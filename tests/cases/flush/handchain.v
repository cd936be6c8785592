// Two chains stitched by hand: falling and rising flops, a DHLx1 and a DLLx1 lockup,
// a clock gate, a delay cell and port buffers.
module handchain (clk,
    scan_clk,
    test_mode,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_clk;
 input test_mode;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire test_mode_n;
 wire clk_root;
 wire clk_far_0;
 wire clk_far_1;
 wire clk_far;
 wire clk_gated;
 wire gate_enable;
 wire \f0.qn ;
 wire \f1.qn ;
 wire \f2.qn ;
 wire \f3.qn ;
 wire \f4.qn ;
 wire \g0.qn ;
 wire \g1.qn ;
 wire \g2.qn ;
 wire \g3.qn ;
 wire lockup_fall_q;
 wire lockup_rise_q;
 wire scan_in_buffered;
 wire g0_delayed;
 wire d0;
 wire d1;
 wire d2;
 wire d3;

 INVx1_ASAP7_75t_R test_mode_inverter (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_R root_mux (.A1(test_mode),
    .A2(scan_clk),
    .B1(test_mode_n),
    .B2(clk),
    .Y(clk_root));
 BUFx2_ASAP7_75t_R far_buffer_0 (.A(clk_root),
    .Y(clk_far_0));
 BUFx2_ASAP7_75t_R far_buffer_1 (.A(clk_far_0),
    .Y(clk_far_1));
 BUFx2_ASAP7_75t_L far_buffer_2 (.A(clk_far_1),
    .Y(clk_far));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(clk_gated));
 NAND2xp5_ASAP7_75t_R enable_logic (.A(data_in),
    .B(\g3.qn ),
    .Y(gate_enable));
 XOR2xp5_ASAP7_75t_R d_logic_0 (.A(data_in),
    .B(\f4.qn ),
    .Y(d0));
 XOR2xp5_ASAP7_75t_R d_logic_1 (.A(\f0.qn ),
    .B(\g1.qn ),
    .Y(d1));
 NAND2xp5_ASAP7_75t_R d_logic_2 (.A(\f2.qn ),
    .B(\g0.qn ),
    .Y(d2));
 XOR2xp5_ASAP7_75t_SL d_logic_3 (.A(d2),
    .B(\f3.qn ),
    .Y(d3));
 BUFx2_ASAP7_75t_R data_out_buffer (.A(d3),
    .Y(data_out));

 SDFLx1_ASAP7_75t_R f0 (.CLK(clk_root),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(\f0.qn ));
 DHLx1_ASAP7_75t_R lockup_fall (.CLK(clk_root),
    .D(\f0.qn ),
    .Q(lockup_fall_q));
 SDFLx2_ASAP7_75t_R f1 (.CLK(clk_far),
    .D(d1),
    .SE(scan_en),
    .SI(lockup_fall_q),
    .QN(\f1.qn ));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk_gated),
    .D(d2),
    .SE(scan_en),
    .SI(\f1.qn ),
    .QN(\f2.qn ));
 DLLx1_ASAP7_75t_R lockup_rise (.CLK(clk_gated),
    .D(\f2.qn ),
    .Q(lockup_rise_q));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk_far),
    .D(d3),
    .SE(scan_en),
    .SI(lockup_rise_q),
    .QN(\f3.qn ));
 SDFHx2_ASAP7_75t_R f4 (.CLK(clk_root),
    .D(d0),
    .SE(scan_en),
    .SI(\f3.qn ),
    .QN(\f4.qn ));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(\f4.qn ),
    .Y(scan_out[0]));

 BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]),
    .Y(scan_in_buffered));
 SDFHx1_ASAP7_75t_R g0 (.CLK(clk_root),
    .D(d1),
    .SE(scan_en),
    .SI(scan_in_buffered),
    .QN(\g0.qn ));
 HB1xp67_ASAP7_75t_R hold_delay (.A(\g0.qn ),
    .Y(g0_delayed));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk_gated),
    .D(d2),
    .SE(scan_en),
    .SI(g0_delayed),
    .QN(\g1.qn ));
 SDFHx1_ASAP7_75t_R g2 (.CLK(clk_far),
    .D(d3),
    .SE(scan_en),
    .SI(\g1.qn ),
    .QN(\g2.qn ));
 SDFHx1_ASAP7_75t_R g3 (.CLK(clk_far),
    .D(d0),
    .SE(scan_en),
    .SI(\g2.qn ),
    .QN(\g3.qn ));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(\g3.qn ),
    .Y(scan_out[1]));
endmodule
