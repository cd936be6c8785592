#!/bin/bash
# Runs the scan timing judge on judge_chain: the clean build must pass, every bad input must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/judge/test_scan_timing}
case_dir=tests/cases/scan_timing
judge="tclsh tools/scan_timing/scan_timing.tcl -sdc $case_dir/shift.sdc"
misses=0

expect() {
  local wanted=$1 label=$2
  shift 2
  "$@" > "$work/$label.out" 2>&1
  local status=$?
  if [ "$status" -eq "$wanted" ]; then
    echo "ok    $label: exit $status, $(tail -1 "$work/$label.out")"
  else
    echo "MISS  $label: exit $status, expected $wanted"
    tail -5 "$work/$label.out"
    misses=$((misses + 1))
  fi
}

# builds
rm -rf "$work"
mkdir -p "$work"
for variant in good no_lockup cut_chain; do
  if ! JUDGE_CASE_DIR=$work/$variant JUDGE_CASE_VARIANT=$variant \
      openroad -no_init -no_splash -exit $case_dir/build.tcl > "$work/build_$variant.log" 2>&1; then
    echo "MISS  build $variant failed (see $work/build_$variant.log)"
    exit 1
  fi
done

# clean chains
expect 0 good $judge -odb $work/good/judge_chain.odb -parasitics $work/good/parasitics -out $work/good/judge

# a hop onto the late leaf without its lockup latch misses hold
expect 1 no_lockup $judge -odb $work/no_lockup/judge_chain.odb -parasitics $work/no_lockup/parasitics -out $work/no_lockup/judge
grep -q "f3/SI" "$work/no_lockup/judge/scan_timing.rpt" || { echo "MISS  no_lockup: f3/SI is not listed"; misses=$((misses + 1)); }

# an SI pin tied low leaves an untimed scan endpoint
expect 1 cut_chain $judge -odb $work/cut_chain/judge_chain.odb -parasitics $work/cut_chain/parasitics -out $work/cut_chain/judge

# no parasitics
expect 2 no_spef $judge -odb $work/good/judge_chain.odb -parasitics $work/missing -out $work/no_spef

# a corner report without its endpoints section
cp -r "$work/good/judge" "$work/cut_report"
sed -i '/^\[endpoints\]/,/^\[end\]/{/^\[end\]/!d}' "$work/cut_report/FF.rpt"
expect 2 cut_report $judge -odb $work/good/judge_chain.odb -parasitics $work/good/parasitics -out $work/cut_report -judge_only

# an unparsed slack
cp -r "$work/good/judge" "$work/bad_row"
sed -i 's/^\(g2\/SI\tsi\t\).*/\1n\/a/' "$work/bad_row/SS.rpt"
expect 2 bad_row $judge -odb $work/good/judge_chain.odb -parasitics $work/good/parasitics -out $work/bad_row -judge_only

# an exception that matches no failure
printf 'g2/SI hold slack is fine here\n' > "$work/unused_exception.txt"
expect 2 unused_exception $judge -odb $work/good/judge_chain.odb -parasitics $work/good/parasitics -out $work/good/judge \
  -exceptions "$work/unused_exception.txt" -judge_only

if [ "$misses" -ne 0 ]; then
  echo "scan timing tests: $misses missed"
  exit 1
fi
echo "scan timing tests: all passed"
