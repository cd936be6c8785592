# Stitched minicore to routing

The minicore hand case (315 scannable flops, a fakeram7_256x32 in the middle of a 48.6 x 59.4 um die, core and bus
trees, falling flops in both, three synchronizers as fixed segments) went through the stitched flow to routing at a
500 ps period, seed 1, on 4 cores, from commit 370db52 with the flow files later committed in bded5f1. This is the run
that CI repeats (`make ci-flow ci-checks`).

## Passes

| figure | form | refine |
|---|---|---|
| chains and lengths | 3 x 105 | 3 x 105 |
| chain wirelength, um (report) | 837.9 | 889.7 |
| lockup latches | | 0 |
| delay cells | | 4 |
| unfixed hops | | 0 |
| chain ends outside the port window | | 3 (reported) |
| worst predicted hold / setup, ps | | +0.1 / +57.7 |
| worst timed hold / setup, ps | | +2.5 / +69.1 |
| worst model error hold / setup, ps | | 23.5 / 30.9 |
| timer reads, s | | 15.6 + 15.0 (re-time) |

Refine lengthened the chains by 6% while reordering against the leaf arrivals. That matters against the 5% scan
wirelength bar and is listed as open in the README until a full-size comparison exists.

## Routed block

Detailed routing took 818 s of the 1,419 s run and ended with 0 violations. On the final database:

    chain check: pass
    flush: PASS 3 chains, 315 flops, 0 lockups, 122 cycles, 0 scan_out mismatches, 0 flop mismatches
    FF  hold  worst 13.22 ps  failing 0 of 318 endpoints (315 SI, 0 latch D, 3 ports)
    SS  setup worst 67.2 ps   failing 0 of 318 endpoints (315 SI, 0 latch D, 3 ports)
    scan_wirelength: total 3 chains  flops 315  wirelength 935.504 um

The scan timing used the flow's own OpenRCX SPEF for both corners (ASAP7 has one RC set), not signoff's extraction,
because the minicore has no signoff configuration.

## Fixes that followed

The first check run failed three ways. check_scan_chains needs the Liberty in the parent session, so the CI script now
reads it first. The flush had no model for the macro, and now takes the platform's fakeram7_256x32 model (the macro is
idle in shift mode, so its write bug does not matter there). The scan-timing judge stopped on STA warnings for drivers
with no net, which it now counts as unloaded drivers.
