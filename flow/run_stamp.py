#!/usr/bin/env python3
"""Keep or clear an ORFS work folder by the content of its inputs.

A run is kept when the stamp in its work folder matches the hash of its inputs (the files under the given paths, the
make settings and the tool versions). Its files are then touched in their own order, so that ORFS's make, which goes
by dates, resumes after the last stage that finished. Any other folder is emptied and stamped anew.

Route inputs (--route-input) bear only on routing and what follows it. They are hashed apart from the rest, and left
out of the rest where they lie under an input folder. When only they change, the stages from global routing on
(ORFS's 5_* and 6_* results, logs and reports) are dropped and every earlier stage is kept.
"""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time

STAMP = "ladysmith.stamp"


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"run_stamp: cannot read the version of {command[0]}: {error}")
        versions.append(result.stdout.strip())
    return versions


def input_hash(paths, settings, excluded=(), versions=True):
    digest = hashlib.sha256()
    excluded = {os.path.abspath(path) for path in excluded}
    for root in sorted(paths):
        if not os.path.exists(root):
            sys.exit(f"run_stamp: input {root} does not exist")
        files = [root] if os.path.isfile(root) else sorted(
            os.path.join(folder, name)
            for folder, _, names in os.walk(root)
            if "__pycache__" not in folder
            for name in names)
        for path in files:
            if os.path.abspath(path) in excluded:
                continue
            digest.update(os.path.relpath(path, os.path.dirname(root)).encode() + b"\0")
            with open(path, "rb") as handle:
                digest.update(hashlib.sha256(handle.read()).digest())
    for line in settings + (tool_versions() if versions else []):
        digest.update(line.encode() + b"\0")
    return digest.hexdigest()


ROUTE_STAGES = ("5_", "6_")


def drop_route_stages(work):
    """Remove what the stages from global routing on wrote, so that ORFS runs them again."""
    dropped = 0
    for kind in ("results", "logs", "reports"):
        for folder, _, names in os.walk(os.path.join(work, kind)):
            for name in names:
                if name.startswith(ROUTE_STAGES):
                    os.remove(os.path.join(folder, name))
                    dropped += 1
    return dropped


def read_stamp(path):
    """The stamp's two hashes: every input but the route inputs, then the route inputs."""
    if not os.path.exists(path):
        return None, None
    lines = open(path).read().split()
    return (lines[0] if lines else None), (lines[1] if len(lines) > 1 else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--route-input", action="append", default=[],
                        help="a file that bears only on routing and later stages; it need not exist")
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--force", action="store_true", help="empty the folder whatever its stamp")
    args = parser.parse_args()

    stamp = input_hash(args.input, args.setting, excluded=args.route_input)
    route_files = [path for path in args.route_input if os.path.exists(path)]
    route_stamp = input_hash(route_files, ["route inputs " + " ".join(
        os.path.basename(path) for path in sorted(route_files))], versions=False)
    stamp_path = os.path.join(args.work, STAMP)
    previous, previous_route = read_stamp(stamp_path)

    if previous == stamp and previous_route != route_stamp and not args.force:
        dropped = drop_route_stages(args.work)
        with open(stamp_path, "w") as handle:
            handle.write(stamp + "\n" + route_stamp + "\n")
        print(f"run_stamp: route inputs changed, {dropped} files of the stages from global routing on dropped")
        previous_route = route_stamp

    if previous == stamp and previous_route == route_stamp and not args.force:
        # A stage stopped midway has its log still under the temporary name, and whatever result it wrote is dropped.
        for folder, _, names in os.walk(os.path.join(args.work, "logs")):
            for name in names:
                if not name.endswith(".tmp.log"):
                    continue
                step = name[:-len(".tmp.log")]
                os.remove(os.path.join(folder, name))
                if os.path.exists(os.path.join(folder, step + ".log")):
                    continue
                results = os.path.join(args.work, "results", os.path.relpath(folder, os.path.join(args.work, "logs")))
                for result in os.listdir(results) if os.path.isdir(results) else []:
                    if result.startswith(step + ".") or result.startswith(step + "_"):
                        os.remove(os.path.join(results, result))
                print(f"run_stamp: {step} had not finished, its partial results are dropped")

        # Newer than every input, older to newer as before
        entries = []
        for folder, _, names in os.walk(args.work):
            for name in names:
                path = os.path.join(folder, name)
                if not os.path.islink(path):
                    entries.append((os.stat(path).st_mtime_ns, path))
        start = time.time_ns()
        for index, (_, path) in enumerate(sorted(entries)):
            moment = start + index * 1_000_000
            os.utime(path, ns=(moment, moment))
        print(f"run_stamp: {args.work} kept, inputs unchanged ({len(entries)} files)")
        return

    if os.path.exists(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n" + route_stamp + "\n")
    reason = "forced" if args.force and previous == stamp else "new" if previous is None else "inputs changed"
    print(f"run_stamp: {args.work} emptied ({reason})")


if __name__ == "__main__":
    main()
