#!/usr/bin/env python3
"""Plants every active fault of the table in its own copy of the repository and fails unless its check catches it."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from xml.etree import ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from draw import read_table  # noqa: E402


def run(command, log, cwd=None, timeout=900):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"timed out after {timeout} s\n")
            return 124


def check_command(check, build, junit, jobs):
    common = ["--no-tests=error", "--output-junit", junit, "-j", str(jobs)]
    if check == "unit":
        return ["ctest", "--test-dir", build, "-L", "unit"] + common
    match = re.fullmatch(r"hand:(\w+)", check)
    if match:
        return ["ctest", "--test-dir", build, "-R", f"_{match.group(1)}$"] + common
    return None


def check_results(check, build, folder, jobs, log):
    """Runs a check and returns, for every test and every tcltest case inside it, whether it passed."""
    junit = os.path.join(folder, check.replace(":", "_") + ".xml")
    if os.path.exists(junit):
        os.remove(junit)
    run(check_command(check, build, junit, jobs), log)
    results = {}
    if not os.path.exists(junit):
        return results
    for case in ElementTree.parse(junit).getroot().iter("testcase"):
        name = case.get("name")
        results[name] = case.get("status") == "run" and case.find("failure") is None
        output = case.findtext("system-out") or ""
        for inner in re.findall(r"^\+\+\+\+ (\S+) PASSED", output, re.MULTILINE):
            results[f"{name}::{inner}"] = True
        for inner in re.findall(r"^==== (\S+) FAILED", output, re.MULTILINE):
            results[f"{name}::{inner}"] = False
    return results


def prepare(root, folder, log):
    """A fresh copy of the repository at folder/tree."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    tree = os.path.join(folder, "tree")
    shutil.copytree(root, tree, symlinks=True,
                    ignore=lambda directory, names: {"build", ".git"} if os.path.samefile(directory, root) else set())
    return tree


def build(folder, jobs, log):
    tree = os.path.join(folder, "tree")
    core = os.path.join(folder, "core")
    if run(["cmake", "-S", tree, "-B", core, "-DCMAKE_BUILD_TYPE=Release"], log) != 0:
        return None
    if run(["cmake", "--build", core, "-j", str(jobs)], log) != 0:
        return None
    return core


def plant(tree, row):
    """Applies one row's mutation. Returns an error text if its line is gone."""
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return f"{row['file']} is gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = int(row["line"])
    if number > len(lines) or lines[number - 1] != row["original"]:
        # the line may only have moved
        matches = [index for index, text in enumerate(lines, start=1) if text == row["original"]]
        if len(matches) != 1:
            return f"line {number} of {row['file']} is gone ({len(matches)} lines match its text)"
        number = matches[0]
    lines[number - 1] = row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root_default = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
    parser.add_argument("--root", default=root_default)
    parser.add_argument("--table", default=None, help="default: tests/faults/table.tsv under the root")
    parser.add_argument("--work", default=os.path.join(root_default, "build", "verify", "faults"))
    parser.add_argument("--only", action="append", default=[], metavar="ID")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    table = arguments.table or os.path.join(root, "tests", "faults", "table.tsv")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    if not os.path.exists(table):
        sys.exit(f"faults: error: no table at {table}")
    rows = read_table(table)
    active = [row for row in rows if row["status"] == "active"]
    if arguments.only:
        active = [row for row in active if row["id"] in arguments.only]
    problems = []
    for row in active:
        if check_command(row["check"], "core", "junit", 1) is None:
            problems.append(f"{row['id']}: unknown check {row['check']}")
    if not arguments.only:
        if len(active) < 3:
            problems.append(f"the table holds {len(active)} active faults, at least 3 are required")
        if not any(row["file"].endswith(".sdc") for row in active):
            problems.append("no active fault lies in constraints or flow settings")
    if problems:
        for problem in problems:
            print(f"faults: error: {problem}")
        print(f"0 passed, {len(problems)} failed")
        return 1

    # A fault counts as caught only by a test that passes on the clean tree.
    results = []
    clean = os.path.join(work, "clean")
    log = os.path.join(work, "clean.log")
    if os.path.exists(log):
        os.remove(log)
    prepare(root, clean, log)
    core = build(clean, arguments.jobs, log)
    baseline = {}
    if core is None:
        results.append(("clean", "FAILED", f"the clean tree does not build, see {log}"))
    for check in sorted({row["check"] for row in active}) if core else []:
        outcome = check_results(check, core, clean, arguments.jobs, log)
        baseline[check] = {name for name, passed in outcome.items() if passed}
        failing = sorted(name for name, passed in outcome.items() if not passed)
        if not baseline[check]:
            results.append((f"clean {check}", "FAILED", f"no test passes without a fault, so it can judge nothing, see {log}"))
            continue
        results.append((f"clean {check}", "ok", f"{len(baseline[check])} tests pass without a fault"))
        for name in failing:
            print(f"faults: clean {check}: {name} fails without a fault and is not counted")

    for row in active if all(outcome == "ok" for _, outcome, _ in results) else []:
        folder = os.path.join(work, row["id"])
        log = folder + ".log"
        if os.path.exists(log):
            os.remove(log)
        tree = prepare(root, folder, log)
        problem = plant(tree, row)
        where = f"{row['file']}:{row['line']} {row['operator']}"
        if problem:
            results.append((row["id"], "FAILED", f"{where}: {problem}, so the row must leave the table"))
            continue
        core = build(folder, arguments.jobs, log)
        if core is None:
            results.append((row["id"], "FAILED", f"{where}: does not build, so the row must leave the table"))
            continue
        outcome = check_results(row["check"], core, folder, arguments.jobs, log)
        caught = sorted(name for name in baseline[row["check"]] if not outcome.get(name, False))
        if caught:
            shown = ", ".join(caught[:3]) + (f" and {len(caught) - 3} more" if len(caught) > 3 else "")
            results.append((row["id"], "ok", f"{where}: caught by {shown}"))
        else:
            results.append((row["id"], "MISSED", f"{where}: every test of {row['check']} still passes, see {log}"))
        shutil.rmtree(os.path.join(folder, "core"), ignore_errors=True)

    for row in rows:
        if row["status"] == "equivalent":
            print(f"faults: {row['id']:<20} listed as equivalent, not run")
    for name, outcome, message in results:
        print(f"faults: {name:<20} {outcome:<7} {message}")
    passed = sum(1 for _, outcome, _ in results if outcome == "ok")
    failed = len(results) - passed
    print(f"faults: {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
