#!/usr/bin/env bash
# usage: scan_wirelength.sh DATABASE [-chains N] [-scan_in PATTERN] [-scan_out PATTERN] [-latch_cells LIST] [-output FILE] [-trace FILE] [-geometry 1]
set -u
here=$(cd "$(dirname "$0")" && pwd)
if [ $# -lt 1 ] || [ ! -r "$1" ]; then
    echo "scan_wirelength: error: no readable database given" >&2
    exit 2
fi
database=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
shift
if ! command -v openroad > /dev/null; then
    echo "scan_wirelength: error: openroad is not on PATH" >&2
    exit 2
fi

options=""
for argument in "$@"; do
    options="$options {$argument}"
done
script=$(mktemp /tmp/scan_wirelength.XXXXXX.tcl)
trap 'rm -f "$script"' EXIT
cat > "$script" <<TCL
read_db {$database}
source {$here/scan_wirelength.tcl}
if {[catch {report_scan_wirelength $options} message]} {
    puts "scan_wirelength: error: \$message"
    exit 1
}
exit 0
TCL
output=$(openroad -no_init -no_splash -exit "$script" 2>&1)
status=$?
echo "$output" | grep -E '^scan_(wirelength|geometry):'
if [ $status -ne 0 ]; then
    echo "$output" | grep -E '^\[ERROR|^Error' >&2
    exit 1
fi
if ! echo "$output" | grep -q '^scan_wirelength: total '; then
    echo "scan_wirelength: error: openroad printed no total" >&2
    exit 1
fi
