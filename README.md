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

The figures below come from commit 0526d2f and the runs recorded in runs/. No full-size run of either flow has been
judged yet, so no bar of the requirements is met on rv64_core.

| bar | status | evidence |
|---|---|---|
| 1. shift hold at the fast corner, scan paths | open at full size | stitched minicore: FF hold +13.2 ps, 0 of 318 scan endpoints failing (runs/minicore/stitched_seed1.md) |
| 2. shift setup at the slow corner, functional period | open at full size | stitched minicore: SS setup +67.2 ps at 500 ps, 0 failing |
| 3. every flop chained, balance, SCANDEF, flush, equivalence | open at full size | minicore: chain check and flush pass; signoff's equiv, rtl and structure not run |
| 4. functional timing, DRC, overflow, area 2%, scan wirelength 5% against the baseline | open | no baseline has been routed and judged |

## Known issues

| item | status and reason |
|---|---|
| full-size baseline on five seeds, period and freeze | not done. The exploratory run at 900 ps missed by 466 ps; the flow's baseline runs at 1,400 ps (full) and 1,200 ps (reduced) were still in the tree stage when this commit was made. The RTL, SDCs and flow settings are therefore not frozen. |
| full-size stitched run | started from this commit, not finished or recorded |
| reduced rv64_core | 16,425 cells against the plan's 8,000. A 64-bit datapath with M already exceeds it, so CI takes the stitched minicore to routing instead of the reduced core. |
| CI time | a clean clone of bded5f1 passed all 10 steps of `make test` in 39 minutes against the aim of 20; the minicore flow took 1,393 s of it, most of that detailed routing |
| scan wirelength after refine | refine lengthened the minicore's chains by 6% while reordering against the leaf arrivals; against the 5% bar this needs a full-size comparison |
| hop model error | on the minicore the worst error between predicted and timed slack was 23.5 ps on hold and 30.9 ps on setup, above the 10 ps hold margin; the second round of delay cells covers what the first misses |
| latch D setup and hold | the problem carries no setup or hold time for a latch's D pin, so the into-latch stage takes both as zero |
| entry and port buffers | not in the hop model; on the dont-touch case a hop timed 39.9 ps worse on setup than predicted |
| port budgets | taken from the timer as measured from the present head's domain; a reorder that moves a chain end into another domain shifts them |
| dont-touch flops and CTS | OpenROAD's tree builder cannot rewire a dont-touch flop's clock pin (ODB-0370), so a flow must lift the flag around CTS; the hand cases do |
| signoff on rv64_core | configurations exist and validate; no run yet. The reduced configuration's size check will fail against its 8,000-cell plan. |
| netlist drop | second release, not built; its rules are in the specification |
| scan trace parity | the trace format has no row for an inverter on a scan path, so the chain check cannot see one; the flush does |
| obstacle distance | an approximation: blockers in one direction are passed on one common side |
