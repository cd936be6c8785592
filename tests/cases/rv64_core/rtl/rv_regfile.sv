// Integer register file in flops, one clock gate per register
module rv_regfile #(
  parameter int NUM_REGS = 32,
  localparam int IndexWidth = $clog2(NUM_REGS)
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write_enable,
  input  logic [IndexWidth-1:0] write_index,
  input  logic [63:0]           write_data,
  input  logic [IndexWidth-1:0] read_index_a,
  input  logic [IndexWidth-1:0] read_index_b,
  output logic [63:0]           read_data_a,
  output logic [63:0]           read_data_b
);

  logic [63:0] regs [NUM_REGS];

  assign regs[0] = '0;

  for (genvar index = 1; index < NUM_REGS; index++) begin : g_reg
    logic clk_gated;

    tc_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_enable && write_index == IndexWidth'(index)),
      .scan_en  (scan_en),
      .clk_gated(clk_gated)
    );

    logic [63:0] value;

    always_ff @(posedge clk_gated) value <= write_data;

    assign regs[index] = value;
  end

  // Write-through bypass
  always_comb begin
    read_data_a = regs[read_index_a];
    read_data_b = regs[read_index_b];
    if (write_enable && write_index != '0 && write_index == read_index_a) read_data_a = write_data;
    if (write_enable && write_index != '0 && write_index == read_index_b) read_data_b = write_data;
  end

endmodule
