#!/usr/bin/env bash
# Keeps at most MAX detailed routers of the full-size flows running at once
#
# Detailed routing of the full core takes 14 to 20 GB, so two of them fill a 48 GB machine. Each router that starts
# while MAX others run is stopped at once (SIGSTOP, before it has grown), and the oldest stopped one is continued when a
# running one ends. Usage: tools/runs/drt_gate.sh [MAX] (default 2); stop it with Ctrl-C, which continues every router.
set -u

max=${1:-2}
if ! [[ $max =~ ^[1-9][0-9]*$ ]]; then
    echo "drt_gate: MAX must be a positive count, not '$max'" >&2
    exit 2
fi

# full-size routers only, oldest first by start time, since process ids wrap. Any other router (the reduced core,
# CI's minicore) is left alone: stopping CI's router once held up a CI run beside the flows.
routers() {
    local pids
    pids=$(pgrep -d, -f 'openroad.bin .*detail_route\.tcl.*/rv64_core-full/') || return 0
    ps -o pid= --sort=start_time -p "$pids"
}

state_of() {
    awk '{print $3}' "/proc/$1/stat" 2>/dev/null
}

release_all() {
    for pid in $(routers); do
        kill -CONT "$pid" 2>/dev/null
    done
    exit 0
}
trap release_all INT TERM

while true; do
    running=()
    stopped=()
    for pid in $(routers); do
        case $(state_of "$pid") in
            T) stopped+=("$pid") ;;
            "") ;;
            *) running+=("$pid") ;;
        esac
    done

    # newest first out, oldest first in
    while [ ${#running[@]} -gt "$max" ]; do
        newest=${running[-1]}
        kill -STOP "$newest" && echo "$(date +%H:%M:%S) stopped router $newest" && stopped+=("$newest")
        unset 'running[-1]'
    done
    while [ ${#running[@]} -lt "$max" ] && [ ${#stopped[@]} -gt 0 ]; do
        oldest=${stopped[0]}
        kill -CONT "$oldest" && echo "$(date +%H:%M:%S) continued router $oldest" && running+=("$oldest")
        stopped=("${stopped[@]:1}")
    done
    sleep 5
done
