# ladysmith-dft

A placement-aware scan stitcher for ASAP7 blocks. It runs inside OpenROAD in two passes. After the full global placement
it forms balanced scan chains ordered by placement and kept clear of the macros. After clock tree synthesis it reorders
each chain against the real leaf clock arrivals, inserts lockup latches only where the skew demands them, and fixes the
remaining shift hold with delay cells, so that the routed block meets shift-mode hold and at-speed shift setup.

The core is C++ (`src/`), loaded into OpenROAD as a Tcl extension and also built as the standalone command `scan_plan`.
The Tcl layer (`tcl/`) reads the database and the timer, writes a scan problem, runs the core and applies the scan plan.
doc/specification.rst gives the commands, the file formats and the timing model, and doc/design_review.rst the review
findings with the tests that cover them.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It builds the core, runs the unit tests and the hand cases under CTest, the reduced rv64_core smoke test on RTL, the
self-tests of the flush, wirelength and timing judges, the planted faults, and then takes the stitched minicore through
ORFS to routing and checks its chains, flushes them and times its scan paths. It ends with a line `ci: N passed, M
failed`. It needs the tools of this machine: OpenROAD, Yosys, Verilator, Icarus, ORFS in `$FLOW_HOME` and its ASAP7
platform.

| target | what it does |
|---|---|
| `make core` | builds `scan_plan` and `libladysmith.so` into build/core |
| `make unit`, `make hand` | the unit tests or the hand cases alone |
| `make smoke-rtl`, `make smoke-rtl-reduced` | the rv64_core smoke test on RTL |
| `make baseline-full SEED=n`, `make stitched-full SEED=n` | a full-size rv64_core flow (outside CI) |
| `make baseline-reduced`, `make stitched-reduced` | the reduced rv64_core flow (outside CI) |
| `make judge-rv64_core FLOW=... SEED=...` | signoff, scan timing and wirelength of one full-size run |
| `make compare-rv64_core` | the bar table over the seeds of both flows |

## Using it in a flow

    source tcl/ladysmith.tcl
    form_scan_chains -chains 16 -scan_in $scan_in -scan_out $scan_out -scan_enable scan_en \
        -shift_sdc shift.sdc -segments segments.txt -exclude u_clk_div.u_flop \
        -change_list form.tcl -report form.rpt -scandef form.def
    ...
    refine_scan_chains -shift_sdc shift.sdc -period 800 -change_list refine.tcl -report refine.rpt -scandef cts.def

flow/stitch_stitched.tcl and flow/post_cts.tcl show both passes in ORFS hooks. The corners come from `SLOW_LIB_FILES`
and `FAST_LIB_FILES`, which ORFS sets.

## Status

The figures below come from commits 0526d2f (minicore, CI) and fb93938 (full-size passes) and the runs recorded in
runs/. No full-size run of either flow has been routed and judged yet, so no bar of the requirements is met on
rv64_core.

| bar | status | evidence |
|---|---|---|
| 1. shift hold at the fast corner, scan paths | open at full size | minicore routed: FF hold +13.2 ps, 0 of 318 scan endpoints failing; full core before routing: worst timed hold +0.025 ps after refine |
| 2. shift setup at the slow corner, functional period | open at full size | minicore routed: SS setup +67.2 ps at 500 ps; full core before routing: +141.8 ps at a working 1,400 ps |
| 3. every flop chained, balance, SCANDEF, flush, equivalence | open at full size | full core: 9,860 flops in 16 chains of 616 and 617; minicore: chain check and flush pass; signoff's equiv, rtl and structure not run |
| 4. functional timing, DRC, overflow, area 2%, scan wirelength 5% against the baseline | open | only the reduced baseline has been routed (one seed) and no stitched rv64_core has; refine lengthened the full core's chains by 22.6% and added 1,498 delay cells, both at risk against this bar |

Both passes meet the ten-minute aim on the full core: form 78 s, refine 394 s (runs/rv64_core/stitched_full_seed1.md).

## Known issues

| item | status and reason |
|---|---|
| full-size baseline on five seeds, period and freeze | not done. Runs from 800 to 1,450 ps all began the tree-stage repair 150 to 600 ps short. A half-cycle path from the falling-edge flop u_core.u_bus_port.staged_toggle through the stall logic into the decode clock gate's enable sets the period, so the RTL needs that flop on the rising edge (or one more rising-edge register) before the period can be set and frozen (runs/rv64_core/baseline_period.md). At 2000 ps, seed 1, the reduced baseline went to the final layout and closed both modes at both corners (func setup +11.6 ps, func hold +12.4 ps, shift setup +10.1 ps, shift hold +9.7 ps), with 1,521 hold cells for 2,213 flops and 124 minutes of runtime, 81 of them detailed routing (runs/rv64_core/baseline_reduced_2000_seed1.md). Its stock chains are 1,975, 104, 69 and 65 flops long. The RTL, SDCs and flow settings are not frozen. |
| full-size stitched run | both passes ran at a working 1,400 ps; the run had not finished repair and routing when the session's work was committed |
| reduced rv64_core | 16,425 cells against the plan's 8,000. A 64-bit datapath with M already exceeds it, so CI takes the stitched minicore to routing instead of the reduced core. |
| CI time | a clean clone of bded5f1 passed all 10 steps of `make test` in 39 minutes against the aim of 20; the minicore flow took 1,393 s of it, most of that detailed routing |
| scan wirelength after refine | refine lengthened the chains by 6% on the minicore and 22.6% on the full core, because its reorder cost charges a delay cell only 5 um of hop length. A per-chain wirelength budget in the refine search is the intended fix; until then the 5% bar is at risk |
| hop model error | worst error between predicted and timed slack before routing: 23.5 ps hold and 30.9 ps setup on the minicore, 39.2 ps and 63.5 ps on the full core, above the 10 ps hold margin; the second round of delay cells covers what the first misses, and routed figures are still needed |
| latch D setup and hold | the problem carries no setup or hold time for a latch's D pin, so the into-latch stage takes both as zero |
| entry and port buffers | not in the hop model; on the dont-touch case a hop timed 39.9 ps worse on setup than predicted |
| port budgets | taken from the timer as measured from the present head's domain; a reorder that moves a chain end into another domain shifts them |
| dont-touch flops and CTS | OpenROAD's tree builder cannot rewire a dont-touch flop's clock pin (ODB-0370), so a flow must lift the flag around CTS; the hand cases do |
| signoff on rv64_core | configurations exist and validate; no run yet. The reduced configuration's size check will fail against its 8,000-cell plan. |
| seeds | OR_SEED reaches only detailed routing in this flow, so seeds share placement and clock tree and their spread is routing noise only; the five-seed comparison needs a placement seed as well |
| stock chains | execute_dft_plan with clock domains kept apart gives very unbalanced chains (1,975, 104, 69 and 65 flops on the reduced core) |
| netlist drop | second release, not built; its rules are in the specification |
| scan trace parity | the trace format has no row for an inverter on a scan path, so the chain check cannot see one; the flush does |
| obstacle distance | an approximation: blockers in one direction are passed on one common side |
