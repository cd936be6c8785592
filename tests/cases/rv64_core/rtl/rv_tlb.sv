// Fully associative TLB of 4 KiB translations with round-robin refill. An entry
// hits only when its R and W bits allow the access, so a denied access walks
// and faults there.
module rv_tlb #(
  parameter int ENTRIES = 8,
  parameter int PPN_W   = 20
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             flush,
  input  logic [26:0]      lookup_vpn,
  input  logic             lookup_canonical,
  input  logic [1:0]       lookup_need,
  output logic             lookup_hit,
  output logic [PPN_W-1:0] lookup_ppn,
  input  logic             fill,
  input  logic [26:0]      fill_vpn,
  input  logic [PPN_W-1:0] fill_ppn,
  input  logic [1:0]       fill_permit
);

  localparam int PointerWidth = ENTRIES > 1 ? $clog2(ENTRIES) : 1;

  logic [ENTRIES-1:0]   valid;
  logic [26:0]          vpn [ENTRIES];
  logic [PPN_W-1:0]     ppn [ENTRIES];
  logic [1:0]           permit [ENTRIES];
  logic [PointerWidth-1:0] victim;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid  <= '0;
      victim <= '0;
    end else if (fill) begin
      valid[victim] <= 1'b1;
      victim        <= victim == PointerWidth'(ENTRIES - 1) ? '0 : victim + 1'b1;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic clk_entry;

    tc_clock_gate u_gate (
      .clk      (clk),
      .enable   (fill && victim == PointerWidth'(entry)),
      .scan_en  (scan_en),
      .clk_gated(clk_entry)
    );

    logic [26:0]      entry_vpn;
    logic [PPN_W-1:0] entry_ppn;
    logic [1:0]       entry_permit;

    always_ff @(posedge clk_entry) begin
      entry_vpn    <= fill_vpn;
      entry_ppn    <= fill_ppn;
      entry_permit <= fill_permit;
    end

    assign vpn[entry]    = entry_vpn;
    assign ppn[entry]    = entry_ppn;
    assign permit[entry] = entry_permit;
  end

  always_comb begin
    lookup_hit = 1'b0;
    lookup_ppn = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (valid[entry] && vpn[entry] == lookup_vpn && lookup_canonical &&
          (permit[entry] & lookup_need) == lookup_need) begin
        lookup_hit = 1'b1;
        lookup_ppn = lookup_ppn | ppn[entry];
      end
    end
  end

endmodule
