#!/usr/bin/env bash
# stock_run_check.py on a small synthetic run, one planted fault at a time
set -u
cd "$(dirname "$0")"

checker=$PWD/stock_run_check.py
work=$(mktemp -d "${TMPDIR:-/tmp}/stock_run_check.XXXXXX")
trap 'rm -rf "$work"' EXIT
inputs=$work/inputs
failures=0

chain_0=(_10411_ _10412_ _10413_ _10414_)
chain_1=(_10421_ _10422_ _10423_ _10424_)
chain_2=(_10431_ _10432_ _10433_)

# plan log
plan_start() {
    printf '%s\n' '***************************' 'Report DFT Plan' "Number of chains: $1" 'Clock domain: No Mix' \
        '***************************' ''
}

plan_chain() {
    local name=$1 count=$2 clock=$3 member
    shift 3
    printf "Scan chain '%s' has %d cells (%d bits)\n\n" "$name" "$count" "$count"
    printf '  %s (%s, rising)\n' "$1" "$clock"
    shift
    for member in "$@"; do
        printf '  %s\n' "$member"
    done
    echo
}

plan_end() {
    echo
    echo 'Elapsed time: 0:41.07[h:]min:sec. CPU time: user 40.52 sys 0.61 (99%). Peak memory: 1032212KB.'
}

good_plan() {
    plan_start 3
    plan_chain chain_0 4 clk_core "${chain_0[@]}"
    plan_chain chain_1 4 clk_core "${chain_1[@]}"
    plan_chain chain_2 3 clk_bus "${chain_2[@]}"
    plan_end
}

# scan trace
trace_start() {
    printf 'ladysmith_scan_trace\t1\n[trace]\n'
    printf 'scan_in\tposition\tinstance\tcell\trole\tedge\tdomain\n'
}

# A member written lockup:NAME becomes a lockup row.
trace_chain() {
    local scan_in=$1 scan_out=$2 position=0 member
    shift 2
    for member in "$@"; do
        case $member in
            lockup:*) printf '%s\t%d\t%s\tDLLx1_ASAP7_75t_R\tlockup\t-\t-\n' "$scan_in" "$position" "${member#lockup:}" ;;
            *) printf '%s\t%d\t%s\tSDFHx1_ASAP7_75t_R\tflop\t-\t-\n' "$scan_in" "$position" "$member" ;;
        esac
        position=$((position + 1))
    done
    printf '%s\t%d\t-\t%s\tend\t-\t-\n' "$scan_in" "$position" "$scan_out"
}

good_trace() {
    trace_start
    trace_chain scan_in_0 scan_out_0 "${chain_0[@]}"
    trace_chain scan_in_1 scan_out_1 "${chain_1[@]}"
    trace_chain scan_in_2 scan_out_2 "${chain_2[@]}"
}

# route logs
grt_start() {
    echo '[INFO GRT-0096] Final congestion report:'
}

grt_report() {
    local rule=---------------------------------------------------------------------------------------
    echo 'Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow'
    echo "$rule"
    echo 'M2              412308        190332           46.16%             0 /  0 /  0'
    echo 'M3              598116        201740           33.73%             0 /  0 /  0'
    echo "$rule"
    printf 'Total          2309449        579686           25.10%% %13d / %2d / %2d\n' "$1" "$2" "$3"
    echo
}

# one detailed-route iteration for each count
route_log() {
    local ordinals=(0th 1st 2nd 3rd 4th) iteration=0 count
    for count in "$@"; do
        echo "[INFO DRT-0195] Start ${ordinals[iteration]} optimization iteration."
        echo "[INFO DRT-0199]   Number of violations = $count."
        iteration=$((iteration + 1))
    done
}

fresh() {
    rm -rf "$inputs"
    mkdir "$inputs"
    good_plan > "$inputs/plan.log"
    good_trace > "$inputs/chains.trace"
    { grt_start; grt_report 0 0 0; } > "$inputs/grt.log"
    route_log 37 4 0 > "$inputs/route.log"
}

# Further arguments go after --chains 3, and argparse keeps the last --chains given.
expect() {
    local name=$1 want=$2 got
    shift 2
    python3 "$checker" --plan-log "$inputs/plan.log" --trace "$inputs/chains.trace" --chains 3 \
        --grt-log "$inputs/grt.log" --route-log "$inputs/route.log" "$@" > "$work/checker.out" 2>&1
    got=$?
    if [ "$got" = "$want" ]; then
        echo "pass  $name"
    else
        echo "FAIL  $name: expected $want, got $got"
        failures=$((failures + 1))
    fi
}

# good run
fresh
expect "good run" 0

# chain faults
fresh
{
    trace_start
    trace_chain scan_in_0 scan_out_0 "${chain_0[@]:0:3}"
    trace_chain scan_in_1 scan_out_1 "${chain_1[@]}" "${chain_0[3]}"
    trace_chain scan_in_2 scan_out_2 "${chain_2[@]}"
} > "$inputs/chains.trace"
expect "flop moved to another traced chain" 1

fresh
{
    trace_start
    trace_chain scan_in_0 scan_out_0 "${chain_0[@]}"
    trace_chain scan_in_1 scan_out_1 "${chain_1[@]}" "${chain_0[1]}"
    trace_chain scan_in_2 scan_out_2 "${chain_2[@]}"
} > "$inputs/chains.trace"
expect "flop on two traced chains" 1

fresh
{
    trace_start
    trace_chain scan_in_0 scan_out_0 "${chain_0[@]}"
    trace_chain scan_in_1 scan_out_1 "${chain_1[@]}"
    trace_chain scan_in_2 scan_out_2 "${chain_2[0]}" lockup:ladysmith_lockup_0 "${chain_2[@]:1}"
} > "$inputs/chains.trace"
expect "lockup row in a traced chain" 1

fresh
{
    trace_start
    trace_chain scan_in_0 scan_out_0 "${chain_0[@]}"
    trace_chain scan_in_1 scan_out_1 "${chain_1[@]}"
} > "$inputs/chains.trace"
expect "fewer traced chains than --chains" 1

fresh
expect "wrong --chains" 1 --chains 4

# The plan report escapes the brackets of Yosys names, and the trace writes them plain.
fresh
escaped=('u_bus.q\[0\]$_SDFF_PN0_' 'u_bus.q\[1\]$_SDFF_PN0_' 'u_bus.q\[2\]$_SDFF_PN0_')
{
    plan_start 3
    plan_chain chain_0 4 clk_core "${chain_0[@]}"
    plan_chain chain_1 4 clk_core "${chain_1[@]}"
    plan_chain chain_2 3 clk_bus "${escaped[@]}"
    plan_end
} > "$inputs/plan.log"
{
    trace_start
    trace_chain scan_in_0 scan_out_0 "${chain_0[@]}"
    trace_chain scan_in_1 scan_out_1 "${chain_1[@]}"
    trace_chain scan_in_2 scan_out_2 "${escaped[@]//\\/}"
} > "$inputs/chains.trace"
expect "escaped plan names match plain trace names" 0

# route figures
fresh
route_log 0 2 > "$inputs/route.log"
expect "final violation count 2 after an earlier 0" 1

fresh
route_log 5 0 > "$inputs/route.log"
expect "final violation count 0 after an earlier 5" 0

fresh
{ grt_start; grt_report 2 1 14; } > "$inputs/grt.log"
expect "nonzero total overflow" 1

fresh
{ grt_start; grt_report 2 1 14; grt_start; grt_report 0 0 0; } > "$inputs/grt.log"
expect "final overflow 0 after an earlier 14" 0

# unreadable inputs
fresh
echo '[INFO DRT-0195] Start 0th optimization iteration.' > "$inputs/route.log"
expect "no violation count" 2

fresh
grt_start > "$inputs/grt.log"
expect "no overflow row" 2

# A log cut off while the router was writing leaves its last count without a figure.
fresh
route_log 0 > "$inputs/route.log"
printf '[INFO DRT-0195] Start 1st optimization iteration.\n[INFO DRT-0199]   Number of violations = ' \
    >> "$inputs/route.log"
expect "last violation count without a figure" 2

fresh
{
    plan_start 3
    plan_chain chain_0 4 clk_core "${chain_0[@]}"
    plan_chain chain_1 5 clk_core "${chain_1[@]}"
    plan_chain chain_2 3 clk_bus "${chain_2[@]}"
    plan_end
} > "$inputs/plan.log"
expect "plan count disagrees with its members" 2

fresh
rm "$inputs/chains.trace"
expect "missing trace" 2

fresh
printf 'ladysmith_scan_trace\t2\n' > "$inputs/chains.trace"
good_trace | tail -n +2 >> "$inputs/chains.trace"
expect "trace of another version" 2

fresh
printf '\x1f\x8b\x08\x00\x00\x00\x00\x00\x00\x03\xed\xc1\x01\x0d\x00\x00' > "$inputs/route.log"
expect "route log that is not text" 2

[ "$failures" -eq 0 ]
