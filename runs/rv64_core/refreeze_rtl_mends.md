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
yosys synthesis (`rv64-quick-synth`) grew from 38,346 to 38,623 cells (full) and from 13,175 to 13,900 (reduced), and
ORFS synthesis of the full core at 1700 ps from 51,895 cells (at 1500 ps, 03c7031) to 52,675 with 10,099 flops
against 9,860, mostly minstret's 64 flops and its incrementer, mscratch and the two permission bits of each DTLB
entry. These counts are of the second freeze below. Whether the baseline still closes at 1700 ps is
not known until its seeds are routed, and the rule of review row R9 then applies as before.

## A second freeze a few hours later

The freeze of 30f8ca2 was started on all ten full-size runs at 19:05 UTC on 2026-12-24. At the tree stage, baseline
seed 1's setup repair had its worst endpoint at the bus_req_valid port, at -125.4 ps against its 50 ps margin, and
did not move it. A timing run on that seed's placed database with the flow SDC at SS and ideal clocks showed the
cause:

    u_reset_seq.count[2]$_SDFFE_NN0P_ (falling edge-triggered flip-flop clocked by clk_core)
    2550.0   clock clk_core (fall edge)
    2744.7   data arrival time
    3400.0   clock clk_bus_div (rise edge)
    -680.0   output external delay
     -44.7   slack (VIOLATED)

The port gate took core_release straight from the reset counter's falling-edge flops, so the path had half a core
cycle less the 40% output budget. The gate now takes a rising-edge copy, `port_release`, which gives it a full cycle
(fc2d723, README "Clocks and resets"). The RTL tests pass again, and the reset figures are unchanged. The manifest was
written again, and only rv64_core.sv's hash changed. The ten runs of 30f8ca2 were stopped in their tree stages and
started again from synthesis on the new freeze.
