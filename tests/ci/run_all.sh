#!/usr/bin/env bash
# Every check of the test command, one log each, with a plain count at the end
set -u
cd "$(dirname "$0")/../.."

logs=build/ci
mkdir -p "$logs"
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
step ctest          ctest --test-dir build/core -j 8 --output-on-failure
step smoke_rtl      make smoke-rtl-reduced
step flush_tests    bash tools/flush/test_flush.sh
step wirelength     bash tools/wirelength/test_wirelength.sh
step faults_self    bash tests/faults/selftest.sh
step judge_tests    make judge-tests
step freeze         bash -c 'bash tools/freeze/test_freeze.sh && python3 tools/freeze/freeze.py check tests/cases/rv64_core/frozen.sha256'
step faults         python3 tests/faults/run.py
step minicore_flow  make ci-flow
step minicore_check make ci-checks

grep -h "tests passed" "$logs/ctest.log" || true
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
