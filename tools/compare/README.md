# Bar table

`compare.tcl` prints the bars of the requirements for the baseline and the stitched flow. Each flow is given as one
folder for each placement seed, laid out as `make judge-rv64_core_reduced FLOW=... SEED=...` leaves it. A stitched
seed's folder also needs the results of `make chains-rv64_core_reduced` and `make logic-rv64_core_reduced`, which
`make release` runs on every seed.

| file | from | read for |
|---|---|---|
| `signoff/report.json` | `signoff run ... --only timing,layout,decks` or a whole run | both flows |
| `scan_timing/scan_timing.json` | `tools/scan_timing/scan_timing.tcl` | both flows |
| `wirelength.txt` | `tools/wirelength/scan_wirelength.sh` | both flows |
| `5_1_grt.log` | the flow's global-route log | both flows |
| `chains/summary.txt` | `make chains-rv64_core`: the `chain check:` and `flush:` lines of tools/chains/rv64_chain_checks.sh, then `exit N` with its status | stitched seeds |
| `logic/report.json` | `make logic-rv64_core`: signoff's report of `--only equiv,rtl,structure,crossings` | stitched seeds |

    tclsh tools/compare/compare.tcl -baseline build/judge/runs/rv64_core_reduced/baseline/seed1 ... \
        -stitched build/judge/runs/rv64_core_reduced/stitched/seed1 ... -out build/judge/compare/rv64_core_reduced/bars.txt

or `make compare-rv64_core_reduced SEEDS="1 2 3 4 5"`.

## Bars

Every figure is the median over the seeds. The baseline's spread (largest less smallest) is the tolerance for rerun
noise, so with a single seed there is none.

| bar | figure | met when |
|---|---|---|
| 1 | shift hold at the fast corner, worst scan endpoint | no stitched seed has a failing or untimed scan endpoint |
| 2 | shift setup at the slow corner, worst scan endpoint | as bar 1 |
| 3 | chain check and flush | every stitched seed's summary ends in `exit 0` and has a `chain check: pass` and a `flush: pass` line |
| 3 | equivalence, rtl, structure and crossings | each of these four checks has status pass in every stitched seed's report |
| 4 | functional setup, worst over the func mode's corners | stitched median at least the baseline's median less its spread |
| 4 | functional hold, likewise | as above |
| 4 | router DRC violations (signoff's `router_violations`) | at most the baseline's median plus its spread |
| 4 | global-route overflow (last congestion report) | as above |
| 4 | cell area (signoff's `cell_area_um2`) | at most 1.02 times the baseline's median |
| 4 | scan wirelength | at most 1.05 times the baseline's median |

Bar 3 is judged on the stitched seeds alone, and the table prints each seed's result (pass, or what failed). A
`FAIL` line, `exit 1` or a logic check with any other status than pass (fail, open, n/a) misses the bar.

The exit status is 0 when every bar is met, 1 when one is missed, and 2 when an input is missing or does not parse.
That includes a scan timing run that could not decide, a chain summary without its last `exit N` line, with a status
other than 0 or 1, with a line of any other kind or without either result line, and a logic report that lacks one of
the four checks.

`tools/compare/test_compare.sh` runs the table on tests/cases/compare (two seeds of each flow) and on damaged copies:
a missing wirelength file, a missing hold figure, a scan timing run that could not decide and each kind of damaged
chain summary or logic report above must give 2, and a stitched area 3% over the baseline, a stitched seed with
failing shift hold, a failing chain check or flush, or a logic check that failed or stands open must give 1. Missing or
failing results in the baseline's chains and logic folders must leave the table at 0.
