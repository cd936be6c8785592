#!/usr/bin/env bash
# Scan wirelength, chain boxes and macro crossings on the placed hand cases against independent figures, and on broken
# copies
set -u

here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/../.." && pwd)
cases=$repository/tests/cases/wirelength
work=${WORK:-$repository/build/verify/wirelength_tests}
mkdir -p "$work"
passed=0
failed=0
database=$work/handchain.odb
macro_database=$work/handchain_macro.odb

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

# compare LOG [EXPECTED]: every chain of LOG within 4 nm a hop of the independent figure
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
    ' "${2:-$work/expected.txt}" "$1"
}

# compare_geometry LOG EXPECTED CROSSINGS: the scan_geometry lines of LOG against the boxes and crossings of
# EXPECTED, within 2 nm a coordinate, and against the hand-counted CROSSINGS (chain=count ...)
compare_geometry() {
    awk -v tolerance=0.002 -v hand="$3" '
        function absolute(x) { return x < 0 ? -x : x }
        function check(what, value, wanted, margin) {
            if (absolute(value - wanted) > margin) { printf "%s: %s, expected %s\n", what, value, wanted; bad = 1 }
        }
        BEGIN { count = split(hand, pairs, " "); for (i = 1; i <= count; i++) { split(pairs[i], pair, "="); counted[pair[1]] = pair[2] } }
        FNR == NR { low_x[$1] = $4; low_y[$1] = $5; high_x[$1] = $6; high_y[$1] = $7; crossings[$1] = $8; next }
        /^scan_geometry: chain / {
            if (NF != 21 || $6 != "box" || $9 != "width" || $12 != "height" || $15 != "area" || $20 != "crossings") {
                print "unparsed: " $0; bad = 1; next
            }
            chain = $3; seen[chain] = 1
            if (!(chain in crossings)) { print "chain " chain " not expected"; bad = 1; next }
            split($7, low, ","); split($8, high, ",")
            check(chain " box low x", low[1], low_x[chain], tolerance)
            check(chain " box low y", low[2], low_y[chain], tolerance)
            check(chain " box high x", high[1], high_x[chain], tolerance)
            check(chain " box high y", high[2], high_y[chain], tolerance)
            check(chain " width", $10, high_x[chain] - low_x[chain], 2 * tolerance)
            check(chain " height", $13, high_y[chain] - low_y[chain], 2 * tolerance)
            check(chain " area", $16, (high_x[chain] - low_x[chain]) * (high_y[chain] - low_y[chain]), 0.2)
            check(chain " crossings", $21, crossings[chain], 0)
            if (chain in counted) check(chain " crossings against the hand count", $21, counted[chain], 0)
        }
        /^scan_geometry: total / {
            if (NF != 19 || $9 != "crossings" || $12 != "mean" || $15 != "max" || $18 != "overlap") {
                print "unparsed: " $0; bad = 1; next
            }
            totals++; total_crossings = $10; mean = $13; largest = $16; overlap = $19
        }
        END {
            sum = 0; maximum = 0; chains = 0; crossing_sum = 0; shared = 0
            for (chain in crossings) {
                if (!(chain in seen)) { print "chain " chain " missing"; bad = 1 }
                area[chain] = (high_x[chain] - low_x[chain]) * (high_y[chain] - low_y[chain])
                sum += area[chain]; chains++; crossing_sum += crossings[chain]
                if (area[chain] > maximum) maximum = area[chain]
            }
            for (a in crossings) for (b in crossings) if (a < b) {
                width = (high_x[a] < high_x[b] ? high_x[a] : high_x[b]) - (low_x[a] > low_x[b] ? low_x[a] : low_x[b])
                height = (high_y[a] < high_y[b] ? high_y[a] : high_y[b]) - (low_y[a] > low_y[b] ? low_y[a] : low_y[b])
                if (width > 0 && height > 0) shared += width * height
            }
            if (totals != 1) { print "no single scan_geometry total line"; exit 1 }
            check("total crossings", total_crossings, crossing_sum, 0)
            check("mean area", mean, sum / chains, 0.2)
            check("largest area", largest, maximum, 0.2)
            check("overlap", overlap, shared / sum, 0.001)
            exit bad
        }
    ' "$2" "$1"
}

if ! CASE_DIR=$cases DATABASE=$database openroad -no_init -exit "$cases/build_database.tcl" > "$work/build.log" 2>&1 \
    || ! DATABASE=$database openroad -no_init -exit "$cases/break_database.tcl" > "$work/break.log" 2>&1 \
    || ! CASE_DIR=$cases PLACEMENT=$cases/macro_placement.tsv DATABASE=$macro_database \
        openroad -no_init -exit "$cases/build_database.tcl" > "$work/build_macro.log" 2>&1 \
    || ! DATABASE=$macro_database openroad -no_init -exit "$cases/macro_variants.tcl" > "$work/macro_variants.log" 2>&1
then
    report failed databases "see $work/build.log, break.log, build_macro.log and macro_variants.log"
    echo "$passed passed, $failed failed"
    exit 1
fi
lef=$FLOW_HOME/platforms/asap7/lef
cell_lefs=("$lef/asap7sc7p5t_28_R_1x_220121a.lef" "$lef/asap7sc7p5t_28_L_1x_220121a.lef"
    "$lef/asap7sc7p5t_28_SL_1x_220121a.lef")
tclsh "$here/expected_wirelength.tcl" "$repository/tests/cases/flush/handchain.v" "$cases/handchain_placement.tsv" \
    "$cases/handchain_hops.tsv" "${cell_lefs[@]}" > "$work/expected.txt"
tclsh "$here/expected_wirelength.tcl" "$repository/tests/cases/flush/handchain.v" "$cases/macro_placement.tsv" \
    "$cases/handchain_hops.tsv" "${cell_lefs[@]}" "$lef/fakeram7_64x21.lef" > "$work/expected_macro.txt"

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

# The straight segment test on hand-drawn cases around the box 0,0 10,10: through, along an edge, along an edge
# from outside, corner to corner, touching a corner, ending on an edge, starting inside, a lone point inside, through
# on the diagonal, and leaving from a corner.
answers=$(tclsh <<TCL 2>&1
source {$here/scan_wirelength.tcl}
foreach {from to} {
    {-5 5} {15 5}   {0 -5} {0 15}   {-5 10} {15 10}   {0 0} {10 10}   {-5 5} {5 15}
    {5 -5} {5 0}    {5 5} {20 20}   {3 3} {3 3}       {-5 -5} {15 15} {10 10} {20 20}
} {
    puts -nonewline [scan_wirelength::crosses \$from \$to {0 0 10 10}]
}
TCL
)
if [ "$answers" = 1001001110 ]; then
    report ok crossing_rule
else
    report failed crossing_rule "got $answers, wanted 1001001110"
fi

# geometry of the case without a macro, and the wirelength lines unchanged by -geometry
expect placed_geometry 0 'scan_geometry: total 2 chains  macros 0  hops 13  crossings 0' \
    "$here/scan_wirelength.sh" "$database" -chains 2 -geometry 1
if message=$(compare_geometry "$work/placed_geometry.log" "$work/expected.txt" "scan_in[0]=0 scan_in[1]=0"); then
    report ok placed_geometry_figures
else
    report failed placed_geometry_figures "$message"
fi
if diff <(grep '^scan_wirelength:' "$work/placed_geometry.log") "$work/placed.log" > /dev/null \
        && ! grep -q '^scan_geometry:' "$work/placed.log"; then
    report ok placed_lines_unchanged
else
    report failed placed_lines_unchanged "the scan_wirelength lines differ with -geometry, or geometry is printed without it"
fi

# the macro case: lockup_rise-f3 crosses sram, g1-g2 and g2-g3 cross it, g3-scan_out[1] runs along its edge
expect macro 0 'scan_geometry: total 2 chains  macros 1  hops 13  crossings 3' \
    "$here/scan_wirelength.sh" "$macro_database" -chains 2 -geometry 1
if message=$(compare "$work/macro.log" "$work/expected_macro.txt"); then
    report ok macro_figures
else
    report failed macro_figures "$message"
fi
if message=$(compare_geometry "$work/macro.log" "$work/expected_macro.txt" "scan_in[0]=1 scan_in[1]=2"); then
    report ok macro_geometry_figures
else
    report failed macro_geometry_figures "$message"
fi

# sram 1 nm lower, so the edge hop enters it and the comparison must fail
expect lowered 0 'scan_geometry: total 2 chains  macros 1  hops 13  crossings 4' \
    "$here/scan_wirelength.sh" "$work/handchain_macro_lowered.odb" -chains 2 -geometry 1
if message=$(compare_geometry "$work/lowered.log" "$work/expected_macro.txt" "scan_in[0]=1 scan_in[1]=2"); then
    report failed lowered_geometry_figures "a macro moved onto a hop left the crossings as expected"
else
    report ok lowered_geometry_figures
fi
expect unplaced_macro 1 'macro sram is not placed' \
    "$here/scan_wirelength.sh" "$work/handchain_macro_unplaced.odb" -geometry 1
expect geometry_option 1 '-geometry takes 0 or 1' "$here/scan_wirelength.sh" "$database" -geometry yes

# The bar table must read a wirelength file that carries geometry lines as it reads one without them.
rm -rf "$work/compare"
mkdir -p "$work/compare"
cp -r "$repository/tests/cases/compare" "$work/compare/plain"
cp -r "$repository/tests/cases/compare" "$work/compare/geometry"
for file in "$work"/compare/geometry/*/wirelength.txt; do
    grep '^scan_geometry:' "$work/macro.log" >> "$file"
done
bars() {
    tclsh "$repository/tools/compare/compare.tcl" -baseline "$1/baseline_1" -baseline "$1/baseline_2" \
        -stitched "$1/stitched_1" -stitched "$1/stitched_2"
}
bars "$work/compare/plain" > "$work/compare/plain.txt" 2>&1
plain_status=$?
bars "$work/compare/geometry" > "$work/compare/geometry.txt" 2>&1
geometry_status=$?
if [ "$plain_status" -eq 0 ] && [ "$geometry_status" -eq 0 ] \
        && diff <(sed "s#$work/compare/plain/##" "$work/compare/plain.txt") \
            <(sed "s#$work/compare/geometry/##" "$work/compare/geometry.txt") > /dev/null; then
    report ok compare_reads_geometry
else
    report failed compare_reads_geometry "exit $plain_status and $geometry_status, see $work/compare"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
