#!/usr/bin/env bash
# run_stamp.py on a fake ORFS work folder, and the pinned stitcher target on a commit that does not exist
set -u
here=$(cd "$(dirname "$0")" && pwd)
repository=$(cd "$here/.." && pwd)
tool=$here/run_stamp.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
    local name=$1
    shift
    if "$@"; then
        passed=$((passed + 1))
    else
        echo "FAILED $name"
        [ -f "$work/last.log" ] && sed 's/^/       /' "$work/last.log"
        failed=$((failed + 1))
    fi
}

# Runs the stamp on the work folder with the block's inputs and its route settings
stamp() {
    python3 "$tool" "$work/run" --input "$work/block/rtl" --input "$work/block/flow" \
        --route-input "$work/block/flow/route.mk" --setting 'seed 1' "$@" > "$work/last.log" 2>&1
}

stages=(
    results/asap7/top/base/1_synth.v
    results/asap7/top/base/2_floorplan.odb
    results/asap7/top/base/3_place.odb
    results/asap7/top/base/4_cts.odb
    results/asap7/top/base/5_1_grt.odb
    results/asap7/top/base/5_route.odb
    results/asap7/top/base/6_final.odb
    results/asap7/top/base/50_notes.txt
    logs/asap7/top/base/3_3_place_gp.log
    logs/asap7/top/base/4_1_cts.log
    logs/asap7/top/base/5_1_grt.log
    logs/asap7/top/base/6_report.log
    reports/asap7/top/base/4_cts_final.rpt
    reports/asap7/top/base/5_route_drc.rpt
    reports/asap7/top/base/6_finish.rpt
    objects/asap7/top/base/5_keep.txt
)

route_stages=(
    results/asap7/top/base/5_1_grt.odb
    results/asap7/top/base/5_route.odb
    results/asap7/top/base/6_final.odb
    logs/asap7/top/base/5_1_grt.log
    logs/asap7/top/base/6_report.log
    reports/asap7/top/base/5_route_drc.rpt
    reports/asap7/top/base/6_finish.rpt
)

fresh_block() {
    rm -rf "$work/block" "$work/run"
    mkdir -p "$work/block/rtl" "$work/block/flow"
    echo "module top; endmodule" > "$work/block/rtl/top.sv"
    echo "export PLACE_DENSITY ?= 0.65" > "$work/block/flow/config.mk"
    echo "export ROUTING_LAYER_ADJUSTMENT ?= 0.10" > "$work/block/flow/route.mk"
}

# A stamped folder holding every stage
finished_run() {
    fresh_block
    stamp
    local path
    for path in "${stages[@]}"; do
        mkdir -p "$work/run/$(dirname "$path")"
        echo "$path" > "$work/run/$path"
    done
}

present() {
    local path
    for path in "$@"; do
        if [ ! -f "$work/run/$path" ]; then
            echo "       missing $path" >> "$work/last.log"
            return 1
        fi
    done
}

absent() {
    local path
    for path in "$@"; do
        if [ -e "$work/run/$path" ]; then
            echo "       still there: $path" >> "$work/last.log"
            return 1
        fi
    done
}

# The folder holds the stamp and nothing else
emptied() {
    [ "$(cd "$work/run" && find . -type f | sort)" = "./ladysmith.stamp" ]
}

kept_stages() {
    local path
    for path in "${stages[@]}"; do
        if [[ " ${route_stages[*]} " != *" $path "* ]]; then
            echo "$path"
        fi
    done
}

# unchanged inputs
finished_run
stamp
check unchanged_status [ $? -eq 0 ]
check unchanged_kept present "${stages[@]}"
check unchanged_message grep -q 'kept, inputs unchanged' "$work/last.log"

# a changed input
finished_run
echo "export PLACE_DENSITY ?= 0.60" > "$work/block/flow/config.mk"
stamp
check changed_input_status [ $? -eq 0 ]
check changed_input_emptied emptied

finished_run
echo "// comment" >> "$work/block/rtl/top.sv"
stamp
check changed_rtl_emptied emptied

# a changed setting
finished_run
python3 "$tool" "$work/run" --input "$work/block/rtl" --input "$work/block/flow" \
    --route-input "$work/block/flow/route.mk" --setting 'seed 2' > "$work/last.log" 2>&1
check changed_setting_emptied emptied

# a changed route input, which lies under an input folder
finished_run
echo "export ROUTING_LAYER_ADJUSTMENT ?= 0.20" > "$work/block/flow/route.mk"
stamp
check route_changed_status [ $? -eq 0 ]
check route_changed_dropped absent "${route_stages[@]}"
mapfile -t earlier < <(kept_stages)
check route_changed_kept present "${earlier[@]}"
check route_changed_stamp present ladysmith.stamp
stamp
check route_changed_then_kept present "${earlier[@]}"
check route_changed_then_message grep -q 'kept, inputs unchanged' "$work/last.log"

# a route input added where there was none
fresh_block
rm "$work/block/flow/route.mk"
stamp
check route_absent_status [ $? -eq 0 ]
for path in "${stages[@]}"; do
    mkdir -p "$work/run/$(dirname "$path")"
    echo "$path" > "$work/run/$path"
done
stamp
check route_absent_kept present "${stages[@]}"
echo "export ROUTING_LAYER_ADJUSTMENT ?= 0.10" > "$work/block/flow/route.mk"
stamp
check route_added_dropped absent "${route_stages[@]}"
check route_added_kept present "${earlier[@]}"

# a route input that is given apart from the input folders and does not exist
fresh_block
python3 "$tool" "$work/run" --input "$work/block/rtl" --route-input "$work/nowhere/route.mk" > "$work/last.log" 2>&1
check route_missing_status [ $? -eq 0 ]
check route_missing_stamped present ladysmith.stamp

# forced
finished_run
stamp --force
check force_status [ $? -eq 0 ]
check force_emptied emptied

# a stage stopped midway
finished_run
rm "$work/run/logs/asap7/top/base/4_1_cts.log" "$work/run/results/asap7/top/base/4_cts.odb"
echo partial > "$work/run/logs/asap7/top/base/4_1_cts.tmp.log"
echo partial > "$work/run/results/asap7/top/base/4_1_cts.odb"
echo partial > "$work/run/results/asap7/top/base/4_1_cts_unbuffered.v"
echo done > "$work/run/results/asap7/top/base/4_2_cts.odb"
stamp
check partial_status [ $? -eq 0 ]
check partial_dropped absent logs/asap7/top/base/4_1_cts.tmp.log results/asap7/top/base/4_1_cts.odb \
    results/asap7/top/base/4_1_cts_unbuffered.v
check partial_kept present results/asap7/top/base/3_place.odb results/asap7/top/base/4_2_cts.odb \
    logs/asap7/top/base/3_3_place_gp.log
check partial_message grep -q '4_1_cts had not finished' "$work/last.log"

# a temporary log beside a finished one leaves the results
finished_run
echo partial > "$work/run/logs/asap7/top/base/3_3_place_gp.tmp.log"
echo done > "$work/run/results/asap7/top/base/3_3_place_gp.odb"
stamp
check finished_step_kept present results/asap7/top/base/3_3_place_gp.odb logs/asap7/top/base/3_3_place_gp.log
check finished_step_tmp_dropped absent logs/asap7/top/base/3_3_place_gp.tmp.log

# an input folder that does not exist
finished_run
python3 "$tool" "$work/run" --input "$work/block/no_such" > "$work/last.log" 2>&1
check missing_input_fails [ $? -ne 0 ]
check missing_input_named grep -q 'no_such' "$work/last.log"
check missing_input_untouched present "${stages[@]}"

# the pinned stitcher of a commit that does not exist
mkdir -p "$work/flow_build"
make --no-print-directory -C "$repository" stitcher-pinned STITCHER_REV=nosuchrev FLOW_BUILD="$work/flow_build" \
    > "$work/last.log" 2>&1
check pinned_unknown_fails [ $? -ne 0 ]
check pinned_unknown_message grep -q "STITCHER_REV 'nosuchrev' is not a commit" "$work/last.log"
check pinned_unknown_nothing_made [ -z "$(ls -A "$work/flow_build")" ]

make --no-print-directory -C "$repository" stitcher-pinned STITCHER_REV= FLOW_BUILD="$work/flow_build" \
    > "$work/last.log" 2>&1
check pinned_empty_fails [ $? -ne 0 ]
check pinned_empty_nothing_made [ -z "$(ls -A "$work/flow_build")" ]

# full-size flows: global routing outside the route lock, everything after it inside
for target in baseline-full release-stitched-2; do
    make -n --no-print-directory -C "$repository" $target SEED=3 FLOW_BUILD="$work/flow_build" > "$work/last.log" 2>&1
    check ${target}_dry_run [ $? -eq 0 ]
    check ${target}_grt_unlocked grep -q '^make .* grt$' "$work/last.log"
    check ${target}_finish_locked grep -q "^flock $work/flow_build/detailed_route.lock make .* finish$" "$work/last.log"
    check ${target}_one_lock [ "$(grep -c '^flock' "$work/last.log")" -eq 1 ]
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
