#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_lockstep.py    Runs and verdict of the lockstep bench
# ----------------------------------------------------------------------
"""A run passes only when the bench exits 0 with BENCH PASS and a
lockstep summary that counts compared bits and edges, with no mismatch
and, unless the gate checks are off, no gate failure. The runs together
must hold status back-pressure and a reset of each domain alone and in
traffic, with a macro access within ACCESS_EDGES core edges of the
domain's first edge out of reset."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# An access at the second core edge out of reset is the earliest that a
# registered enable allows.
ACCESS_EDGES = 1

SUMMARY = re.compile(r"^LOCKSTEP SUMMARY " + " ".join(
    rf"{field} (?P<{field}>\S+)" for field in
    ("core_bits", "ring_bits", "macro_bits", "pins", "core_edges", "ring_edges",
     "mismatches", "mismatch_cycles", "gates", "failed_pins")) + r"$", re.M)
PIN = re.compile(r"^LOCKSTEP PIN (\S+) (\d+) (\d+) (\d+)$", re.M)
RESET = re.compile(r"^LOCKSTEP RESET (clk_core|clk_ring) (\d+) (\d+) ([01]) ([01]) (\d+)((?: \S+)*)$", re.M)
STALLED = re.compile(r"^LOCKSTEP STALLED (\d+)$", re.M)


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else "default"


def run(bench, plusargs, options, timeout):
    command = [bench] + plusargs.split() + options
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


def judge(log, status, gates_on):
    """(reason or None, summary fields)"""
    summary = SUMMARY.search(log)
    fields = summary.groupdict() if summary else {}
    for line in log.splitlines():
        if line.startswith("LOCKSTEP MISMATCH "):
            return line[len("LOCKSTEP MISMATCH "):], fields
    if gates_on:
        for line in log.splitlines():
            if line.startswith("LOCKSTEP GATE "):
                return line[len("LOCKSTEP GATE "):], fields
    for line in log.splitlines():
        if "%Error" in line or "ERROR edge" in line:
            return line.strip(), fields
    if status != 0:
        return f"bench exited with {status}", fields
    if not re.search(r"^BENCH PASS$", log, re.M):
        return "no BENCH PASS", fields
    if not summary:
        return "no lockstep summary", fields
    numbers = {key: int(value) for key, value in fields.items() if key != "gates"}
    if numbers["core_bits"] == 0 or numbers["ring_bits"] == 0 or numbers["macro_bits"] == 0:
        return "no register or macro bit compared", fields
    if numbers["core_edges"] == 0 or numbers["ring_edges"] == 0:
        return "no clock edge seen", fields
    if numbers["mismatches"] != 0:
        return f"{numbers['mismatches']} mismatches", fields
    if fields["gates"] != ("on" if gates_on else "off"):
        return f"gate checks {fields['gates']}", fields
    if len(PIN.findall(log)) != numbers["pins"] or numbers["pins"] == 0:
        return f"{len(PIN.findall(log))} pin records for {numbers['pins']} macro clock pins", fields
    if gates_on and numbers["failed_pins"] != 0:
        return f"{numbers['failed_pins']} macro clock pins fail their gate check", fields
    return None, fields


def read_run(folder, name):
    """Log and exit status of a run made outside this script."""
    try:
        with open(os.path.join(folder, f"{name}.log")) as handle:
            log = handle.read()
        with open(os.path.join(folder, f"{name}.status")) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError) as error:
        return f"no finished run: {error}\n", -1
    return log, status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description with the run list")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--bench", help="bench executable, run here")
    source.add_argument("--logs", help="folder of NAME.log and NAME.status of runs made elsewhere")
    parser.add_argument("--out", help="folder of the run logs, with --bench")
    parser.add_argument("--run", action="append", default=[], help="plusargs of an extra run")
    parser.add_argument("--list", action="store_true", help="print each run's plusargs and stop")
    parser.add_argument("--period", default="0.889", help="clk_core period in ns")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--figures", default="workload", help="run that gives the gated edge figures, or none")
    parser.add_argument("--no-gates", action="store_true", help="compare only, for an RTL without macro gates")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            runs = json.load(handle)["bench"]["plusargs"] + args.run
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {args.design}: {error}")
        return 1
    names = [run_name(plusargs) for plusargs in runs]
    if not runs or len(set(names)) != len(names):
        print(f"FAIL  {args.design}: no runs, or two runs of one name")
        return 1
    if args.list:
        for plusargs in runs:
            print(plusargs)
        return 0
    if not args.bench and not args.logs:
        print("FAIL  lockstep: neither a bench to run nor the logs of runs")
        return 1

    # Runs side by side, or their logs
    start = time.time()
    elapsed = ""
    if args.bench:
        if not args.out:
            print("FAIL  lockstep: --bench needs --out")
            return 1
        os.makedirs(args.out, exist_ok=True)
        options = [f"+period_ns={args.period}", "+verilator+error+limit+4"]
        if args.no_gates:
            options.append("+lockstep_no_gates")
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(lambda plusargs: run(args.bench, plusargs, options, args.timeout), runs))
        for name, (log, _) in zip(names, results):
            with open(os.path.join(args.out, f"{name}.log"), "w") as handle:
                handle.write(log)
        elapsed = f" ({time.time() - start:.1f} s)"
    else:
        results = [read_run(args.logs, name) for name in names]

    # Verdict of each run
    passed = 0
    failed = 0
    logs = {}
    good = set()
    for name, (log, status) in zip(names, results):
        logs[name] = log
        reason, fields = judge(log, status, not args.no_gates)
        if reason is None:
            passed += 1
            good.add(name)
            bits = int(fields["core_bits"]) + int(fields["ring_bits"]) + int(fields["macro_bits"])
            print(f"PASS  {name}: {bits} bits compared on {fields['core_edges']} core and "
                  f"{fields['ring_edges']} ring edges, {fields['pins']} macro clock pins")
        else:
            failed += 1
            print(f"FAIL  {name}: {reason}")

    # Gated edges of each macro clock pin, from a run that went to its end
    figures = PIN.findall(logs[args.figures]) if args.figures in good else []
    if args.figures != "none" and args.figures in good and not figures:
        print(f"FAIL  gated edges: no pin records in run {args.figures}")
        failed += 1
    for pin, edges, cycles, _ in figures:
        share = int(edges) / int(cycles) if int(cycles) else 0.0
        print(f"FIGURE gated_edges {pin} {edges} {cycles} {share:.3f}")

    # Resets and back-pressure that the runs hold, judged on passing runs
    if failed:
        print(f"{passed} passed, {failed} failed{elapsed}; resets and back-pressure not judged")
        return 1
    print(f"{'Run':<14} {'Reset':<9} {'Core edges':>16} {'Traffic':>8} {'Other':>6} {'Access':>7}  Pins accessed")
    covered = {"clk_core": None, "clk_ring": None}
    answer = {"0": "no", "1": "yes"}
    for name in names:
        for clock, first, last, traffic, other, distance, pins in RESET.findall(logs[name]):
            print(f"{name:<14} {clock:<9} {first + ' to ' + last:>16} {answer[traffic]:>8} {answer[other]:>6} "
                  f"{distance:>7} {pins.strip()}")
            if traffic == "1" and other == "0" and int(distance) <= ACCESS_EDGES and covered[clock] is None:
                covered[clock] = f"run {name}, reset ending at core edge {last}, access {distance} edge after"
    for clock, where in covered.items():
        if where:
            print(f"PASS  {clock} reset alone in traffic: {where}")
        else:
            print(f"FAIL  {clock} reset alone in traffic: no run resets the domain alone in traffic "
                  f"with a macro access within {ACCESS_EDGES} edge of its release")
            failed += 1
    stalls = [(name, int(match)) for name in names for match in STALLED.findall(logs[name])]
    stalled = [(name, count) for name, count in stalls if count > 0]
    if stalled:
        print("PASS  back-pressure: " + ", ".join(f"{name} {count}" for name, count in stalled) + " stalled edges")
    else:
        print("FAIL  back-pressure: no run stalls the status stream")
        failed += 1

    print(f"{passed} passed, {failed} failed{elapsed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
