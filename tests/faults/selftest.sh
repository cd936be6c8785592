#!/usr/bin/env bash
# The fault scripts on a small stand-in repository: caught, missed, stale, unbuildable and equivalent rows
set -u

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
work=${WORK:-$repository/build/verify/faults_selftest}
rm -rf "$work"
mkdir -p "$work"
root=$work/root
cp -r "$repository/tests/cases/fault_demo" "$root"
passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...
expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -Eq -- "$pattern" "$work/$name.log"; then
        echo "ok     $name"
        passed=$((passed + 1))
    else
        echo "FAILED $name: exit $actual, wanted $status and /$pattern/"
        tail -4 "$work/$name.log" | sed 's/^/       /'
        failed=$((failed + 1))
    fi
}

# table NAME ROW... writes a table whose rows are given as id|file|line|operator|check|status|original|mutated
table() {
    local path=$work/$1.tsv
    shift
    {
        echo "# Drawn by tests/faults/draw.py, which only appends rows. Edit nothing but the status column."
        printf 'id\tfile\tline\toperator\tcheck\tstatus\toriginal\tmutated\n'
        for row in "$@"; do
            printf '%s\n' "$row" | tr '|' '\t'
        done
    } > "$path"
    echo "$path"
}

core='C1|src/window.cpp|5|negate_relation|unit|active|    if (window < 30.0) {|    if (window >= 30.0) {'
layer='C2|tcl/balance.tcl|5|shift_boundary|hand:two_trees|active|        if {$index < $flops % $chains} {|        if {$index <= $flops % $chains} {'
constraint='C3|tests/cases/hand/demo/shift.sdc|3|drop_case_analysis|hand:demo|active|set_case_analysis 1 [get_ports test_mode]|'
dead='C4|src/window.cpp|18|off_by_one|unit|active|    margin = margin * 2;|    margin = margin * 3;'
gone='C5|src/window.cpp|12|flip_sign|unit|active|    int base = flops / chains + 1;|    int base = flops / chains - 1;'
broken='C6|src/window.cpp|12|drop_statement|unit|active|    int base = flops / chains;|'
unknown='C7|tcl/balance.tcl|8|drop_statement|hand:nothing|active|        lappend lengths $length|'

faults() {
    local name=$1
    shift
    python3 "$here/run.py" --root "$root" --work "$work/$name" --table "$@"
}

expect caught 0 '6 passed, 0 failed' faults caught "$(table caught "$core" "$layer" "$constraint")"
expect missed 1 'C4 +MISSED' faults missed "$(table missed "$core" "$layer" "$constraint" "$dead")"
if grep -q 'unit_known_miss fails without a fault and is not counted' "$work/missed.log"; then
    echo "ok     missed /unit_known_miss not counted/"
    passed=$((passed + 1))
else
    echo "FAILED missed: the test failing on the clean tree was not set aside"
    failed=$((failed + 1))
fi
expect equivalent 0 'C4 +listed as equivalent' \
    faults equivalent "$(table equivalent "$core" "$layer" "$constraint" "${dead/|active|/|equivalent|}")"
expect line_gone 1 'C5 +FAILED .* is gone' faults line_gone "$(table line_gone "$core" "$layer" "$constraint" "$gone")"
expect no_build 1 'C6 +FAILED .* does not build' faults no_build "$(table no_build "$core" "$layer" "$constraint" "$broken")"
expect too_few 1 'at least 3 are required' faults too_few "$(table too_few "$core" "$layer")"
expect no_constraint 1 'no active fault lies in constraints' \
    faults no_constraint "$(table no_constraint "$core" "$layer" "${core/C1/C8}")"
expect check_without_tests 1 'clean hand:nothing +FAILED' \
    faults check_without_tests "$(table check_without_tests "$core" "$layer" "$constraint" "$unknown")"

# draws are reproducible and only append
for copy in first second; do
    cp "$work/caught.tsv" "$work/draw_$copy.tsv"
    python3 "$here/draw.py" --root "$root" --table "$work/draw_$copy.tsv" --draw core=2 --draw tcl=1 --draw sdc=1 \
        > "$work/draw_$copy.log" 2>&1
done
if cmp -s "$work/draw_first.tsv" "$work/draw_second.tsv" && [ "$(grep -c '^F00[4-7]' "$work/draw_first.tsv")" -eq 4 ] \
    && [ "$(head -5 "$work/draw_first.tsv")" = "$(head -5 "$work/caught.tsv")" ]; then
    echo "ok     draw_reproducible"
    passed=$((passed + 1))
else
    echo "FAILED draw_reproducible: the two draws differ or changed the rows already drawn"
    failed=$((failed + 1))
fi
expect draw_bad_table 1 'not a valid row' python3 "$here/draw.py" --root "$root" --table "$(table bad "C1|too|few")" --draw core=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
