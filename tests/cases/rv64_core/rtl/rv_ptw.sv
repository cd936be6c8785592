// Sv39 page-table walker shared by the instruction and data sides. It reads
// PTEs straight from the bus, not through the D$, so page tables must be in
// memory. A superpage leaf is filled as the 4 KiB translation that was asked for.
module rv_ptw #(
  parameter int ADDR_W = 32,
  localparam int PpnWidth = ADDR_W - 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [PpnWidth-1:0] root_ppn,
  input  logic                inst_request,
  input  logic [26:0]         inst_vpn,
  input  logic                data_request,
  input  logic [26:0]         data_vpn,
  input  logic                data_write,
  output logic                inst_done,
  output logic                data_done,
  output logic                fault,
  output logic [PpnWidth-1:0] result_ppn,
  output logic [1:0]          result_permit,
  output logic                bus_request,
  output logic [ADDR_W-1:0]   bus_addr,
  input  logic                bus_done,
  input  logic [63:0]         bus_rdata
);

  logic                busy;
  logic                for_data;
  logic                for_write;
  logic [1:0]          level;
  logic [26:0]         vpn;
  logic [PpnWidth-1:0] table_ppn;
  logic [8:0]          vpn_part;

  assign vpn_part    = level == 2'd2 ? vpn[26:18] : (level == 2'd1 ? vpn[17:9] : vpn[8:0]);
  assign bus_request = busy;
  assign bus_addr    = {table_ppn, vpn_part, 3'b000};

  // PTE decode
  logic [PpnWidth-1:0] pte_ppn;
  logic                pte_valid, pte_leaf, pte_denied, pte_bad;
  logic [PpnWidth-1:0] leaf_ppn;

  assign pte_ppn   = bus_rdata[10 +: PpnWidth];
  assign pte_valid = bus_rdata[0];
  assign pte_leaf  = bus_rdata[1] || bus_rdata[3];
  assign pte_denied = for_data && (for_write ? !bus_rdata[2] : !bus_rdata[1]);
  assign pte_bad    = !pte_valid || (!bus_rdata[1] && bus_rdata[2]) || (!pte_leaf && level == 2'd0) ||
                      (pte_leaf && pte_denied);

  // Superpage leaves take their low PPN bits from the VPN
  always_comb begin
    for (int bit_index = 0; bit_index < PpnWidth; bit_index++) begin
      if (bit_index < 9 && level != 2'd0) leaf_ppn[bit_index] = vpn[bit_index];
      else if (bit_index < 18 && level == 2'd2) leaf_ppn[bit_index] = vpn[bit_index];
      else leaf_ppn[bit_index] = pte_ppn[bit_index];
    end
  end

  logic finish;

  assign finish     = busy && bus_done && (pte_bad || pte_leaf);
  assign inst_done  = finish && !for_data;
  assign data_done  = finish && for_data;
  assign fault      = pte_bad;
  assign result_ppn = leaf_ppn;
  assign result_permit = bus_rdata[2:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (!busy) begin
      if (data_request || inst_request) begin
        busy      <= 1'b1;
        for_data  <= data_request;
        for_write <= data_write;
        vpn       <= data_request ? data_vpn : inst_vpn;
        level     <= 2'd2;
        table_ppn <= root_ppn;
      end
    end else if (bus_done) begin
      if (pte_bad || pte_leaf) begin
        busy <= 1'b0;
      end else begin
        level     <= level - 2'd1;
        table_ppn <= pte_ppn;
      end
    end
  end

endmodule
