# Reduced baseline in CI

Until 9c71e1d CI took only the stitched minicore through ORFS, and the reduced rv64_core went through the baseline
flow by hand, outside CI. The test block asks for the reduced configuration to go through the baseline flow within
CI's time, so CI now runs `make baseline-reduced SEED=1` beside its other steps with every core, and then
tests/ci/reduced_checks.sh on the routed run:

- the chains traced from the routed netlist (scan_wirelength's trace) must hold exactly the members of the four
  chains in execute_dft_plan's report, with no lockup element and no flop on two chains;
- the router's last violation count and the global-route overflow must be 0;
- the chains must flush in Verilator (tools/flush/flush.tcl on the trace);
- the scan judge must find no failing scan endpoint in shift mode, on the flow's own OpenRCX parasitics.

The log and trace checks are in tests/ci/stock_run_check.py. Its self-test (tests/ci/test_stock_run_check.sh, 18
cases on small synthetic inputs) was written from the script's description apart from the script, and on its first run
two cases failed: a route log cut off after `Number of violations = ` was passed on the count before it, and a log that
was not text ended in a Python traceback (exit 1) where an unreadable input must give 2. Both were fixed before the
commit, and all 18 cases pass. The flush and the scan judge have their own self-tests in CI.

## Runs

The reduced configuration is the frozen one (55d2cea manifest, 1500 ps, 16,848 cells after synthesis, two macros).

| run | where | flow | checks |
|---|---|---|---|
| `make baseline-reduced SEED=1 FLOW_CORES=8` at 9c71e1d's parent | beside a full-size router at 13 threads | 75.7 min (detailed route 51.5) | 91 s, all pass |
| `.ci/run` on a clean checkout of 9c71e1d, scheduling group at nice -10 | beside a full-size router at 13 threads and a sign-off judge | 70.3 min (detailed route 39.6) | 59 s, all pass |
| `.ci/run` on a clean checkout of 23faf63, nice -10 | nothing else running | 37.0 min (detailed route 18.4) | 54 s, all pass |

The clean checkout passed with `ci: 16 passed, 0 failed` in 4,291 s. The reduced flow set the time: the minicore flow
(958 s) and every other step had ended long before it.

| stage (minutes, CI run) | |
|---|---|
| synthesis | 1.1 |
| floorplan | 0.9 |
| placement (global with stitching, resize, detailed) | 9.7 |
| tree stage | 10.5 |
| global route | 6.4 |
| detailed route | 39.6 |
| fill, merge, final report | 1.5 |

Both runs gave the same figures, which are those of the earlier reduced baseline at 1500 ps
(runs/rv64_core/compare_reduced_1500_seed1.md), there judged on signoff's parasitics:

    pass  planned chains: 4 of 4 expected, lengths 65, 69, 104, 2040
    pass  global-route overflow 0 / 0 / 0 (H / V / total)
    pass  detailed-route violations at the end: 0
    flush: PASS 4 chains, 2278 flops, 0 lockups, 2057 cycles, 0 scan_out mismatches, 0 flop mismatches
    FF     hold  worst     12.83 ps  failing     0  ...  of   2282 endpoints (2278 SI, 0 latch D, 4 ports)
    SS     setup worst    114.63 ps  failing     0  ...  of   2282 endpoints (2278 SI, 0 latch D, 4 ports)
    scan_wirelength: total 4 chains  flops 2278  wirelength 5861.265 um

## What stays open

CI now takes 39 minutes on an idle machine (2,320 s at 23faf63) and over an hour beside a full-size router, where the
requirements aim at twenty minutes. Detailed routing of 16,848 cells is most of
it, and the reduced configuration stays above the 8,000 cells planned for it, since its 64-bit datapath with M already
exceeds that. The reduced run is not signed off in CI (signoff's groups take
longer than the flow's own figures), and its functional timing is not checked there.
