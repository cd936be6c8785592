#!/usr/bin/env bash
# The freeze check on a small tree: passes as written, fails on a changed, new or missing file and a bad manifest
set -u
tool="$(cd "$(dirname "$0")" && pwd)/freeze.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    local want=$1 name=$2
    shift 2
    local output status
    output=$("$@" 2>&1)
    status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        passed=$((passed + 1))
    else
        echo "FAILED $name: exit $status, wanted $want"
        echo "$output" | sed 's/^/       /'
        failed=$((failed + 1))
    fi
}

fresh() {
    rm -rf "$work/tree"
    mkdir -p "$work/tree/rtl/models" "$work/tree/flow"
    echo "module a; endmodule" > "$work/tree/rtl/a.sv"
    echo "module b; endmodule" > "$work/tree/rtl/models/b.sv"
    echo "export PERIOD ?= 1000" > "$work/tree/flow/full.mk"
    python3 "$tool" --base "$work/tree" write "$work/tree/frozen.sha256" --seeds "1 2 3" rtl flow/full.mk > /dev/null
}

fresh
expect pass as_written python3 "$tool" --base "$work/tree" check "$work/tree/frozen.sha256"

fresh
echo "export PERIOD ?= 900" > "$work/tree/flow/full.mk"
expect fail changed_file python3 "$tool" --base "$work/tree" check "$work/tree/frozen.sha256"

fresh
echo "module c; endmodule" > "$work/tree/rtl/c.sv"
expect fail new_file python3 "$tool" --base "$work/tree" check "$work/tree/frozen.sha256"

fresh
rm "$work/tree/rtl/models/b.sv"
expect fail missing_file python3 "$tool" --base "$work/tree" check "$work/tree/frozen.sha256"

fresh
echo "garbage line" >> "$work/tree/frozen.sha256"
expect fail unparsed_line python3 "$tool" --base "$work/tree" check "$work/tree/frozen.sha256"

fresh
sed -i '/^seeds/d' "$work/tree/frozen.sha256"
expect fail no_seeds python3 "$tool" --base "$work/tree" check "$work/tree/frozen.sha256"

expect fail no_manifest python3 "$tool" --base "$work/tree" check "$work/tree/absent.sha256"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
