#!/usr/bin/env bash
# Scan wirelength on the placed hand case against an independent figure, and on broken copies
set -u

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
cases=$repository/tests/cases/wirelength
work=${WORK:-$repository/build/verify/wirelength_tests}
mkdir -p "$work"
passed=0
failed=0
database=$work/handchain.odb

report() {
    if [ "$1" = ok ]; then
        echo "ok     $2"
        passed=$((passed + 1))
    else
        echo "FAILED $2: $3"
        failed=$((failed + 1))
    fi
}

# expect NAME STATUS PATTERN COMMAND...
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -Eq -- "$pattern" "$work/$name.log"; then
        report ok "$name"
    else
        report failed "$name" "exit $actual, wanted $status and /$pattern/: $(tail -2 "$work/$name.log" | tr '\n' ' ')"
    fi
}

# compare LOG: every chain of LOG within 4 nm a hop of the independent figure
compare() {
    awk -v tolerance=0.004 '
        FNR == NR { expected[$1] = $2; hops[$1] = $3; next }
        /^scan_wirelength: chain / {
            chain = $3; value = $(NF - 1); seen[chain] = 1
            difference = value - expected[chain]; if (difference < 0) difference = -difference
            if (!(chain in expected) || difference > tolerance * hops[chain]) {
                printf "chain %s: %s um, expected %s um\n", chain, value, expected[chain]; bad = 1
            }
        }
        END { for (chain in expected) if (!(chain in seen)) { print "chain " chain " missing"; bad = 1 }; exit bad }
    ' "$work/expected.txt" "$1"
}

if ! CASE_DIR=$cases DATABASE=$database openroad -no_init -exit "$cases/build_database.tcl" > "$work/build.log" 2>&1 \
    || ! DATABASE=$database openroad -no_init -exit "$cases/break_database.tcl" > "$work/break.log" 2>&1; then
    report failed databases "see $work/build.log and $work/break.log"
    echo "$passed passed, $failed failed"
    exit 1
fi
lef=$FLOW_HOME/platforms/asap7/lef
tclsh "$here/expected_wirelength.tcl" "$repository/tests/cases/flush/handchain.v" "$cases/handchain_placement.tsv" \
    "$cases/handchain_hops.tsv" "$lef/asap7sc7p5t_28_R_1x_220121a.lef" "$lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$lef/asap7sc7p5t_28_SL_1x_220121a.lef" > "$work/expected.txt"

# good database
expect placed 0 'total 2 chains  flops 9' "$here/scan_wirelength.sh" "$database" -chains 2
if message=$(compare "$work/placed.log"); then
    report ok placed_figures
else
    report failed placed_figures "$message"
fi

# the traced chains as a scan trace, against the hand-written trace of the same case
expect traced 0 'total 2 chains' "$here/scan_wirelength.sh" "$database" -trace "$work/traced.trace"
if diff <(grep -P '^scan_in\[\d\]\t' "$repository/tests/cases/flush/handchain.trace" | cut -f1-5) \
        <(grep -P '^scan_in\[\d\]\t' "$work/traced.trace" | cut -f1-5) > "$work/traced.diff" \
        && [ -s "$work/traced.trace" ]; then
    report ok traced_rows
else
    report failed traced_rows "the trace differs from tests/cases/flush/handchain.trace, see $work/traced.diff"
fi

expect renamed 0 'total 2 chains' "$here/scan_wirelength.sh" "$work/handchain_renamed.odb" -trace "$work/renamed.trace"
if diff <(grep -P '^scan_in\[\d\]\t' "$repository/tests/cases/flush/handchain.trace" | cut -f1-5) \
        <(grep -P '^scan_in\[\d\]\t' "$work/renamed.trace" | cut -f1-5) > /dev/null; then
    report failed renamed_rows "two flops exchanged left the trace unchanged"
else
    report ok renamed_rows
fi

# the comparison itself must see a moved flop
expect moved 0 'total 2 chains' "$here/scan_wirelength.sh" "$work/handchain_moved.odb"
if message=$(compare "$work/moved.log"); then
    report failed moved_figures "a flop moved by 5 um left the figures within tolerance"
else
    report ok moved_figures
fi

# databases it must refuse
expect cut 1 'from g1/QN reaches no SI pin' "$here/scan_wirelength.sh" "$work/handchain_cut.odb"
expect branch 1 'from f0/QN branches to' "$here/scan_wirelength.sh" "$work/handchain_branch.odb"
expect unstitched 1 'scan_in\[0\] drives no net' "$here/scan_wirelength.sh" "$work/handchain_unstitched.odb"
expect chain_count 1 '2 chains traced, 3 expected' "$here/scan_wirelength.sh" "$database" -chains 3
expect no_database 2 'no readable database' "$here/scan_wirelength.sh" "$work/missing.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
