#!/usr/bin/env bash
# Flush and cell model check on the hand-stitched case, good and broken
set -u

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
cases=$repository/tests/cases/flush
work=${WORK:-$repository/build/verify/flush_tests}
mkdir -p "$work"
passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    local log=$work/$name.log
    "$@" > "$log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -Eq -- "$pattern" "$log"; then
        echo "ok     $name"
        passed=$((passed + 1))
    else
        echo "FAILED $name: exit $actual, wanted $status and /$pattern/"
        tail -5 "$log" | sed 's/^/       /'
        failed=$((failed + 1))
    fi
}

# also NAME PATTERN: a further line that the log of an earlier case must hold
also() {
    if grep -Eq -- "$2" "$work/$1.log"; then
        echo "ok     $1 /$2/"
        passed=$((passed + 1))
    else
        echo "FAILED $1: no line matches /$2/"
        failed=$((failed + 1))
    fi
}

flush() {
    local name=$1
    shift
    tclsh "$here/flush.tcl" -top handchain -chains 2 -work "$work/$name" "$@"
}

# mutated netlists
mkdir -p "$work/netlists"
netlist=$cases/handchain.v
sed 's/\.SI(\\g1\.qn ),/.SI(),/' "$netlist" > "$work/netlists/cut_si.v"
sed 's/ f3 (/ swap_tmp (/; s/ f4 (/ f3 (/; s/ swap_tmp (/ f4 (/' "$netlist" > "$work/netlists/swapped.v"
sed 's/\.SI(g0_delayed),/.SI(g0_inverted),/; s/^endmodule/ INVx1_ASAP7_75t_R extra_inverter (.A(g0_delayed), .Y(g0_inverted));\nendmodule/' \
    "$netlist" > "$work/netlists/inverter.v"
sed 's/SDFLx2_ASAP7_75t_R f1 /SDFHx1_ASAP7_75t_R f1 /; s/SDFHx1_ASAP7_75t_R f2 /SDFLx1_ASAP7_75t_R f2 /' \
    "$netlist" > "$work/netlists/rise_before_fall.v"
sed 's/HB1xp67_ASAP7_75t_R hold_delay/HB9xp67_ASAP7_75t_R hold_delay/' "$netlist" > "$work/netlists/no_model.v"
sed 's/ f4 ( IN SI ) ( OUT QN )/ f9 ( IN SI ) ( OUT QN )/' "$cases/handchain.def" > "$work/netlists/unknown_member.def"
sed 's/+ STOP PIN scan_out\[1\] ;/+ STOP PIN scan_out[0] ;/' "$cases/handchain.def" > "$work/netlists/shared_port.def"
for mutated in cut_si.v swapped.v inverter.v rise_before_fall.v no_model.v unknown_member.def shared_port.def; do
    original=$netlist
    [ "${mutated##*.}" = def ] && original=$cases/handchain.def
    if cmp -s "$original" "$work/netlists/$mutated"; then
        echo "FAILED mutation $mutated left the netlist unchanged"
        failed=$((failed + 1))
    fi
done

# good chains
expect scandef 0 'PASS 2 chains, 9 flops, 2 lockups' flush scandef -netlist "$netlist" -scandef "$cases/handchain.def"
expect trace 0 'PASS 2 chains, 9 flops, 2 lockups' flush trace -netlist "$netlist" -trace "$cases/handchain.trace"

# broken chains
expect cut_si 1 'mismatch chain chain_1 .*cycle' flush cut_si -netlist "$work/netlists/cut_si.v" -scandef "$cases/handchain.def"
expect swapped 1 'mismatch chain chain_0 .* flop f[34] position [45]' \
    flush swapped -netlist "$work/netlists/swapped.v" -scandef "$cases/handchain.def"
expect inverter 1 'mismatch chain chain_1 ' \
    flush inverter -netlist "$work/netlists/inverter.v" -scandef "$cases/handchain.def"
expect rise_before_fall 1 'mismatch chain chain_0 ' \
    flush rise_before_fall -netlist "$work/netlists/rise_before_fall.v" -scandef "$cases/handchain.def"
# the same with our own sequential models
expect scandef_own 0 'PASS 2 chains, 9 flops, 2 lockups' \
    flush scandef_own -sequential own -netlist "$netlist" -scandef "$cases/handchain.def"
for broken in cut_si swapped inverter rise_before_fall; do
    expect ${broken}_own 1 'mismatch chain chain_' \
        flush ${broken}_own -sequential own -netlist "$work/netlists/$broken.v" -scandef "$cases/handchain.def"
done

also cut_si 'FAIL .* [1-9][0-9]* scan_out mismatches'
also inverter 'FAIL .* [1-9][0-9]* scan_out mismatches'
also swapped 'FAIL .* 0 scan_out mismatches, [1-9][0-9]* flop mismatches'

# inputs it cannot run on
expect unknown_member 2 'member f9 is not an instance' \
    flush unknown_member -netlist "$netlist" -scandef "$work/netlists/unknown_member.def"
expect shared_port 2 'chains chain_0 and chain_1 share port scan_out\[0\]' \
    flush shared_port -netlist "$netlist" -scandef "$work/netlists/shared_port.def"
expect chain_count 2 '2 chains found, 3 expected' \
    tclsh "$here/flush.tcl" -top handchain -chains 3 -work "$work/chain_count" -netlist "$netlist" -scandef "$cases/handchain.def"
expect no_model 2 'no simulation model for 1 cell\(s\): HB9xp67_ASAP7_75t_R' \
    flush no_model -netlist "$work/netlists/no_model.v" -scandef "$cases/handchain.def"
expect no_verilator 2 'verilator is not on PATH' \
    env PATH=/nonexistent "$(command -v tclsh)" "$here/flush.tcl" -top handchain -chains 2 -work "$work/no_verilator" \
    -netlist "$netlist" -scandef "$cases/handchain.def"
expect old_verilator 2 'is older than 5.046' \
    env PATH=/usr/bin:/bin tclsh "$here/flush.tcl" -top handchain -chains 2 -work "$work/old_verilator" \
    -netlist "$netlist" -scandef "$cases/handchain.def"

# cell models
expect cell_check 0 'cell_check: PASS' tclsh "$here/cell_check.tcl" -work "$work/cell_check"
expect cell_check_wrong_latch 1 'mismatch kit model of DLLx1_ASAP7_75t_R' \
    tclsh "$here/cell_check.tcl" -work "$work/cell_check_wrong" -replace "$cases/wrong_latch.v"
expect cell_check_wrong_own_flop 1 'mismatch own model of SDFLx1_ASAP7_75t_R' \
    tclsh "$here/cell_check.tcl" -work "$work/cell_check_wrong_own" -replace "$cases/wrong_own_flop.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
