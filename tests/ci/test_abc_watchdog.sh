#!/usr/bin/env bash
# abc_watchdog.sh passes a command's status through, and kills and reruns a deadlocked yosys-abc once
set -u
cd "$(dirname "$0")"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/idle" "$work/busy"
cp "$(command -v sleep)" "$work/idle/yosys-abc"
cp "$(command -v bash)" "$work/busy/yosys-abc"
export ABC_POLL=1
failures=0

check() {
    if [ "$2" != "$3" ]; then
        echo "FAIL $1: got '$2', want '$3'"
        failures=$((failures + 1))
    else
        echo "pass $1"
    fi
}

./abc_watchdog.sh bash -c 'exit 4' 2> "$work/plain.err"
check "status passed through" "$?" 4
check "nothing said on a plain run" "$(wc -c < "$work/plain.err")" 0

ABC_IDLE_LIMIT=3 ./abc_watchdog.sh bash -c "'$work/idle/yosys-abc' 600" 2> "$work/stuck.err"
check "deadlock twice fails" "$?" 1
check "killed on each attempt" "$(grep -c 'taken as deadlocked' "$work/stuck.err")" 2

# a child that goes on working is left alone
ABC_IDLE_LIMIT=3 ./abc_watchdog.sh bash -c "timeout 8 '$work/busy/yosys-abc' -c 'while :; do :; done'; exit 0" 2> "$work/busy.err"
check "busy child left alone" "$?" 0
check "busy child not killed" "$(grep -c 'taken as deadlocked' "$work/busy.err")" 0

[ "$failures" -eq 0 ]
