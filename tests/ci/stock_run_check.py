"""Figures of a routed run of the stock stitching, checked against the rules that a baseline run must meet.

    python3 stock_run_check.py --plan-log 3_3_place_gp.log --trace chains.trace --chains 4 \
        --grt-log 5_1_grt.log --route-log 5_2_route.log

- execute_dft_plan's report (in the global placement log) lists the expected number of chains, each with as many
  members as its header says;
- the chains traced from the routed netlist (scan_wirelength's trace) are as many, and each holds exactly the members
  of one planned chain, with no lockup element (the stock stitching places none) and no flop on two chains;
- global routing ends with no overflow, and the detailed router's last count of violations is 0.

Prints one line a check. Exit status 0 when all pass, 1 when one fails, 2 when an input is missing or cannot be read
(a line that should hold a figure and does not parse counts as unreadable).
"""
import argparse
import re
import sys

PLAN_HEADER = re.compile(r"^Scan chain '([^']+)' has (\d+) cells")
PLAN_MEMBER = re.compile(r"^  (\S+)")
OVERFLOW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$")
DRT_VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")
TRACE_COLUMNS = ["scan_in", "position", "instance", "cell", "role", "edge", "domain"]


class Unreadable(Exception):
    pass


def plain(name):
    """Instance names with the escapes of the flow's logs taken out."""
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise Unreadable(f"{path}: not a text file")


def read_plan(path):
    chains = {}
    current = None
    for line in read_lines(path):
        header = PLAN_HEADER.match(line)
        if header:
            current = header.group(1)
            if current in chains:
                raise Unreadable(f"{path}: chain {current} reported twice")
            chains[current] = (int(header.group(2)), [])
            continue
        if current is None:
            continue
        member = PLAN_MEMBER.match(line)
        if member:
            chains[current][1].append(plain(member.group(1)))
        elif line.strip():
            current = None
    if not chains:
        raise Unreadable(f"{path}: no 'Scan chain' report of execute_dft_plan")
    for name, (count, members) in chains.items():
        if count != len(members):
            raise Unreadable(f"{path}: chain {name} reports {count} cells and lists {len(members)}")
    return {name: members for name, (_, members) in chains.items()}


def read_trace(path):
    lines = read_lines(path)
    if len(lines) < 3 or lines[0] != "ladysmith_scan_trace\t1" or lines[1] != "[trace]" \
            or lines[2].split("\t") != TRACE_COLUMNS:
        raise Unreadable(f"{path}: not a version 1 scan trace with a [trace] section")
    chains = {}
    for number, line in enumerate(lines[3:], start=4):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(TRACE_COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} columns, expected {len(TRACE_COLUMNS)}")
        scan_in, position, instance, cell, role = fields[:5]
        if not position.isdigit() or role not in ("flop", "lockup", "end"):
            raise Unreadable(f"{path}:{number}: bad position or role")
        chains.setdefault(scan_in, []).append((int(position), plain(instance), cell, role))
    if not chains:
        raise Unreadable(f"{path}: no chain rows")
    return chains


def last_match(path, pattern, marker, what):
    found = None
    for number, line in enumerate(read_lines(path), start=1):
        if not marker(line):
            continue
        found = pattern.search(line)
        if found is None:
            raise Unreadable(f"{path}:{number}: {what} line does not parse: {line.strip()}")
    if found is None:
        raise Unreadable(f"{path}: no {what} line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan-log", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--route-log", required=True)
    options = parser.parse_args()

    failures = []

    def check(ok, line):
        print(("pass  " if ok else "FAIL  ") + line)
        if not ok:
            failures.append(line)

    try:
        plan = read_plan(options.plan_log)
        trace = read_trace(options.trace)
        overflow = last_match(options.grt_log, OVERFLOW, lambda line: line.startswith("Total") and " / " in line,
                              "global-route overflow 'Total'")
        violations = last_match(options.route_log, DRT_VIOLATIONS, lambda line: "DRT-0199" in line,
                                "DRT-0199 violation count")
    except Unreadable as error:
        print(f"stock_run_check: error: {error}")
        return 2

    lengths = sorted(len(members) for members in plan.values())
    check(len(plan) == options.chains,
          f"planned chains: {len(plan)} of {options.chains} expected, lengths {', '.join(map(str, lengths))}")

    planned_sets = {frozenset(members): name for name, members in plan.items()}
    seen = {}
    matched = set()
    for scan_in in sorted(trace):
        rows = sorted(trace[scan_in])
        positions = [row[0] for row in rows]
        if positions != list(range(len(rows))) or rows[-1][3] != "end":
            check(False, f"chain from {scan_in}: positions or end row out of order")
            continue
        members = [row[1] for row in rows if row[3] == "flop"]
        lockups = [row[1] for row in rows if row[3] == "lockup"]
        for member in members:
            if member in seen:
                check(False, f"{member} is on the chains from {seen[member]} and {scan_in}")
            seen[member] = scan_in
        name = planned_sets.get(frozenset(members))
        check(name is not None and not lockups,
              f"chain from {scan_in} to {rows[-1][2]}: {len(members)} flops, {len(lockups)} lockup elements, "
              + (f"the members of planned {name}" if name else "matches no planned chain"))
        if name:
            matched.add(name)
    check(len(trace) == options.chains, f"traced chains: {len(trace)} of {options.chains} expected")
    missing = sorted(set(plan) - matched)
    check(not missing, "every planned chain traced" + (f"; not traced: {', '.join(missing)}" if missing else ""))

    total = int(overflow.group(3))
    check(total == 0, f"global-route overflow {overflow.group(1)} / {overflow.group(2)} / {total} (H / V / total)")
    check(int(violations.group(1)) == 0, f"detailed-route violations at the end: {violations.group(1)}")

    print(f"stock_run_check: {'pass' if not failures else f'{len(failures)} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
