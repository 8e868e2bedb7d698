#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_invariants.py    Bench runs of the invariant check and their verdict
# ----------------------------------------------------------------------
"""Runs a bench built with tests/invariants.sv on every run of a design
description and judges each run: it passes only when the bench exits 0,
prints BENCH PASS and no assertion has failed. The counts of judged
cycles that the checkers print are summed over all runs and shown per
invariant.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else "default"


def judge(log, status):
    """First reason for a failure, or None for a pass."""
    for line in log.splitlines():
        if "INVARIANT " in line:
            return line[line.index("INVARIANT ") + len("INVARIANT "):].strip()
    for line in log.splitlines():
        if "%Error" in line:
            return line.strip()
    if status != 0:
        return f"bench exited with {status}"
    if not re.search(r"^BENCH PASS$", log, re.MULTILINE):
        return "no BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="bench executable")
    parser.add_argument("design", help="design description with the run list")
    parser.add_argument("--out", required=True, help="folder of the run logs")
    parser.add_argument("--period", default="0.889", help="clk_core period in ns")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run may take")
    parser.add_argument("--first-failure", action="store_true", help="stop at the first failing run")
    args = parser.parse_args()

    with open(args.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    if not runs:
        print(f"FAIL  {args.design}: no runs")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Four failures are shown before the simulator stops a run.
    options = [f"+period_ns={args.period}", "+verilator+error+limit+4"]

    passed = 0
    failed = 0
    checked = {}
    start = time.time()
    for plusargs in runs:
        name = run_name(plusargs)
        command = [args.bench] + plusargs.split() + options
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            log = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired as timeout:
            log = (timeout.stdout or b"").decode(errors="replace") + "\nrun timed out\n"
            status = -1
        with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
            handle.write(log)

        for line in log.splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "CHECKED":
                checked[fields[1]] = checked.get(fields[1], 0) + int(fields[2])

        reason = judge(log, status)
        if reason is None:
            passed += 1
            print(f"PASS  {name}")
        else:
            failed += 1
            print(f"FAIL  {name}: {reason}")
            if args.first_failure:
                break

    print(f"{'Invariant':<22} {'Cycles judged':>14}")
    for name in sorted(checked):
        print(f"{name:<22} {checked[name]:>14}")
    print(f"{passed} passed, {failed} failed ({time.time() - start:.1f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
