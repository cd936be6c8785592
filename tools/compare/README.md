# Bar table

`compare.tcl` prints the bars of the requirements for the baseline and the stitched flow. Each flow is given as one
folder for each placement seed, laid out as `make judge-rv64_core_reduced FLOW=... SEED=...` leaves it:

| file | from |
|---|---|
| `signoff/report.json` | `signoff run ... --only timing,layout,decks` or a whole run |
| `scan_timing/scan_timing.json` | `tools/scan_timing/scan_timing.tcl` |
| `wirelength.txt` | `tools/wirelength/scan_wirelength.sh` |
| `5_1_grt.log` | the flow's global-route log |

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
| 4 | functional setup, worst over the func mode's corners | stitched median at least the baseline's median less its spread |
| 4 | functional hold, likewise | as above |
| 4 | router DRC violations (signoff's `router_violations`) | at most the baseline's median plus its spread |
| 4 | global-route overflow (last congestion report) | as above |
| 4 | cell area (signoff's `cell_area_um2`) | at most 1.02 times the baseline's median |
| 4 | scan wirelength | at most 1.05 times the baseline's median |

Bar 3 is judged by `check_scan_chains`, the flush and signoff's equiv and rtl checks, not here. The exit status is 0
when every bar is met, 1 when one is missed, and 2 when an input is missing or does not parse, including a scan timing
run that could not decide.

`tools/compare/test_compare.sh` runs the table on tests/cases/compare (two seeds of each flow) and on damaged copies:
a missing wirelength file, a missing hold figure and a scan timing run that could not decide must give 2, and a
stitched area 3% over the baseline or a stitched seed with failing shift hold must give 1.
