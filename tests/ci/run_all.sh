#!/usr/bin/env bash
# Every check of the test command, one log each, with a plain count at the end
set -u
cd "$(dirname "$0")/../.."

logs=build/ci
mkdir -p "$logs"

# Scratch files of every step, and the work folders of failed stitcher commands, stay in the build folder.
export TMPDIR=$PWD/build/ci/tmp
rm -rf "$TMPDIR"
mkdir -p "$TMPDIR"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "pass  $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

step core           make core

# The three flows take most of the time, so each runs beside the other checks with cores of its own: of CI's 15, 3
# for minicore and 6 for each reduced rv64_core flow, whose detailed routing is the longest step.
# Each flow keeps the system temp folder. ABC reads yosys's commands through readline, which hangs without TERM on a
# line over 80 columns, and a temp path in the build folder makes that line longer.
(
    passed=0
    failed=0
    failures=()
    step minicore_flow  env -u TMPDIR tests/ci/abc_watchdog.sh make -o core ci-flow FLOW_CORES=3
    step minicore_check make ci-checks
    echo "$passed $failed ${failures[*]}" > "$logs/minicore.result"
) > "$logs/minicore.steps" 2>&1 &
minicore=$!

for flow in baseline stitched; do
    (
        passed=0
        failed=0
        failures=()
        step ${flow}_reduced_flow  env -u TMPDIR tests/ci/abc_watchdog.sh \
            make -o core $flow-reduced SEED=1 FLOW_CORES=6
        step ${flow}_reduced_check bash tests/ci/reduced_checks.sh $flow
        echo "$passed $failed ${failures[*]}" > "$logs/${flow}_reduced.result"
    ) > "$logs/${flow}_reduced.steps" 2>&1 &
    declare "${flow}_reduced=$!"
done

step ctest          ctest --test-dir build/core -j 4 --output-on-failure
step smoke_rtl      make smoke-rtl-reduced
step rtl_tests      make smoke-icarus-reduced directed-rtl-reduced directed-bad-input powerup-rtl-reduced \
    midreset-waiting-rtl-reduced RV64_JOBS=4
step flush_tests    bash tools/flush/test_flush.sh
step wirelength     bash tools/wirelength/test_wirelength.sh
step faults_self    bash tests/faults/selftest.sh
step judge_tests    make judge-tests
step freeze         bash -c 'bash tools/freeze/test_freeze.sh && python3 tools/freeze/freeze.py check tests/cases/rv64_core/frozen.sha256'
step run_stamp      bash flow/test_run_stamp.sh
step abc_watchdog   bash tests/ci/test_abc_watchdog.sh
step faults         python3 tests/faults/run.py
step stock_run_check bash tests/ci/test_stock_run_check.sh

for branch in minicore baseline_reduced stitched_reduced; do
    wait ${!branch}
    cat "$logs/$branch.steps"
    if [ -f "$logs/$branch.result" ]; then
        read -r branch_passed branch_failed branch_failures < "$logs/$branch.result"
        passed=$((passed + branch_passed))
        failed=$((failed + branch_failed))
        [ -n "${branch_failures:-}" ] && failures+=($branch_failures)
    else
        echo "FAIL  $branch steps left no result"
        failed=$((failed + 1))
        failures+=($branch)
    fi
done

grep -h "tests passed" "$logs/ctest.log" || true
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
