#!/usr/bin/env bash
# Chain check, flush, shift-mode scan timing and scan wirelength on the routed stitched minicore
set -u
cd "$(dirname "$0")/../.."
repository=$PWD

run=${CI_FLOW_DIR:-build/ci/minicore}
results=$run/results/asap7/minicore/base
work=build/ci/minicore_checks
case_dir=tests/cases/hand/minicore
mkdir -p "$work"

# A failed chain check keeps its work folder, so it goes to a TMPDIR of this run.
export TMPDIR=$repository/$work/tmp
rm -rf "$TMPDIR"
mkdir -p "$TMPDIR"

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
corner_libs() {
    ls $nldm/asap7sc7p5t_*_{L,R,SL}VT_$1_nldm_2*.lib* | grep -v _250407
    echo $nldm/fakeram7_256x32.lib
}
slow_libs=$(corner_libs SS | tr '\n' ' ')
fast_libs=$(corner_libs FF | tr '\n' ' ')
period=$(sed -n 's/^export PERIOD ?= *//p' $case_dir/flow/config.mk)
status=0

for file in 6_final.odb 6_final.v 6_final.spef scan/4_cts.scandef; do
    if [ ! -f "$results/$file" ]; then
        echo "missing $results/$file"
        exit 2
    fi
done

# chain check
cat > "$work/check.tcl" <<TCL
foreach library {$slow_libs} {
  read_liberty \$library
}
read_db $results/6_final.odb
source $repository/tcl/ladysmith.tcl
check_scan_chains -shift_sdc $case_dir/constraints/shift.sdc -scandef $results/scan/4_cts.scandef -chains 3 \
  -slow_libs {$slow_libs} -fast_libs {$fast_libs}
puts "chain check passed"
TCL
if PERIOD=$period openroad -no_init -no_splash -exit "$work/check.tcl" > "$work/check.log" 2>&1 \
    && grep -q "chain check passed" "$work/check.log"; then
    echo "chain check: pass"
else
    echo "chain check: FAIL ($work/check.log)"
    tail -5 "$work/check.log"
    status=1
fi

# flush
if tclsh tools/flush/flush.tcl -netlist $results/6_final.v -top minicore -scandef $results/scan/4_cts.scandef \
 -chains 3 \
    -model $FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v -work "$work/flush" > "$work/flush.log" 2>&1; then
    echo "flush: pass ($(tail -1 "$work/flush.log"))"
else
    echo "flush: FAIL ($work/flush.log)"
    tail -5 "$work/flush.log"
    status=1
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

# scan wirelength
if tools/wirelength/scan_wirelength.sh $results/6_final.odb -chains 3 > "$work/wirelength.txt" 2>&1; then
    echo "scan wirelength: $(tail -1 "$work/wirelength.txt")"
else
    echo "scan wirelength: FAIL ($work/wirelength.txt)"
    status=1
fi
exit $status
