#!/usr/bin/env python3
"""Global-route stage figures of ORFS runs, from each run's 5_1_grt.log, as a Markdown table."""

import re
import sys
from pathlib import Path

ROWS = [
    ("pin access (min)", "pin_access"),
    ("total overflow", "overflow"),
    ("setup endpoints at the start", "setup_endpoints"),
    ("setup WNS at the start (ps)", "setup_start"),
    ("setup WNS at the end (ps)", "setup_end"),
    ("setup endpoints failing at the end", "setup_left"),
    ("hold endpoints below the margin", "hold_endpoints"),
    ("hold buffers inserted", "hold_buffers"),
    ("hold WNS at the end (ps)", "hold_end"),
    ("repair_timing (min)", "repair"),
    ("stage (min)", "stage"),
    ("peak memory (GB)", "memory"),
]


def figures(log):
    text = log.read_text(errors="replace")
    found = {}
    match = re.search(r"Took (\d+) seconds: pin_access", text)
    if match:
        found["pin_access"] = f"{int(match.group(1)) / 60:.1f}"
    match = re.search(r"Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)", text, re.S)
    if match:
        found["overflow"] = match.group(3)
    setup = re.search(r"Found (\d+) endpoints with setup violations\..*?\n\s+0\* \|(.*?)\n", text, re.S)
    if setup:
        cells = [cell.strip() for cell in setup.group(2).split("|")]
        found["setup_endpoints"], found["setup_start"] = setup.group(1), cells[6]
    setup_final = re.search(r"endpoints with setup violations\..*?\n\s+final \|(.*?)\n", text, re.S)
    if setup_final:
        cells = [cell.strip() for cell in setup_final.group(1).split("|")]
        found["setup_end"], found["setup_left"] = cells[6], cells[9]
    hold = re.search(r"Found (\d+) endpoints with hold violations\.", text)
    if hold:
        found["hold_endpoints"] = hold.group(1)
        hold_final = re.search(r"endpoints with hold violations\..*?\n\s+final \|(.*?)\n", text, re.S)
        if hold_final:
            cells = [cell.strip() for cell in hold_final.group(1).split("|")]
            found["hold_end"] = cells[4]
        buffers = re.search(r"Inserted (\d+) hold buffers", text)
        found["hold_buffers"] = buffers.group(1) if buffers else "0"
    elif "No hold violations found" in text or "RSZ-0047" in text:
        found["hold_endpoints"] = "0"
        found["hold_buffers"] = "0"
    match = re.search(r"Took (\d+) seconds: repair_timing", text)
    if match:
        found["repair"] = f"{int(match.group(1)) / 60:.1f}"
    match = re.search(r"Elapsed time: (\d+):(\d+):(\d+)\[h:\]min:sec\..*?Peak memory: (\d+)KB", text)
    if match:
        hours, minutes, seconds, memory = (int(group) for group in match.groups())
        found["stage"] = f"{hours * 60 + minutes + seconds / 60:.1f}"
        found["memory"] = f"{memory / 1e6:.1f}"
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: grt_figures.py NAME=RUN_FOLDER ...")
    columns = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        log = Path(folder) / "logs/asap7/rv64_core/base/5_1_grt.log"
        if not log.exists():
            sys.exit(f"grt_figures: error: {log} not found")
        found = figures(log)
        missing = [key for _, key in ROWS if key not in found]
        if missing:
            sys.exit(f"grt_figures: error: {log} lacks {', '.join(missing)} (stage unfinished or log format changed)")
        columns.append((name, found))
    print("| figure | " + " | ".join(name for name, _ in columns) + " |")
    print("|---|" + "---|" * len(columns))
    for label, key in ROWS:
        print(f"| {label} | " + " | ".join(found[key] for _, found in columns) + " |")


if __name__ == "__main__":
    main()
