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
self-tests of the flush, wirelength and timing judges, the check of rv64_core's frozen inputs, the planted faults, and,
beside all of these, takes the stitched minicore through ORFS to routing and checks its chains, flushes them and times its scan paths.
It ends with a line `ci: N passed, M failed`. Every test runs with `TMPDIR` in the build folder (build/core/tmp
under CTest, build/ci/tmp for the rest of the test command), emptied at the start of each run, so the work folders
that failed commands keep stay there. It needs the tools of this machine: OpenROAD, Yosys, Verilator, Icarus, ORFS in `$FLOW_HOME` and its ASAP7
platform.

| target | what it does |
|---|---|
| `make core` | builds `scan_plan` and `libladysmith.so` into build/core |
| `make unit`, `make hand` | the unit tests or the hand cases alone |
| `make smoke-rtl`, `make smoke-rtl-reduced` | the rv64_core smoke test on RTL |
| `make baseline-full SEED=n`, `make stitched-full SEED=n` | a full-size rv64_core flow (outside CI) |
| `make baseline-reduced`, `make stitched-reduced` | the reduced rv64_core flow (outside CI) |
| `make judge-rv64_core FLOW=... SEED=...` | signoff, scan timing and wirelength of one full-size run |
| `make chains-rv64_core FLOW=stitched SEED=...` | chain check and flush of one routed stitched run |
| `make logic-rv64_core FLOW=... SEED=...` | signoff's equiv, rtl, structure and crossings of one routed run |
| `make compare-rv64_core` | the bar table over the seeds of both flows |
| `make -j 4 release` | both full-size flows on every frozen seed, each judged, then the bar table |

## Using it in a flow

    source tcl/ladysmith.tcl
    form_scan_chains -chains 16 -scan_in $scan_in -scan_out $scan_out -scan_enable scan_en \
        -shift_sdc shift.sdc -segments segments.txt -exclude u_clk_div.u_flop \
        -change_list form.tcl -report form.rpt -scandef form.def
    ...
    refine_scan_chains -shift_sdc shift.sdc -func_sdc func.sdc -period 1650 -hold_margin 15 -setup_margin 0 \
        -change_list refine.tcl -report refine.rpt -scandef cts.def

flow/stitch_stitched.tcl and flow/refine_stitched.tcl show both passes in ORFS hooks. The corners come from `SLOW_LIB_FILES`
and `FAST_LIB_FILES`, which ORFS sets.

## Status

rv64_core is frozen at 1650 ps at full size with seeds 1 to 5 (manifest last written at a0020d6, with no setting
changed, `tests/cases/rv64_core/frozen.sha256`, checked in CI). It was frozen first at 1500 ps (03c7031), which could
not close at the tree stage, then at 1650 ps (0f221df, runs/rv64_core/refreeze_1650.md), and again at d0fe50b and
10393b1 when the scan enable port got its buffer before the tree (runs/rv64_core/scan_enable_port_full.md). The
reduced configuration runs at 1500 ps. The figures below come from the runs recorded in runs/, each at the commit its
record names. The table's newest reduced run used the stitcher of be4868e, the runs before it d1de06d and d59983e. The stitcher of main (14af675 and later) gives the full core, seed 1, a refine plan identical byte for byte to be4868e's. No
full-size run has been routed and judged yet, so no bar is met at full size.

| bar | status | evidence |
|---|---|---|
| 1. shift hold at the fast corner, scan paths | open at full size | reduced core, 1500 ps, seed 1, stitcher of be4868e, routed and judged at this session's judges: +12.49 ps at FF, 0 of 2,282 failing, and +16.18 ps at SS in signoff's slack group, where d1de06d's layout missed by 0.175 ps (runs/rv64_core/compare_reduced_1500_seed1.md, "With the later rounds"). Earlier: reduced core, 1500 ps, seed 1, stitcher of d1de06d (a working copy just before it, runs/rv64_core/full_1650_restart.md), routed and judged at 9d52e64: +12.86 ps, 0 of 2,282 scan endpoints failing (runs/rv64_core/compare_reduced_1500_seed1.md; the baseline of the same inputs +12.83 ps). Signoff's slack group also times hold at SS, where the scan_in[1] port hop misses by 0.175 ps (known issues); minicore routed in the landing check of a97a6ca: +13.51 ps, 0 of 318 failing |
| 2. shift setup at the slow corner, functional period | open at full size | reduced core with be4868e: +256.35 ps, 0 failing. Earlier: same reduced run: +256.29 ps, 0 failing (baseline of the same inputs +114.63 ps); minicore in the landing check of a97a6ca: +35.75 ps at 500 ps |
| 3. every flop chained, balance, SCANDEF, flush, equivalence | open at full size | reduced core with be4868e: chain check, flush, equiv, rtl and crossings pass, structure open for the same reason as below. Earlier: same reduced run: chain check and flush pass (4 chains, 2,278 flops, 587 cycles), equiv, rtl and crossings pass (2 of 7,060 rtl compare points rest on random cycles), and structure is open only because that seed has no lockup latch for its allow entry to match; full core at 1650 ps, seeds 1 to 3: 9,925 flops in 16 chains of 620 and 621, formed in 55 to 408 s on a shared machine |
| 4. functional timing, DRC, overflow, area 2%, scan wirelength 5% against the baseline | open at full size; met on the reduced core, seed 1 | reduced core with be4868e against the same baseline: DRC 0, overflow 0, cell area -1.79%, scan wirelength -4.28%, functional setup +7.3 ps against -0.54 ps, functional hold +11.81 ps against +11.2 ps. Earlier: same reduced run against the baseline of the same inputs: DRC 0 and overflow 0 in both, cell area -1.79%, scan wirelength -4.31%, functional setup +7.0 ps against -0.54 ps, functional hold +12.86 ps against +11.2 ps (compared by hand with the recorded baseline figures, since the baseline's judge folder was lost with the machine; with one seed there is no spread to allow for noise); full core, seeds 1 to 3: standard-cell area 3.0 to 3.2% below the baseline's after the tree stage and 2.4 to 2.6% below it after global routing, with overflow 0 in both flows (runs/rv64_core/full_1650_restart.md) |

At full size, the machine that held the stage databases was replaced twice, and each time every run started again
from synthesis. The routed baseline seed 1 of the third session went with the second change. The runs now in progress
started on 2026-12-22 (runs/rv64_core/full_1650_second_restart.md): baseline seeds 1 to 5 on the frozen inputs, which
no commit since d59983e has changed, stitched seed 1 with the stitcher of d1de06d (`STITCHER_REV=d1de06d`, in the
usual build folder), and stitched seeds 1 to 3 with the stitcher of be4868e in a build folder of their own. Each run
gave the figures of its earlier starts exactly, and the tree stage took 29 minutes (stitched) and 80 to 110 minutes
(baseline) with six to nine flows on the machine. Detailed routing of the full core takes about 34 CPU hours, so no
full-size layout can be routed and judged in the session that builds it, and the runs resume stage by stage from their
kept databases in the next session. At the stop, global routing was finished and kept on baseline seeds 1 to 5, on
stitched seeds 1 to 3 with be4868e and on stitched seed 1 with d1de06d, and the be4868e runs were moved into the usual
build folder (a resume of seed 3 went straight to detailed routing), so that
`make stitched-full SEED=n STITCHER_REV=be4868e` and `make baseline-full SEED=n` resume them at detailed routing
(runs/rv64_core/full_1650_second_restart.md gives where each stood).

Since be4868e refine's later rounds time every hop's hold at both corners and pad to both, pad scan_in hops to a port
hold margin 30 ps above the hold margin, repeat up to round 4 on new timing, and time and pad the stage into a lockup
latch (review rows S7 to S10, with unit and hand tests written from the specification by a helper that did not write
the code). On the full core, seed 1, the pass ran three rounds in 377 s, placed 7,892 delay cells (10 more than
d1de06d's), left no hop to the stock repair (d1de06d left the latched hop), lifted the latch's D pin from 14.6 to
26.7 ps of hold at FF with one cell, and left every scan_in hop at 45.4 ps or more at both corners. No layout with
this stitcher is routed yet.

## Known issues

| item | status and reason |
|---|---|
| period | frozen again at 1650 ps, since all five seeds at 1500 ps stood 71 to 92 ps short in the tree-stage repair and could not finish it within a session (runs/rv64_core/refreeze_1650.md). At 1650 ps seed 1 closed the tree-stage setup repair in both flows. It is not yet the five-seed median the period should come from: if the median of the five routed baseline seeds misses functional setup at the slow corner, the period moves up by the shortfall, and if it passes widely, the closing point lies between 1500 and 1650 ps. |
| full-size runs | a full-size run takes longer than a working session, and runs resume stage by stage from their kept databases. Detailed routing of the full core takes 14 to 20 GB and about 34 CPU hours (5.2 hours at seven threads on baseline seed 1, the third session), about nine times the cost per millimetre of wire of the flow's asap7 ibex reference, which is placed far less densely (runs/rv64_core/full_1650_second_restart.md). No setting was found that would cut it without changing the frozen floorplan. The machine that holds the stage databases has been replaced twice, and each time every run started again from synthesis; a full route therefore needs two sessions on one machine. tools/runs/drt_gate.sh keeps further routers stopped while one runs |
| functional hold on scan hops | signoff times an SI pin's hold in the functional mode too, where a hop from the bus domain into the core sees the divided clock up to 112 ps ahead of a gated core leaf. Since 05a9281 refine pads to the worse of the two modes (`-func_sdc`), and since d1de06d it pads the functional paths that change clock to `-cross_clock_hold_margin` (30 ps in the flow). On the routed reduced core that hop went from +3.2 ps to +16.1 ps, having lost 15.6 ps to routing from the 31.7 ps it had after the tree stage, so 15 ps above the hold margin only just covers it. On the full core, seeds 1 to 3, the one such hop passes the lockup latch and ended round two at 23.7, 26.7 and 19.9 ps, short of 30 because of the stacked delay cells below, and was left to the stock repair. Since be4868e the later rounds take it to 34.4 ps at FF and 136.1 ps at SS on seed 1; not routed yet |
| functional setup behind refine | on the reduced core, seed 1, the stitched layout missed functional setup by 14.8 ps before refine read the functional SDC; the layout with it passed at +12.8 ps, and the baseline of the same inputs missed by 0.5 ps (runs/rv64_core/compare_reduced_1500_seed1.md). One seed cannot tell noise from the cost of legalizing about 1,360 delay cells among the logic |
| shift-mode setup on bus inputs | in both flows the shift SDC times bus_resp_valid and bus_resp_data at speed into the falling-edge response registers, which fail by 56 to 59 ps on the reduced core; they capture nothing while scan_en is high, and no scan path is involved. The constraints are frozen with the block |
| baseline scan enable | with the scan enable port behind its buffer (d0fe50b), the full baseline's tree-stage hold repair finished at +15.0 ps on seeds 1 and 2, and on seed 3 it gave up (RSZ-0064) with the predictor's SE pins at -86.6 ps, which neither judged mode times. It keeps a few SE pins of the predictor at their starting slack (-90.3 ps on seed 2) until the end, because it takes every endpoint below its margin first, so its progress lines look stalled for hours (runs/rv64_core/full_1650_tree_stage.md) |
| scan enable in the flow SDC | scan_en is left free in the flow SDC and timed from the scan clock edge to about 10,000 SE pins, half a cycle for falling-edge flops. Before any repair the full baseline missed that setup by up to 150 ps (u_core.mcycle[30]/SE) and the hold on late predictor leaves by 46 ps, and fixing the one deepens the other. Neither judged mode times SE (case analysis), so the launch-on-shift transition of scan_en at speed is not checked anywhere |
| refine's delay cells | on the reduced core refine planned 1,330 delay cells for 2,278 flops at the default wirelength cap of 2%, and the stitched layout still came out 2.5% smaller than the baseline's, whose hold repair inserted 1,446 buffers; at full size refine planned 7,552 to 7,882 (531 to 543 um2, 7.2% of the placed standard-cell area), which still left the stitched layouts 3% smaller than the baseline's after the tree stage. Each percent of growth saves 26 to 31 cells up to 10% (runs/rv64_core/refine_budget_reduced.md). The default stays at 2% |
| port hop hold at the slow corner | refine's first round models hold at the fast corner only. A scan_in hop whose input delay comes from another tree's clock can be shorter at SS, where the capture tree's latency grows against a fixed budget: on the routed reduced core (d1de06d) the scan_in[1] hop had +23.65 ps at FF and -0.175 ps at SS, the one shift-mode hold miss of signoff's slack group, and routing took 26.3 ps at SS and 20.3 ps at FF from it (tools/runs/port_hops.tcl). Since be4868e the later rounds time every hop at both corners and pad scan_in hops to a port margin 30 ps above the hold margin. At the tree stage this left the reduced core's scan_in hops at 46.8 ps or more at SS and the full core's at 45.4 ps or more at both corners (seed 1). The reduced layout was routed with it: its worst scan_in hop at SS kept +16.18 ps, having lost 30.7 ps to routing, more than the 26.3 ps the margin was derived from, so the 15 ps hold margin below the port margin carried part of it. The full core is not routed yet. The scan judge and bar 1 look at FF only |
| scan hops padded again at global routing | refine's second round and the tree-stage repair leave many scan hops just above the 15 ps margin with placement parasitics, and global routing's repair pads those that the global-route parasitics pull below it (784 buffers, 715 of them on SI pins, on full stitched seed 2 at d59983e). On the reduced core (stitched, seed 1, d1de06d, tools/runs/si_hold_at_grt.tcl on 4_cts.odb) the global-route estimate moved the 2,278 SI holds by +0.53 ps on average, 5% of them by -2.4 ps or more and the worst by -9.0 ps, and 82 fell below the margin; 690 hops stood between 15 and 18 ps. A 3 ps target above the margin would pad those 690 hops to spare the repair about 82, so the round keeps aiming at the margin |
| delay-cell detour | the wirelength cap counts the hop model's lengths, and each delay cell adds about 0.78 um that it does not count |
| flop flipping | ORFS's tree-stage detailed placement undoes the placer's flop mirroring in both flows, which lengthened the reduced core's chains by about 9% before refine. Since 0f221df the tree-stage hook runs optimize_mirroring after it; the reduced runs at 1500 ps predate that |
| reduced rv64_core | 16,848 cells against the plan's 8,000. A 64-bit datapath with M already exceeds it, so CI takes the stitched minicore to routing instead, and sign-off's size check fails on the reduced configuration |
| yosys and ABC deadlock | yosys 0.69 keeps its ABC child alive between calls and sends it each command through readline. With TERM unset and a temp folder path that takes the command line past 80 columns, the two deadlock, each idle on the other's pipe, after ABC has written its result. It stopped CI's minicore synthesis when CI first gave every step a `TMPDIR` in the build folder (1315299 failed with it twice in a row). Run by hand in a bare environment, the synthesis hung with `TMPDIR` in the build folder and finished in 10 to 16 s without it, with TERM=xterm, or with a short `TMPDIR`. CI's minicore flow therefore runs with the system temp folder, under tests/ci/abc_watchdog.sh, which kills a yosys-abc that has been idle with its yosys for 300 s and runs the flow once more. A user who runs the flows from a batch job with a long `TMPDIR` meets the same hang |
| CI time | the landing check of a97a6ca ran `.ci/run` on a clean checkout with the full-size flows paused and passed in 1,165 s, within the aim of 20 minutes; the minicore flow (1,087 s) runs beside the other steps and sets the time. A clean checkout of be4868e passed `.ci/run` in 2,051 s beside ten full-size and reduced flows (load about 30 on 15 cores), the minicore flow taking 1,980 s of it, so that figure says nothing of an idle machine. A clean checkout of bd6910c, in a bare environment with nothing else running, passed in 659 s (minicore flow 614 s). With nine flows running beside it, the hand cases' 180 s time-outs were exceeded once |
| hop model error | before routing, over the full core's 9,906 flop-to-flop hops on seeds 1 to 3, the worst error against the timed slack was 9.7 to 20.6 ps on hold and 19.2 to 35.3 ps on setup; port hops were off by up to 77.5 ps on hold and 199.6 ps on setup, always with large slack where optimistic. Not yet compared on a routed and extracted core |
| stacked delay cells | cells stacked at one SI pin delay less than their listed sum (three cells of 64.5 ps listed gave about 50 ps on two_trees), and the core still plans with each cell's single-cell delay, so one round can leave a hop short. Since be4868e the later rounds repeat on the new timing up to round 4, and on the full core, seed 1, the third round cleared the latched hop that d1de06d left to the stock repair (its cross-clock hold went from 23.7 to 34.4 ps at FF). A hop still short after round 4 is unfixed as timed_hold |
| placement seed | global placement has no seed, so a seed scales its initial density penalty by 1 + (seed - 1) / 100; on minicore seed 2 moved 851 of 2,275 instances by over 1 um, and on the full rv64_core 48,412 of 52,841, 8.65 um on average (runs/rv64_core/frozen_full_start.md). Whether that spread stands for the rerun noise of a real seed is not known |
| stock chains | execute_dft_plan with clock domains kept apart gives very unbalanced chains (104, 69, 1,975 and 65 flops on the reduced core), and needed two mends to meet the block's rules (synchronizer order, port buffers), both in `flow/stitch_baseline.tcl` |
| latch D setup and hold | the first round's model takes the latch D pin's setup and hold as zero. Since be4868e the later rounds time the D pin at both corners and pad the stage into the latch from the launching flop's side: on the full core, seed 1, one HB1xp67 took the D pin from 14.6 to 26.7 ps at FF, where the stock repair had added an HB4 before. The room of that stage is counted at the launching element's entry pin, though its cells go at the exit pin, which differ for a segment |
| later rounds' limits | found by a review of the later rounds' code at be4868e, not by a failing run. Six faults it found were fixed at 14af675 (review rows S11 and S12, a stale unfixed cause in the report, cell_limit labels, the plan message's cell count, a negative setup margin). What stays: a stage beyond the 16-cell limit never gets cells in any round, since its timing does not change, so it goes whole to the stock repair; the tracers follow 72 cells in series, and four rounds can stack 64 at one SI pin before the stock repair adds its own; the cell search tries every multiset of up to 16 cells, which grows fast with the number of `-delay_cells` types; on a dont-touch head or a scan_out port, later-round cells are wired ahead of the entry or port buffers but placed beside the SI pin, and the detour is not modelled; the latch stage's setup check relies on the timer measuring a latch's D slack to its opening edge, as OpenSTA does; `[measured]` is the core's only record of the latches, so it rejects latch figures only on a hop that never takes a latch (between unlike edges or inside one domain) and takes them on any other inner hop as a latch; the Tcl layer writes them only for the latches it placed, so only a hand-written problem reaches that case; each round starts four full-design timer children at once, which counts against memory on the full core |
| entry buffers | not in the hop model; on the dont-touch case a hop timed 39.9 ps worse on setup than predicted |
| dont-touch flops and CTS | OpenROAD's tree builder cannot rewire a dont-touch flop's clock pin (ODB-0370), so a flow must lift the flag around CTS; the hand cases do |
| sign-off on rv64_core | the first run, on a reduced baseline before the freeze, found the items now mended in the flow (signoff/pending); on the routed reduced stitched layout judged at e0ee6af, power and ir passed, and drc and lvs were not run |
| netlist drop | second release, not built; its rules are in the specification |
| scan trace parity | the trace format has no row for an inverter on a scan path, so the chain check cannot see one; the flush does |
| obstacle distance | an approximation: blockers in one direction are passed on one common side |
