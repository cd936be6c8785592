# Refreeze of rv64_core after the RTL mends

The block was frozen at 1700 ps with the repairs aiming 50 ps above zero (record "Refreeze of rv64_core at 1700 ps
with a setup margin in the repairs", 55d2cea). The RTL mends of d9f7c50 change the frozen sources, so the block is
frozen again, and every layout, judgement and figure of the earlier freeze belongs to the old RTL.

## What changed

| input | change |
|---|---|
| rv64_core.sv | bus bridge reset also while the core logic is in reset; port bus_req_valid gated with rst_n and core_release |
| rv_core.sv | no move into MEM in a MEM redirect; stale ITLB fill blocked; ebreak, mscratch, minstret, misaligned jump targets, non-canonical addresses |
| rv_ptw.sv, rv_tlb.sv | R and W checked against the access on walks and TLB hits |
| tc_clock_mux.sv | AO22x2 in place of AO22x1 in both clock muxes, for the divider flop's clock slew |

Constraints, flow settings, the period (1700 ps), the setup margin (50 ps) and the seeds (1 to 5) are unchanged. The
manifest was written again with tools/freeze/freeze.py over the same 39 files, and five hashes changed (the four RTL
files above and tc_clock_mux.sv).

The mends add logic at flop endpoints and one AND input on each TLB entry's match, beside the VPN compare. The quick
yosys synthesis grew from 38,346 to 39,509 cells (full) and from 13,175 to 13,824 (reduced), mostly minstret's 64 flops
and its incrementer and the two permission bits of each TLB entry. Whether the baseline still closes at 1700 ps is
not known until its seeds are routed, and the rule of review row R9 then applies as before.
