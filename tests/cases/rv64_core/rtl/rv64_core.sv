// Test block top: clock root and bus clock selection, reset and interrupt
// synchronizers, the core on clk_core and the bus bridge on the divided clock.
// CONFIG 0 is the full size, CONFIG 1 the reduced one for CI.
`ifndef RV64_CORE_CONFIG
`define RV64_CORE_CONFIG 0
`endif

module rv64_core #(
  parameter int CONFIG      = `RV64_CORE_CONFIG,
  parameter int SCAN_CHAINS = CONFIG == 0 ? 16 : 4,
  parameter int ADDR_W      = CONFIG == 0 ? 32 : 24
) (
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   irq,

  output logic                   bus_req_valid,
  input  logic                   bus_req_ready,
  output logic                   bus_req_write,
  output logic [ADDR_W-1:0]      bus_req_addr,
  output logic [63:0]            bus_req_wdata,
  output logic [7:0]             bus_req_wstrb,
  input  logic                   bus_resp_valid,
  input  logic [63:0]            bus_resp_data,
  output logic                   clk_bus_out,

  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam bit Full = CONFIG == 0;

  // Clocks
  logic clk_core_root;
  logic clk_div;
  logic clk_bus_root;
  logic rst_core_n;

  tc_clock_mux u_clk_root_mux (
    .clk_a   (clk_core),
    .clk_b   (scan_clk),
    .select_b(test_mode),
    .clk_out (clk_core_root)
  );

  tc_clock_div2 u_clk_div (
    .clk    (clk_core_root),
    .rst_n  (rst_core_n),
    .clk_div(clk_div)
  );

  tc_clock_mux u_clk_bus_mux (
    .clk_a   (clk_div),
    .clk_b   (clk_core_root),
    .select_b(test_mode),
    .clk_out (clk_bus_root)
  );

  assign clk_bus_out = clk_bus_root;

  // Resets and interrupt
  logic bus_release, core_release;
  logic rst_bus_n;
  logic irq_sync;

  tc_sync2 u_sync_rst_core (.clk(clk_core_root), .d(rst_n), .q(rst_core_n));

  rv_reset_seq u_reset_seq (
    .clk         (clk_core_root),
    .rst_sync_n  (rst_core_n),
    .bus_release (bus_release),
    .core_release(core_release)
  );

  tc_sync2 u_sync_rst_bus (.clk(clk_bus_root), .d(rst_n && bus_release), .q(rst_bus_n));
  tc_sync2 u_sync_irq (.clk(clk_core_root), .d(irq), .q(irq_sync));

  // core_release leaves falling-edge flops. Rising-edge registers, the bus bridge's included, take it through a
  // rising-edge copy, so that every release path has a full clk_core period.
  logic core_release_rise;

  always_ff @(posedge clk_core_root) core_release_rise <= core_release;

  // Core and bus bridge
  logic              command_toggle;
  logic              command_write;
  logic [ADDR_W-1:0] command_addr;
  logic [63:0]       command_wdata;
  logic [7:0]        command_wstrb;
  logic              response_toggle;
  logic [63:0]       response_data;
  logic              bridge_req_valid;

  rv_core #(
    .ADDR_W      (ADDR_W),
    .NUM_REGS    (Full ? 32 : 8),
    .IC_WAYS     (Full ? 2 : 1),
    .IC_SETS     (Full ? 64 : 2),
    .IC_TAG_MACRO(Full ? 25 : 0),
    .DC_WAYS     (Full ? 2 : 1),
    .DC_SETS     (Full ? 64 : 2),
    .DC_TAG_MACRO(Full ? 28 : 0),
    .ITLB_ENTRIES(Full ? 16 : 2),
    .DTLB_ENTRIES(Full ? 16 : 2),
    .BTB_ENTRIES (Full ? 64 : 2),
    .BHT_ENTRIES (Full ? 512 : 4),
    .RAS_DEPTH   (Full ? 8 : 2),
    .BTB_TAG_W   (Full ? 8 : 4),
    .FAST_SHIFT  (Full),
    .HAS_CYCLE   (Full)
  ) u_core (
    .clk            (clk_core_root),
    .rst            (!core_release_rise),
    .rst_fall       (!core_release),
    .scan_en        (scan_en),
    .irq            (irq_sync),
    .command_toggle (command_toggle),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .command_wstrb  (command_wstrb),
    .response_toggle(response_toggle),
    .response_data  (response_data)
  );

  rv_bus_bridge #(.ADDR_W(ADDR_W)) u_bus_bridge (
    .clk            (clk_bus_root),
    .rst            (!rst_bus_n || !core_release_rise),
    .scan_en        (scan_en),
    .command_toggle (command_toggle),
    .command_write  (command_write),
    .command_addr   (command_addr),
    .command_wdata  (command_wdata),
    .command_wstrb  (command_wstrb),
    .response_toggle(response_toggle),
    .response_data  (response_data),
    .bus_req_valid  (bridge_req_valid),
    .bus_req_ready  (bus_req_ready),
    .bus_req_write  (bus_req_write),
    .bus_req_addr   (bus_req_addr),
    .bus_req_wdata  (bus_req_wdata),
    .bus_req_wstrb  (bus_req_wstrb),
    .bus_resp_valid (bus_resp_valid),
    .bus_resp_data  (bus_resp_data)
  );

  // clk_bus stands still while the core domain is in reset, so the bridge is reset only at the first bus edge after
  // the divider restarts. The request is gated with rst_n and the core release so that no state from before the
  // reset, or from power-up, reaches the port in the meantime.
  assign bus_req_valid = bridge_req_valid && rst_n && core_release_rise;

  assign scan_out = '0;

endmodule
