#!/bin/bash
# Runs hop_error.py on the hand cases: each good case must match its hand-worked figures, every bad one must stop
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:-build/hop_error/test}
cases=tests/cases/hop_error
misses=0

rm -rf "$work"
mkdir -p "$work"

# Each case is a good case with the files of its own folder laid over it. The present_ cases lie over present_good,
# which has refine's present report form, and the others over good, which has the earlier one.
run_case() {
  local name=$1
  local base=good
  if [[ $name == present_* ]]; then
    base=present_good
  fi
  mkdir -p "$work/$name"
  cp $cases/$base/* "$work/$name/"
  if [ "$name" != "$base" ]; then
    cp $cases/$name/* "$work/$name/"
  fi
  python3 tools/runs/hop_error.py --report "$work/$name/refine_report.txt" --scandef "$work/$name/4_cts.scandef" \
    --hold "$work/$name/FF.rpt" --setup "$work/$name/SS.rpt" --changes "$work/$name/refine_changes.tcl" \
    > "$work/$name.out" 2>&1
}

expect_error() {
  local name=$1 message=$2
  run_case "$name"
  local status=$?
  if [ "$status" -eq 2 ] && grep -qF -- "$message" "$work/$name.out"; then
    echo "ok    $name: exit 2, $(head -1 "$work/$name.out")"
  else
    echo "MISS  $name: exit $status, expected 2 with '$message'"
    head -5 "$work/$name.out"
    misses=$((misses + 1))
  fi
}

# The same, with a line of the message matching an extended regular expression
expect_error_matching() {
  local name=$1 pattern=$2
  run_case "$name"
  local status=$?
  if [ "$status" -eq 2 ] && grep -qE -- "$pattern" "$work/$name.out"; then
    echo "ok    $name: exit 2, $(head -1 "$work/$name.out")"
  else
    echo "MISS  $name: exit $status, expected 2 with a line matching '$pattern'"
    head -5 "$work/$name.out"
    misses=$((misses + 1))
  fi
}

expect_line() {
  local pattern=$1
  if ! grep -qE -- "$pattern" "$work/good.out"; then
    echo "MISS  good: no line matching '$pattern'"
    misses=$((misses + 1))
  fi
}

# good case
run_case good
status=$?
if [ "$status" -ne 0 ]; then
  echo "MISS  good: exit $status"
  head -5 "$work/good.out"
  misses=$((misses + 1))
else
  # The latch hop takes the worse of u_bus.flag/SI (12.75, 605) and the latch D (20, 700), and its predicted hold
  # is the report's 2 ps plus the 10 ps margin.
  expect_line $'^chain_0\t3\tu_bus\\.flag\\$_DFF_P_/SI,ladysmith_lockup_0/D\trr\t0\tno\t-\t12\\.00\t600\\.00\t14\\.00\t610\\.00\t12\\.75\t605\\.00\t-1\\.25\t-5\\.00\t0\\.75\t5\\.00$'
  expect_line $'^chain_0\t1\tu_sync\\.u_stage1/SI\trr\t1\tyes\t'
  expect_line $'^chain_0\t2\tu_top\\.count\\[1\\]\\$_DFF_P_/SI\trr\t2\tno\t'
  expect_line '^hops matched: 8 \(4 flop to flop, 4 port, 1 through a latch\)$'
  expect_line '^segment-internal endpoints \(no hop, present in both reports\): 1$'
  expect_line '^reported endpoints on no chain of the SCANDEF: 1 '
  expect_line '^flop to flop +4 +routed - timed hold +-7\.00 +-2\.38 +1\.25$'
  expect_line '^port +4 +routed - predicted setup +-20\.00 +-6\.19 +1\.00$'
  expect_line '^chain_1 +1 +u_top\.rise_data\[2\]\$_DFF_P_/SI +fr +0 +612\.00 +605\.00 +-7\.00$'
  expect_line 'hold 10 ps, setup 0 ps'
  echo "ok    good: exit 0, $(grep '^hops matched' "$work/good.out")"
fi

# bad inputs
expect_error unmatched_hop "chain_1 hop 2: to 6, but the SCANDEF chain ends at scan_out[1]"
expect_error truncated_report "no 'summary' section"
expect_error truncated_hold "but corner, endpoints and end are needed"
expect_error missing_endpoint "scan_out[1]: not in"
expect_error bad_row "unparsed row 'u_top.count[1]\$_DFF_P_/SI"
expect_error wrong_cells "chain_0 hop 0: 0 delay cells in the report, 1 at"
expect_error stale_scandef "chain_0 hop 2: 2 delay cells in the report, 0 at u_bus.flag\$_DFF_P_/SI"

# present-form good case
# The latched hop's error columns are taken against its worse stage, as refine writes them: the latch D pin (26.45 ps)
# for hold and the SI pin (402.8 ps) for setup. Only so do they give back the 15 ps and 5 ps margins of the other rows.
run_case present_good
status=$?
if [ "$status" -ne 0 ]; then
  echo "MISS  present_good: exit $status"
  head -5 "$work/present_good.out"
  misses=$((misses + 1))
else
  cat > "$work/present_good.expected" <<'END'
endpoint                     stage  cells  later_rounds  predicted_hold  predicted_setup  timed_hold  timed_setup  timed_slow_hold  routed_hold  routed_setup  routed_minus_timed_hold  routed_minus_timed_setup  routed_minus_predicted_hold  routed_minus_predicted_setup
u_core.fall_q[3]$_DFF_N_/SI  hop    1      yes           96.65           520.00           96.85       512.40       58.30            88.35        498.90        -8.50                    -13.50                    -8.30                        -21.10
u_core.pc[2]$_DFF_P_/SI      hop    0      no            512.30          486.75           521.80      470.25       560.45           515.05       462.00        -6.75                    -8.25                     2.75                         -24.75
u_core.pc[3]$_DFF_P_/SI      hop    2      yes           31.40           912.50           29.65       905.35       47.10            24.90        897.20        -4.75                    -8.15                     -6.50                        -15.30
ladysmith_lockup_0/D         latch  1      yes           -               -                26.45       688.15       70.90            21.30        676.45        -5.15                    -11.70                    -                            -
u_bus.req_valid$_DFF_P_/SI   hop    2      no            24.10           410.00           64.20       402.80       131.55           58.75        391.60        -5.45                    -11.20                    34.65                        -18.40
scan_out[0]                  hop    0      no            212.60          148.25           220.85      131.90       301.10           214.35       126.05        -6.50                    -5.85                     1.75                         -22.20
END

  # The per-hop table is the first block of the output after its comment lines. Rows are found by endpoint and stage
  # with backslashes dropped, because the report and the SCANDEF escape bus brackets and the judge does not. Figures
  # must agree to 0.005 ps.
  python3 - "$work/present_good.expected" "$work/present_good.out" <<'END'
import sys

expected_path, output_path = sys.argv[1:3]
with open(expected_path) as handle:
    lines = [line.split() for line in handle if line.strip()]
columns, expected = lines[0], lines[1:]

block = []
with open(output_path) as handle:
    for line in handle:
        line = line.rstrip("\n")
        if line.startswith("#") or (not line.strip() and not block):
            continue
        if not line.strip():
            break
        block.append(line.split("\t"))
rows = [dict(zip(block[0], fields)) for fields in block[1:]] if block else []


def key(endpoint, stage):
    return endpoint.replace("\\", ""), stage


found = {}
for row in rows:
    found.setdefault(key(row.get("endpoint") or "", row.get("stage") or ""), []).append(row)

misses = []
if len(rows) != len(expected):
    misses.append(f"{len(rows)} rows in the table, {len(expected)} expected")
for fields in expected:
    want = dict(zip(columns, fields))
    name = f"{want['endpoint']} {want['stage']}"
    matches = found.get(key(want["endpoint"], want["stage"]), [])
    if len(matches) != 1:
        misses.append(f"{name}: {len(matches)} rows")
        continue
    row = matches[0]
    for column in columns[2:]:
        if row.get(column) is None:
            misses.append(f"{name}: no column {column}")
            continue
        value, target = row[column].strip(), want[column]
        try:
            same = abs(float(value) - float(target)) <= 0.005
        except ValueError:
            same = value == target
        if not same:
            misses.append(f"{name}: {column} {value}, {target} expected")

for miss in misses:
    print(f"MISS  present_good: {miss}")
sys.exit(1 if misses else 0)
END
  if [ $? -eq 0 ]; then
    echo "ok    present_good: exit 0, every row as worked by hand"
  else
    misses=$((misses + 1))
  fi
fi

# present-form bad inputs
expect_error_matching present_missing_column "timed_setup|'hops'"
# The latch-stage cell now sits after the hop's own two cells, so the hop still counts three cells in all. Only a
# count of each stage at its own pin (1 at the latch D, 2 at the SI pin in the report) finds it.
expect_error_matching present_latch_cell_on_si \
  '(ladysmith_lockup_0/D|u_bus\.req_valid\$_DFF_P_/SI).*(cell|delay)|(cell|delay).*(ladysmith_lockup_0/D|u_bus\.req_valid\$_DFF_P_/SI)'
expect_error_matching present_unknown_stage "capture"

if [ "$misses" -ne 0 ]; then
  echo "$misses misses"
  exit 1
fi
echo "all hop_error cases behave"
