#!/usr/bin/env bash
# Chains, flush and shift-mode scan timing of a routed reduced rv64_core run: reduced_checks.sh baseline|stitched [RUN] [WORK]
set -u
cd "$(dirname "$0")/../.."

flow=${1:-}
if [ "$flow" != baseline ] && [ "$flow" != stitched ]; then
    echo "usage: $0 baseline|stitched [RUN] [WORK]" >&2
    exit 2
fi
run=${2:-build/flow/rv64_core-reduced/$flow/seed1}
work=${3:-build/ci/reduced_checks/$flow}
results=$run/results/asap7/rv64_core/base
logs=$run/logs/asap7/rv64_core/base
case_dir=tests/cases/rv64_core
chains=4
mkdir -p "$work"

needed=($results/6_final.odb $results/6_final.v $results/6_final.spef $results/clock_period.txt)
if [ "$flow" = baseline ]; then
    needed+=($logs/3_3_place_gp.log $logs/5_1_grt.log $logs/5_2_route.log)
else
    needed+=($results/scan/4_cts.scandef)
fi
for file in "${needed[@]}"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        exit 2
    fi
done
period=$(cat $results/clock_period.txt)
status=0

if [ "$flow" = baseline ]; then
    # chains as routed
    if tools/wirelength/scan_wirelength.sh $results/6_final.odb -chains $chains -trace "$work/chains.trace" \
        > "$work/wirelength.txt" 2>&1; then
        echo "scan wirelength: $(tail -1 "$work/wirelength.txt")"
    else
        echo "scan wirelength: FAIL ($work/wirelength.txt)"
        tail -5 "$work/wirelength.txt"
        exit 1
    fi

    # stock chains against the plan, routing figures
    if python3 tests/ci/stock_run_check.py --plan-log $logs/3_3_place_gp.log --trace "$work/chains.trace" \
        --chains $chains --grt-log $logs/5_1_grt.log --route-log $logs/5_2_route.log > "$work/run_check.txt" 2>&1; then
        echo "run check: pass ($(grep -c '^pass' "$work/run_check.txt") checks)"
    else
        echo "run check: FAIL ($work/run_check.txt)"
        grep -v '^pass' "$work/run_check.txt" | tail -8
        status=1
    fi

    # flush
    models=()
    for model in $case_dir/rtl/models/*.sv; do
        models+=(-model "$model")
    done
    if tclsh tools/flush/flush.tcl -netlist $results/6_final.v -top rv64_core -trace "$work/chains.trace" \
        -chains $chains -sequential own "${models[@]}" -work "$work/flush" > "$work/flush.log" 2>&1; then
        echo "flush: pass ($(tail -1 "$work/flush.log"))"
    else
        echo "flush: FAIL ($work/flush.log)"
        tail -5 "$work/flush.log"
        status=1
    fi
else
    # chain check against the run's SCANDEF, and flush
    tools/chains/rv64_chain_checks.sh $run $chains "$work/chains" 2>&1
    chain_status=$?
    if [ "$chain_status" -ne 0 ]; then
        echo "chain checks: exit $chain_status"
        status=1
    fi
fi

# shift-mode scan timing on the flow's OpenRCX parasitics
# ASAP7 has one RC set, so both corners read the same SPEF.
mkdir -p "$work/parasitics"
for corner in SS FF; do
    cp $results/6_final.spef "$work/parasitics/$corner.spef"
done
if tclsh tools/scan_timing/scan_timing.tcl -odb $results/6_final.odb -sdc $case_dir/constraints/shift.sdc \
    -var PERIOD=$period -parasitics "$work/parasitics" -out "$work/scan_timing" > "$work/scan_timing.log" 2>&1; then
    echo "scan timing: pass ($(tail -3 "$work/scan_timing.log" | tr '\n' ' '))"
else
    echo "scan timing: FAIL ($work/scan_timing.log)"
    tail -8 "$work/scan_timing.log"
    status=1
fi
exit $status
