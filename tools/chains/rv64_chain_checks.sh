#!/usr/bin/env bash
# Chain check and flush of a routed stitched rv64_core run: rv64_chain_checks.sh WORK_HOME CHAINS OUT
# Standard output holds only the two result lines, which the bar table reads, and the rest goes to standard error.
set -u
if [ $# -ne 3 ]; then
    echo "usage: $0 WORK_HOME CHAINS OUT" >&2
    exit 2
fi
run=$1
chains=$2
work=$3
cd "$(dirname "$0")/../.."
repository=$PWD
results=$run/results/asap7/rv64_core/base
case_dir=tests/cases/rv64_core
mkdir -p "$work"

for file in 6_final.odb 6_final.v scan/4_cts.scandef clock_period.txt; do
    if [ ! -f "$results/$file" ]; then
        echo "missing $results/$file" >&2
        exit 2
    fi
done
period=$(cat $results/clock_period.txt)

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
corner_libs() {
    ls $nldm/asap7sc7p5t_*_{L,R,SL}VT_$1_nldm_2*.lib* | grep -v _250407
    for macro in fakeram7_128x64 fakeram7_64x25 fakeram7_64x28; do
        echo $nldm/$macro.lib
    done
}
slow_libs=$(corner_libs SS | tr '\n' ' ')
fast_libs=$(corner_libs FF | tr '\n' ' ')
status=0

# chain check
cat > "$work/check.tcl" <<TCL
foreach library {$slow_libs} {
  read_liberty \$library
}
read_db $results/6_final.odb
source $repository/tcl/ladysmith.tcl
check_scan_chains -shift_sdc $case_dir/constraints/shift.sdc -scandef $results/scan/4_cts.scandef -chains $chains \
  -slow_libs {$slow_libs} -fast_libs {$fast_libs}
puts "chain check passed"
TCL
if PERIOD=$period openroad -no_init -no_splash -exit "$work/check.tcl" > "$work/check.log" 2>&1 \
    && grep -q "chain check passed" "$work/check.log"; then
    echo "chain check: pass"
else
    echo "chain check: FAIL ($work/check.log)"
    tail -5 "$work/check.log" >&2
    status=1
fi

# flush
models=()
for model in $case_dir/rtl/models/*.sv; do
    models+=(-model "$model")
done
if tclsh tools/flush/flush.tcl -netlist $results/6_final.v -top rv64_core -scandef $results/scan/4_cts.scandef \
    -chains $chains -sequential own "${models[@]}" -work "$work/flush" > "$work/flush.log" 2>&1; then
    echo "flush: pass ($(tail -1 "$work/flush.log"))"
else
    echo "flush: FAIL ($work/flush.log)"
    tail -5 "$work/flush.log" >&2
    status=1
fi
exit $status
