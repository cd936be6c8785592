#!/usr/bin/env python3
"""Draws planted faults into the fault table. Rows are only ever appended."""

import argparse
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import operators  # noqa: E402

FIRST_LINE = "# Drawn by tests/faults/draw.py, which only appends rows. Edit nothing but the status column."
COLUMNS = ["id", "file", "line", "operator", "check", "status", "original", "mutated"]
STATUSES = ("active", "equivalent")

# Each group names its files and the quick check that must catch a fault in them.
GROUPS = {
    "core": ("src/*.cpp", lambda path: "unit"),
    "tcl": ("tcl/*.tcl", lambda path: "hand:two_trees"),
    "sdc": ("tests/cases/hand/*/shift.sdc", lambda path: "hand:" + path.split("/")[3]),
}


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[0] != FIRST_LINE or lines[1].split("\t") != COLUMNS:
        sys.exit(f"draw: error: {path} does not start with the table's first line and header")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[5] not in STATUSES or not fields[2].isdigit():
            sys.exit(f"draw: error: {path}:{number}: not a valid row")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write(FIRST_LINE + "\n" + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


def candidates(root, pattern, taken):
    result = []
    for path in sorted(glob.glob(os.path.join(root, pattern))):
        relative = os.path.relpath(path, root)
        kind = operators.kind_of(relative)
        with open(path) as handle:
            for number, text in enumerate(handle.read().split("\n"), start=1):
                if (relative, number) in taken:
                    continue
                found = operators.sites(text, kind)
                if found:
                    result.append((relative, number, text, found))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))
    parser.add_argument("--table", default=None, help="default: tests/faults/table.tsv under the root")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--draw", action="append", default=[], metavar="GROUP=COUNT",
                        help=f"faults to add from a group ({', '.join(GROUPS)}), e.g. core=2")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=GLOB:CHECK",
                        help="an extra group, for trying the script on other files")
    arguments = parser.parse_args()
    table = arguments.table or os.path.join(arguments.root, "tests", "faults", "table.tsv")

    groups = dict(GROUPS)
    for spec in arguments.group:
        name, rest = spec.split("=", 1)
        pattern, check = rest.rsplit(":", 1)
        groups[name] = (pattern, lambda path, check=check: check)

    rows = read_table(table)
    taken = {(row["file"], int(row["line"])) for row in rows}

    # The generator is seeded by the seed and the rows already drawn, so every later draw is reproducible too.
    generator = random.Random(f"{arguments.seed}:{len(rows)}")
    added = []
    for spec in arguments.draw:
        name, count = spec.split("=")
        if name not in groups:
            sys.exit(f"draw: error: unknown group {name}")
        pattern, check = groups[name]
        pool = candidates(arguments.root, pattern, taken)
        if len(pool) < int(count):
            sys.exit(f"draw: error: group {name} has {len(pool)} mutable lines, {count} wanted")
        for _ in range(int(count)):
            path, number, text, found = generator.choice(pool)
            pool = [entry for entry in pool if (entry[0], entry[1]) != (path, number)]
            operator = generator.choice(sorted({site[0] for site in found}))
            _, start, stop, replacement = generator.choice([site for site in found if site[0] == operator])
            row = {
                "id": f"F{len(rows) + len(added) + 1:03d}",
                "file": path,
                "line": number,
                "operator": operator,
                "check": check(path),
                "status": "active",
                "original": text,
                "mutated": operators.apply(text, start, stop, replacement),
            }
            taken.add((path, number))
            added.append(row)

    write_table(table, rows + added)
    for row in added:
        print(f"{row['id']}  {row['file']}:{row['line']}  {row['operator']}  ({row['check']})")
        print(f"      - {row['original'].strip()}")
        print(f"      + {row['mutated'].strip()}")


if __name__ == "__main__":
    main()
