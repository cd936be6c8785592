# Run summaries

`stage_summary.py WORK_HOME` prints a table of each ORFS stage's elapsed time and peak memory, read from the stage
logs' end lines, and below it the repair and routing lines that run records quote: failing endpoints found, buffers
and hold buffers inserted, each repair's final row, global-route overflow and detailed-route violations. It exits
with 1 when a stage log has no end line (a stage still running or stopped), and names those stages.

    python3 tools/runs/stage_summary.py build/flow/rv64_core-full/baseline/seed1

## Hop model error after routing

`hop_error.py` sets the refine report's slacks beside the routed, extracted slack of every hop, so we can see how far
the hop model and refine's own last timing were from what sign-off finds. The report names its elements by id only,
so each hop is matched to its endpoint by position in the SCANDEF that refine wrote. The delay cells of every hop are
then traced through refine's change list to the pins they drive and counted against the report, which catches a stale
or foreign SCANDEF. The routed slacks come from the scan timing judge's FF.rpt (hold) and SS.rpt (setup).

    python3 tools/runs/hop_error.py \
        --report build/flow/rv64_core-reduced/stitched/seed1/results/asap7/rv64_core/base/scan/refine_report.txt \
        --scandef build/flow/rv64_core-reduced/stitched/seed1/results/asap7/rv64_core/base/scan/4_cts.scandef \
        --changes build/flow/rv64_core-reduced/stitched/seed1/results/asap7/rv64_core/base/scan/refine_changes.tcl \
        --hold build/judge/runs/rv64_core_reduced/stitched/seed1/scan_timing/FF.rpt \
        --setup build/judge/runs/rv64_core_reduced/stitched/seed1/scan_timing/SS.rpt \
        --table build/hop_error/rv64_core_reduced-stitched-seed1.tsv

Every slack in the output is raw. The report's `hold` and `setup` columns are predicted with the margins subtracted,
so the script adds the margins back, recovering them from the report's error columns (predicted plus margin, less
timed) and stopping if the rows disagree. On a latched hop refine takes that error against the worse of its two
stages, and so does the script. The script reads reports of both forms that refine has written. In the
earlier form a hop through a lockup latch has one timed figure, the worse of the latch's D pin and the next SI pin,
so the routed side takes the worse of the two pins as well. In the present form (with `timed_slow_hold` in the hops
section and the latch stage's own figures in the latches section) the hop's figures are its SI pin alone and the
latch's D pin is a row of its own. The per-hop table has these columns:

| column | meaning |
|---|---|
| `endpoint` | the hop's SI pin or scan_out port |
| `stage` | `hop`, or `latch` for the row of a latch's D pin (present form only) |
| `cells`, `later_rounds` | delay cells of the stage, and whether a later round added any (a cell numbered 1,000,000 or more) |
| `predicted_hold`, `predicted_setup` | the hop model's slack, margin added back (`-` on a latch row) |
| `timed_hold`, `timed_setup` | refine's last timing before the stock repair at the fast and slow corner, with estimated parasitics |
| `timed_slow_hold` | refine's last hold at the slow corner (present form only) |
| `routed_hold`, `routed_setup` | the judge's slack at the fast and slow corners |
| `routed_minus_timed_hold`, `routed_minus_timed_setup`, `routed_minus_predicted_hold`, `routed_minus_predicted_setup` | routed less timed, and routed less predicted (`-` where either side is `-`) |

A table from an earlier-form report keeps the columns it always had, without `stage` and `timed_slow_hold`, so it
compares line for line with the tables of earlier runs. Its latched hop gives both pins as its endpoint. Latch-stage
cells drive the latch's D pin, so they are traced to it and counted against the latch stage, and the hop's own cells
against its SI pin. A latched hop's predicted slack covers both stages while its routed figure is the SI pin alone, so
its routed less predicted figure says little. The present form leaves such hops out of the model-only group, and
sets the latch rows apart in a group of their own with routed less timed only.

The summary gives the worst, mean and best difference for flop-to-flop hops, for those whose predicted slack came
from the model alone, for port hops and for all hops, and then the five hops that lost the most hold slack between
refine and the routed layout.

Three differences between the columns are not model error. Refine times hold in the functional mode as well
(`-func_sdc`, as the stitched flow runs it) and keeps the lower figure, while FF.rpt is the shift mode only, so a hop
held back by the functional mode shows a routed gain. A hop with later-round cells has as its predicted slack its
timed slack plus those cells' delays. The routed figures also include whatever the stock repair, detailed
placement and routing did after refine.

Any hop without an endpoint, a chain endpoint missing or untimed in either corner report, an unparsed line, a missing
section or a delay cell that cannot be traced stops the script with exit status 2. A scan endpoint that the judge
reports but no chain holds is only listed. `tools/runs/test_hop_error.sh` runs the hand cases in
tests/cases/hop_error, where each bad case is the good one with the files of its own folder laid over it:

| case | input | expected |
|---|---|---|
| good | two chains with a segment, a lockup latch, a falling-to-rising hop and a second-round cell | exit 0, hand-worked figures |
| unmatched_hop | the report has a hop more than the SCANDEF chain | exit 2 |
| truncated_report | the report cut inside its hops table | exit 2 |
| truncated_hold | FF.rpt cut inside its endpoints | exit 2 |
| missing_endpoint | SS.rpt without scan_out[1] | exit 2 |
| bad_row | a slack in FF.rpt that is not a number | exit 2 |
| wrong_cells | a second-round cell moved to another SI pin in the change list | exit 2 |
| stale_scandef | two flops swapped in the SCANDEF | exit 2 |
| present_good | present form: a latched hop with hop and latch-stage cells, later-round cells, a falling-to-rising hop, port hops | exit 0, hand-worked figures for 5 hops and the latch row |
| present_missing_column | present form without `timed_setup` in the hops table | exit 2 |
| present_latch_cell_on_si | the latch-stage cell wired ahead of the SI pin in the change list | exit 2 |
| present_unknown_stage | a delay cells row of stage `capture` | exit 2 |

## Two timing probes on a tree-stage database

`si_hold_at_grt.tcl` times every SI pin's hold at FF in shift mode with the placement estimate, then runs global
routing and times it again with the global-route estimate, and writes both figures a pin. PINS (a pin pattern, default `*/SI`) and STAGE (default `4_cts`) point it at other pins or another stage's database. `scan_in_hold.tcl` lists
the hold of each scan_in hop in shift mode at SS or FF. Both read RUN (the ORFS work folder), PERIOD and MACROS from
the environment, and stop when they find nothing to time. `port_hops.tcl` times every scan_in and scan_out hop's
hold in shift mode at one corner, on any database given as DB: with the placement estimate, or with a SPEF (SPEF,
for instance sign-off's parasitics/SS.spef) on a routed one, so that the two can be set side by side.

    MACROS=fakeram7_128x64 PERIOD=1500 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
      RUN=build/flow/rv64_core-reduced/stitched/seed1 OUT=si_hold.tsv \
      openroad -no_init -no_splash -exit tools/runs/si_hold_at_grt.tcl

## Global-route figures

`grt_figures.py NAME=RUN ...` reads each run's 5_1_grt.log and prints the global-route stage as a table: pin access,
overflow, the setup repair's endpoints and worst slack at its start and end, the hold repair's endpoints, buffers and
end, and the stage's time and memory. A run whose log lacks one of them (a stage still running) is an error.

`cell_area.tcl` gives the standard-cell area and count of the database named by DB, without macros, taps and
spacers, for comparing two flows at a stage before sign-off.

## Detailed routers and memory

`drt_gate.sh [MAX]` keeps at most MAX (default 2) detailed routers of the flows running. A router that starts beyond
the limit is stopped at once and continued, oldest first, when another ends; stopping the script continues them all.

## Corners in one session

`corner_sessions.tcl` loads one database in OpenROAD with the corners named in PROBE_CORNERS, as ORFS loads them, and
writes every register clock pin's latency and every hold endpoint under 100 ps of slack for each pair of clocks.
`corner_compare.py` compares one corner of a two-corner session with the same corner loaded alone. PROBE_LIBS names a
file of `read_liberty -corner CORNER PATH` lines, taken from the stage log; PROBE_PARASITICS is `placement` or
`global_routing`.

    PROBE_CORNERS="slow fast" PROBE_DB=.../4_cts.odb PROBE_SDC=.../4_cts.sdc PROBE_LIBS=libs.tcl \
        PROBE_PARASITICS=placement PROBE_OUT=out/both LADYSMITH_ROOT=$PWD \
        openroad -threads 2 -no_init -no_splash -exit tools/runs/corner_sessions.tcl
    python3 tools/runs/corner_compare.py out/both out/fast fast
