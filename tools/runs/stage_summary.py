#!/usr/bin/env python3
"""Stage times, repair counts and routing figures of one ORFS run, for run records."""

import argparse
import glob
import os
import re
import sys

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\. .*Peak memory: (\d+)KB")
SETUP_FOUND = re.compile(r"\[INFO RSZ-0094\] Found (\d+) endpoints with setup violations")
HOLD_FOUND = re.compile(r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations")
HOLD_BUFFERS = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
SETUP_BUFFERS = re.compile(r"\[INFO RSZ-0040\] Inserted (\d+) buffers")
FINAL_ROW = re.compile(r"^\s+final \|")
OVERFLOW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)")
DRT_VIOLATIONS = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)")


def fail(message):
    sys.exit(f"stage_summary: error: {message}")


def log_dir(run):
    found = glob.glob(os.path.join(run, "logs", "*", "*", "*"))
    if len(found) != 1:
        fail(f"{run}: expected one logs/PLATFORM/DESIGN/VARIANT folder, found {len(found)}")
    return found[0]


def stage_time(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = ELAPSED.match(line)
            if match:
                hours, minutes, seconds, memory = match.groups()
                total = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
                return total, int(memory) / 1024 / 1024
    return None


def repair_rows(path):
    rows = []
    with open(path, errors="replace") as handle:
        lines = handle.readlines()
    for line in lines:
        for name, pattern in (("setup endpoints", SETUP_FOUND), ("hold endpoints", HOLD_FOUND),
                              ("hold buffers", HOLD_BUFFERS), ("setup buffers", SETUP_BUFFERS),
                              ("detailed-route violations", DRT_VIOLATIONS)):
            match = pattern.search(line)
            if match:
                rows.append((name, match.group(1)))
        if FINAL_ROW.match(line):
            rows.append(("repair final row", " ".join(line.split())))
        match = OVERFLOW.match(line)
        if match:
            rows.append(("global-route overflow H/V/total", "/".join(match.groups())))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="an ORFS work folder (WORK_HOME)")
    args = parser.parse_args()

    logs = log_dir(args.run)
    names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(logs, "*.log")))
    if not names:
        fail(f"{logs}: no stage logs")

    total = 0.0
    print(f"| stage | elapsed (min) | peak memory (GB) |")
    print(f"|---|---|---|")
    unfinished = []
    for name in names:
        timing = stage_time(os.path.join(logs, name))
        stage = name[:-4]
        if timing is None:
            unfinished.append(stage)
            print(f"| {stage} | not finished | |")
            continue
        seconds, memory = timing
        total += seconds
        print(f"| {stage} | {seconds / 60:.1f} | {memory:.1f} |")
    print(f"| all finished stages | {total / 60:.1f} | |")
    print()

    for name in names:
        rows = repair_rows(os.path.join(logs, name))
        for label, value in rows:
            print(f"{name[:-4]}: {label}: {value}")

    if unfinished:
        print(f"\nstage_summary: {len(unfinished)} stage logs without an end line: {' '.join(unfinished)}",
              file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
