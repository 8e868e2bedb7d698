#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_bench.py    Bench runs of a design description and their verdict
# ----------------------------------------------------------------------
"""Builds the bench of a design description with Verilator, as sign-off's
bench check does, runs it on every run of the description (or those that
--only names) and judges each run. A run passes only when the bench
exits 0, prints BENCH PASS and reports no error. A failing run prints a
FAIL line for each error that the bench reports, so that a case can name
the reasons it expects.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ERROR = re.compile(r"^ERROR edge (-?\d+) \(ring slot -?\d+\): (.*)$")


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else "default"


def build(design, kit, folder, threads):
    """Path of the bench executable, or the reason it was not built."""
    bench = design["bench"]
    files = design["files"] + kit + bench["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return None, "missing " + " ".join(missing)
    obj = os.path.join(folder, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O1", "-j", str(threads),
               "--top-module", bench["top"], "-Mdir", obj] + files
    with open(os.path.join(folder, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"verilator: {error}"
    executable = os.path.join(obj, "V" + bench["top"])
    if result.returncode != 0 or not os.access(executable, os.X_OK):
        return None, f"verilator exited with {result.returncode}, see {folder}/build.log"
    return executable, None


def run(executable, plusargs, period, timeout):
    command = [executable] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        return result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        return output + "\nrun timed out\n", -1
    except OSError as error:
        return f"cannot start the bench: {error}\n", -1


def judge(log, status):
    """Reasons of a failure, none for a pass."""
    reasons = []
    for line in log.splitlines():
        match = ERROR.match(line)
        if match:
            reasons.append(f"edge {match.group(1)}: {match.group(2)}")
        elif "%Error" in line:
            reasons.append(line.strip())
    if reasons:
        return reasons
    if status != 0:
        return [f"bench exited with {status}"]
    if not re.search(r"^BENCH PASS$", log, re.MULTILINE):
        return ["no BENCH PASS"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description with the bench and its runs")
    parser.add_argument("--out", required=True, help="folder of the build and the run logs")
    parser.add_argument("--kit", action="append", default=[], help="model file of the kit cells that the RTL names")
    parser.add_argument("--only", action="append", default=[], help="name of a run to make, else all")
    parser.add_argument("--period", default="0.889", help="clk_core period in ns")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--threads", type=int, default=4, help="build jobs and runs side by side")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        runs = design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {args.design}: {error}")
        return 1
    names = [run_name(plusargs) for plusargs in runs]
    unknown = sorted(set(args.only) - set(names))
    if not runs or unknown:
        print(f"FAIL  {args.design}: no runs, or none named {' '.join(unknown)}")
        return 1
    chosen = [(name, plusargs) for name, plusargs in zip(names, runs) if not args.only or name in args.only]

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    executable, reason = build(design, args.kit, args.out, args.threads)
    if reason:
        print(f"FAIL  bench: {reason}")
        return 1

    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        results = list(pool.map(lambda item: run(executable, item[1], args.period, args.timeout), chosen))

    passed = 0
    failed = 0
    for (name, _), (log, status) in zip(chosen, results):
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(log)
        reasons = judge(log, status)
        if reasons:
            failed += 1
            for reason in reasons:
                print(f"FAIL  {name}: {reason}")
        else:
            passed += 1
            summary = [line for line in log.splitlines() if line.startswith(f"{name}: ")]
            print(f"PASS  {name}" + (f": {summary[-1][len(name) + 2:]}" if summary else ""))

    print(f"{passed} passed, {failed} failed ({time.time() - start:.1f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
