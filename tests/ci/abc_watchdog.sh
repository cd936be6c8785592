#!/usr/bin/env bash
# Runs a flow command once more if yosys and its ABC child deadlock
#
# Yosys 0.69 keeps its ABC child alive between calls and talks to it through pipes. In one CI run the two sat for 45
# minutes, each waiting on the other's pipe at no CPU, after ABC had written its result. A yosys-abc whose CPU time
# has not moved for IDLE seconds while its yosys is idle too is taken as that deadlock: it is killed, which fails the
# synthesis, and the command is run once more. A second deadlock fails the step. Usage: abc_watchdog.sh COMMAND...
set -u

idle_limit=${ABC_IDLE_LIMIT:-300}
poll=${ABC_POLL:-10}

cpu_ticks() {
    awk '{print $14 + $15}' "/proc/$1/stat" 2>/dev/null
}

watch_session() {
    local session=$1
    declare -A last_ticks=() still_since=()
    while kill -0 "$session" 2>/dev/null; do
        sleep "$poll"
        for pid in $(ps -o pid= --sid "$session" 2>/dev/null); do
            local name
            name=$(cat "/proc/$pid/comm" 2>/dev/null) || continue
            [ "$name" = yosys-abc ] || continue
            local parent ticks
            parent=$(awk '{print $4}' "/proc/$pid/stat" 2>/dev/null) || continue
            ticks="$(cpu_ticks "$pid") $(cpu_ticks "$parent")"
            if [ "${last_ticks[$pid]:-}" != "$ticks" ]; then
                last_ticks[$pid]=$ticks
                still_since[$pid]=$SECONDS
            elif [ $((SECONDS - still_since[$pid])) -ge "$idle_limit" ]; then
                echo "abc_watchdog: yosys-abc $pid and yosys $parent idle for $idle_limit s, taken as deadlocked, killed" >&2
                kill -9 "$pid"
                return 1
            fi
        done
    done
    return 0
}

for attempt in 1 2; do
    setsid "$@" &
    session=$!
    watch_session "$session"
    deadlocked=$?
    wait "$session"
    status=$?
    if [ "$deadlocked" -eq 0 ]; then
        exit "$status"
    fi
    [ "$attempt" -eq 1 ] && echo "abc_watchdog: running '$*' once more" >&2
done
echo "abc_watchdog: yosys and ABC deadlocked twice" >&2
exit 1
