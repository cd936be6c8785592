#!/bin/bash
# Runs the bar table on tests/cases/compare: the clean set must pass, every damaged copy must fail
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

if [ "$misses" -ne 0 ]; then
  echo "compare tests: $misses missed"
  exit 1
fi
echo "compare tests: all passed"
