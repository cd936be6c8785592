#!/bin/bash
# Runs the bar table on tests/cases/compare and on damaged copies of it, and checks each exit status
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/judge/test_compare}
cases=tests/cases/compare
misses=0

expect() {
  local wanted=$1 label=$2 dir=$work/$2
  "${@:3}" > "$dir.out" 2>&1
  local status=$?
  if [ "$status" -eq "$wanted" ]; then
    echo "ok    $label: exit $status, $(tail -1 "$dir.out")"
  else
    echo "MISS  $label: exit $status, expected $wanted"
    tail -5 "$dir.out"
    misses=$((misses + 1))
  fi
}

# A fresh copy of the four runs for each case
copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp -r $cases/baseline_1 $cases/baseline_2 $cases/stitched_1 $cases/stitched_2 "$work/$1/"
}

compare() {
  tclsh tools/compare/compare.tcl -baseline "$work/$1/baseline_1" -baseline "$work/$1/baseline_2" \
    -stitched "$work/$1/stitched_1" -stitched "$work/$1/stitched_2"
}

copy clean
expect 0 clean compare clean
for row in "chain check and flush" "equivalence, rtl, structure and crossings"; do
  if grep -Eq "^3 +$row .* met$" "$work/clean.out"; then
    echo "ok    clean: bar 3 row '$row' met"
  else
    echo "MISS  clean: no bar 3 row '$row' marked met"
    misses=$((misses + 1))
  fi
done

copy no_wirelength
rm "$work/no_wirelength/stitched_2/wirelength.txt"
expect 2 no_wirelength compare no_wirelength

copy no_slack
sed -i 's/"hold_slack_func_/"hold_slack_other_/g' "$work/no_slack/baseline_1/signoff/report.json"
expect 2 no_slack compare no_slack

copy area_over
sed -i 's/"cell_area_um2": [0-9.]*/"cell_area_um2": 8400.0/' "$work/area_over/stitched_1/signoff/report.json" \
  "$work/area_over/stitched_2/signoff/report.json"
expect 1 area_over compare area_over

copy shift_hold
sed -i 's/\("hold".*"failing": \)0/\13/' "$work/shift_hold/stitched_1/scan_timing/scan_timing.json"
expect 1 shift_hold compare shift_hold

copy judge_error
sed -i 's/"verdict": "pass"/"verdict": "error"/' "$work/judge_error/stitched_2/scan_timing/scan_timing.json"
expect 2 judge_error compare judge_error

# bar 3, chain check and flush
copy no_summary
rm "$work/no_summary/stitched_2/chains/summary.txt"
expect 2 no_summary compare no_summary

copy summary_exit_2
sed -i 's/^exit 0$/exit 2/' "$work/summary_exit_2/stitched_1/chains/summary.txt"
expect 2 summary_exit_2 compare summary_exit_2

copy chain_fail
printf '%s\n' "chain check: FAIL (build/judge/runs/rv64_core_reduced/stitched/seed2/chains/check.log)" \
  "$(sed -n 2p $cases/stitched_2/chains/summary.txt)" "exit 1" > "$work/chain_fail/stitched_2/chains/summary.txt"
expect 1 chain_fail compare chain_fail

copy flush_fail
printf '%s\n' "chain check: pass" "flush: FAIL (build/judge/runs/rv64_core_reduced/stitched/seed1/chains/flush.log)" \
  "exit 1" > "$work/flush_fail/stitched_1/chains/summary.txt"
expect 1 flush_fail compare flush_fail

copy no_exit_line
sed -i '/^exit /d' "$work/no_exit_line/stitched_2/chains/summary.txt"
expect 2 no_exit_line compare no_exit_line

# A passing summary with a line the table does not know must not pass.
copy unknown_line
sed -i '/^flush: pass/a flush: note 3 scan flops of rv64_core are on no chain of the description' \
  "$work/unknown_line/stitched_1/chains/summary.txt"
expect 2 unknown_line compare unknown_line

copy no_flush_line
sed -i '/^flush: /d' "$work/no_flush_line/stitched_2/chains/summary.txt"
expect 2 no_flush_line compare no_flush_line

# bar 3, signoff's logic checks
copy no_logic_report
rm "$work/no_logic_report/stitched_1/logic/report.json"
expect 2 no_logic_report compare no_logic_report

copy logic_not_json
head -n 3 $cases/stitched_2/logic/report.json > "$work/logic_not_json/stitched_2/logic/report.json"
expect 2 logic_not_json compare logic_not_json

copy structure_open
sed -i 's/"structure": {"status": "pass"/"structure": {"status": "open"/' \
  "$work/structure_open/stitched_2/logic/report.json"
expect 1 structure_open compare structure_open

copy equiv_fail
sed -i 's/"equiv": {"status": "pass"/"equiv": {"status": "fail"/' "$work/equiv_fail/stitched_1/logic/report.json"
expect 1 equiv_fail compare equiv_fail

# as a run with --only equiv,rtl,structure leaves it
copy no_crossings
sed -i -e '/^  "crossings": /d' -e 's/^\(  "structure": .*}\),$/\1/' -e 's/"not_run": \[/&"crossings", /' \
  "$work/no_crossings/stitched_1/logic/report.json"
expect 2 no_crossings compare no_crossings

# The baseline's chains and logic folders are never read, failing or absent.
copy baseline_bare
rm -rf "$work"/baseline_bare/baseline_*/chains "$work"/baseline_bare/baseline_*/logic
expect 0 baseline_bare compare baseline_bare

copy baseline_failing
mkdir -p "$work/baseline_failing/baseline_1/chains"
printf '%s\n' "chain check: FAIL (build/judge/runs/rv64_core_reduced/baseline/seed1/chains/check.log)" \
  "flush: pass (flush: PASS 2 chains, 2407 flops, 0 lockups, 1220 cycles, 0 scan_out mismatches, 0 flop mismatches)" \
  "exit 1" > "$work/baseline_failing/baseline_1/chains/summary.txt"
sed -i 's/"equiv": {"status": "pass"/"equiv": {"status": "fail"/' "$work/baseline_failing/baseline_1/logic/report.json"
echo "SIGNOFF ERROR" > "$work/baseline_failing/baseline_2/logic/report.json"
expect 0 baseline_failing compare baseline_failing

if [ "$misses" -ne 0 ]; then
  echo "compare tests: $misses missed"
  exit 1
fi
echo "compare tests: all passed"
