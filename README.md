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
