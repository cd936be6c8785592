// Small hand case with the clock structure of rv64_core: root test mux, divide-by-two bus clock with a bypass mux,
// clock gates with their test enable on scan_en, falling-edge flops in both domains, reset and interrupt synchronizers
// and one SRAM. The clock cells are instantiated directly so that their flat names are fixed for the constraints.
module minicore #(
  parameter int SCAN_CHAINS = 3
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   irq,
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [7:0]             req_addr,
  input  logic [31:0]            req_wdata,
  output logic                   resp_valid,
  output logic [31:0]            resp_data,
  output logic [15:0]            status,
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clock muxes and divider
  logic test_mode_n, clk_core_root, clk_bus_root;
  logic div_qn, div_d, clk_div;
  logic rst_core_n, rst_bus_n;

  INVx2_ASAP7_75t_R  u_test_mode_inv (.A(test_mode), .Y(test_mode_n));
  AO22x2_ASAP7_75t_R u_clk_root_mux  (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(clk_core), .Y(clk_core_root));

  AND2x2_ASAP7_75t_R  u_clk_div_rst (.A(div_qn), .B(rst_core_n), .Y(div_d));
  DFFHQNx1_ASAP7_75t_R u_clk_div    (.CLK(clk_core_root), .D(div_d), .QN(div_qn));
  BUFx4_ASAP7_75t_R   u_clk_div_buf (.A(div_qn), .Y(clk_div));

  AO22x2_ASAP7_75t_R u_clk_bus_mux (.A1(test_mode), .A2(clk_core_root), .B1(test_mode_n), .B2(clk_div), .Y(clk_bus_root));

  // reset and interrupt synchronizers
  logic rst_core_meta_n, rst_bus_meta_n, irq_meta_n, irq_sync;

  DFFHQNx1_ASAP7_75t_R u_rst_core_sync1 (.CLK(clk_core_root), .D(rst_n),           .QN(rst_core_meta_n));
  DFFHQNx1_ASAP7_75t_R u_rst_core_sync2 (.CLK(clk_core_root), .D(rst_core_meta_n), .QN(rst_core_n));
  DFFHQNx1_ASAP7_75t_R u_rst_bus_sync1  (.CLK(clk_bus_root),  .D(rst_n),           .QN(rst_bus_meta_n));
  DFFHQNx1_ASAP7_75t_R u_rst_bus_sync2  (.CLK(clk_bus_root),  .D(rst_bus_meta_n),  .QN(rst_bus_n));
  DFFHQNx1_ASAP7_75t_R u_irq_sync1      (.CLK(clk_core_root), .D(irq),             .QN(irq_meta_n));
  DFFHQNx1_ASAP7_75t_R u_irq_sync2      (.CLK(clk_core_root), .D(irq_meta_n),      .QN(irq_sync));

  // clock gates
  logic bank_low_we, bank_high_we, clk_bank_low, clk_bank_high, clk_bus_write;
  logic req_valid_q, req_write_q;

  ICGx1_ASAP7_75t_R u_bank_low_gate  (.CLK(clk_core_root), .ENA(bank_low_we),               .SE(scan_en), .GCLK(clk_bank_low));
  ICGx1_ASAP7_75t_R u_bank_high_gate (.CLK(clk_core_root), .ENA(bank_high_we),              .SE(scan_en), .GCLK(clk_bank_high));
  ICGx1_ASAP7_75t_R u_bus_write_gate (.CLK(clk_bus_root),  .ENA(req_valid_q & req_write_q), .SE(scan_en), .GCLK(clk_bus_write));

  // registers
  logic [7:0]  req_addr_q;
  logic [31:0] req_wdata_q, last_wdata, sram_rdata;
  logic [15:0] status_q;
  logic        resp_valid_q;
  logic [31:0] acc, resp_data_q;
  logic [31:0] bank_low [2], bank_high [2];
  logic [1:0]  bank_sel;
  logic [15:0] core_fall;
  logic [7:0]  bus_fall;

  // core domain
  always_ff @(posedge clk_core_root) begin
    if (!rst_core_n) begin
      acc      <= 32'h1;
      bank_sel <= '0;
    end else begin
      acc      <= {acc[30:0], acc[31] ^ acc[21] ^ acc[1] ^ acc[0]} ^ resp_data_q ^ {31'b0, irq_sync}
                  ^ (bank_sel[1] ? bank_high[bank_sel[0]] : bank_low[bank_sel[0]]);
      bank_sel <= bank_sel + 2'd1;
    end
  end

  assign bank_low_we  = rst_core_n & req_valid_q & ~bank_sel[1];
  assign bank_high_we = rst_core_n & req_valid_q & bank_sel[1];

  always_ff @(posedge clk_bank_low) begin
    bank_low[bank_sel[0]] <= req_wdata_q ^ acc;
  end

  always_ff @(posedge clk_bank_high) begin
    bank_high[bank_sel[0]] <= req_wdata_q + acc;
  end

  always_ff @(negedge clk_core_root) begin
    core_fall <= acc[31:16] ^ acc[15:0];
  end

  // bus domain
  always_ff @(posedge clk_bus_root) begin
    if (!rst_bus_n) begin
      req_valid_q  <= 1'b0;
      req_write_q  <= 1'b0;
      resp_valid_q <= 1'b0;
    end else begin
      req_valid_q  <= req_valid;
      req_write_q  <= req_write;
      resp_valid_q <= req_valid_q & ~req_write_q;
    end
    req_addr_q  <= req_addr;
    req_wdata_q <= req_wdata;
    resp_data_q <= sram_rdata ^ last_wdata;
    status_q    <= {core_fall[15:8], core_fall[7:0] ^ bus_fall};
  end

  always_ff @(posedge clk_bus_write) begin
    last_wdata <= req_wdata_q;
  end

  always_ff @(negedge clk_bus_root) begin
    bus_fall <= resp_data_q[7:0] ^ req_addr_q;
  end

  fakeram7_256x32 u_sram (
    .clk     (clk_bus_root),
    .ce_in   (req_valid_q),
    .we_in   (req_write_q),
    .addr_in (req_addr_q),
    .wd_in   (req_wdata_q ^ acc),
    .rd_out  (sram_rdata)
  );

  // outputs
  assign resp_valid = resp_valid_q;
  assign resp_data  = resp_data_q;
  assign status     = status_q;
  assign scan_out   = '0;

endmodule
