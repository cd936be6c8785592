// Stand-ins for the ASAP7 sequential cells in simulations run by Verilator,
// which turns the platform's UDP flops into blocking processes, so a flop can
// see the value its neighbour took at the same edge (two DFFHQNx1 in series
// shift as one). These use nonblocking updates and the platform's ports.
`timescale 1ns / 10ps

`define TC_FLOP(NAME, EDGE) \
  module NAME (QN, D, CLK); \
    output reg QN; \
    input D, CLK; \
    always @(EDGE CLK) QN <= ~D; \
  endmodule

`define TC_SCAN_FLOP(NAME, EDGE) \
  module NAME (QN, D, SE, SI, CLK); \
    output reg QN; \
    input D, SE, SI, CLK; \
    always @(EDGE CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define TC_LATCH(NAME, LEVEL) \
  module NAME (Q, D, CLK); \
    output reg Q; \
    input D, CLK; \
    always @(D or CLK) if (CLK == LEVEL) Q <= D; \
  endmodule

`define TC_GATE(NAME) \
  module NAME (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg open; \
    always @(ENA or SE or CLK) if (!CLK) open <= ENA | SE; \
    assign GCLK = CLK & open; \
  endmodule

`TC_FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`TC_FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`TC_FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`TC_FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`TC_FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`TC_FLOP(DFFLQNx3_ASAP7_75t_R, negedge)
`TC_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`TC_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`TC_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`TC_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`TC_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`TC_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`TC_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`TC_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)
`TC_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`TC_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`TC_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`TC_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`TC_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`TC_LATCH(DLLx3_ASAP7_75t_R, 1'b0)
`TC_GATE(ICGx1_ASAP7_75t_R)
`TC_GATE(ICGx2_ASAP7_75t_R)
`TC_GATE(ICGx3_ASAP7_75t_R)
`TC_GATE(ICGx4_ASAP7_75t_R)
`TC_GATE(ICGx5_ASAP7_75t_R)
