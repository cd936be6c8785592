# Scan-path timing judge

`scan_timing.tcl` judges the first two bars on a routed block: shift-mode hold at the fast corner and shift-mode setup at
the slow corner, on every path that ends at a scan flop's SI pin, a lockup latch's D pin or a scan_out port. It reads the
final database, the parasitics that signoff extracted, and the shift SDC. Each corner runs in a fresh openroad process
with only that corner's Liberty loaded, so a generated clock's latency never mixes corners.

    tclsh tools/scan_timing/scan_timing.tcl \
        -odb build/flow/rv64_core-reduced/baseline/seed1/results/asap7/rv64_core/base/6_final.odb \
        -sdc tests/cases/rv64_core/constraints/shift.sdc -var PERIOD=2000 \
        -parasitics build/signoff/rv64_core_reduced-baseline-seed1/parasitics \
        -out build/judge/runs/rv64_core_reduced/baseline/seed1/scan_timing

`make judge-rv64_core_reduced FLOW=baseline SEED=1` runs signoff, this judge and the wirelength tool for one run.

## Timing session

The child loads the kit's Liberty for every threshold flavour that the layout uses, plus each macro's Liberty, reads the
SPEF with the divider that signoff wrote into it, sources `/opt/signoff/sdc.tcl` and the SDC with `clock_tree_built` set,
propagates every clock and times on-chip variation. It then sets 5% early and late derates on cells and nets, whatever
the SDC set globally, and reads the SPEF again because the SDC asked for arrivals before its loads were final. This is
the order that signoff uses, and on the judge_chain case the judge's slack equalled signoff's own at every scan endpoint
to 0.005 ps at both corners.

OpenSTA passes no rising edge through an ICG whose SE is held at 1, since the condition on the cell's falling-only arc
disables its default arc. With scan_en held at 1 in shift mode every gated register would then be untimed, so the judge
reads a run-time copy of the SEQ Liberty without that condition, as signoff does.

## Results

| file | contents |
|---|---|
| `scan_timing.rpt` | worst slack, failing and untimed counts per corner, then every failing, waived and untimed endpoint |
| `scan_timing.json` | the same figures for `tools/compare`, with the verdict and any errors |
| `FF.rpt`, `SS.rpt` | each corner's report: settings, then every scan endpoint with its slack in ps |
| `FF_worst.rpt`, `SS_worst.rpt` | the full path to the worst endpoint, clock network expanded |
| `FF.log`, `SS.log` | the openroad sessions |

The exit status is 0 when no scan endpoint fails or is untimed, 1 when one does, and 2 when the judge could not decide.
An untimed SI pin counts as a failure, because it means a broken chain, a missing clock or a cut path. The judge cannot
decide, and says why, when a file is missing, openroad stops, a loaded net has no parasitics, the SDC names something
that does not exist, or a corner report lacks a section or holds a line that does not parse.

The bars allow a few listed cases shown to be unfixable. `-exceptions FILE` takes them, one a line with the endpoint and
a reason of three words or more. They are still reported, and an exception that fails at no corner is an error.

## Tests

`tools/scan_timing/test_scan_timing.sh` builds tests/cases/scan_timing/judge_chain through placement, routing and
extraction in three variants and expects these outcomes:

| case | input | exit |
|---|---|---|
| good | two clean chains with a lockup latch and hold delay cells | 0 |
| no_lockup | the lockup latch taken out of the hop onto the late leaf (f3/SI misses hold by about 12 ps) | 1 |
| cut_chain | g2/SI tied low | 1 |
| no_spef | no parasitics folder | 2 |
| cut_report | the FF report without its endpoints section | 2 |
| bad_row | a slack that is not a number | 2 |
| unused_exception | an exception on an endpoint that passes | 2 |
