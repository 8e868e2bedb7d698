#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grade_design.py    Design description of a speed grade
# ----------------------------------------------------------------------
"""Writes a speed grade's design description from that of the function
it builds: the clock's period and target, and the grade's constraints."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description of the function the grade builds")
    parser.add_argument("--clock", required=True, help="PORT=PERIOD_NS of the clock that the grade speeds up")
    parser.add_argument("--sdc", required=True, nargs="+", help="the grade's constraint files, from the project's root")
    args = parser.parse_args()

    port, _, period = args.clock.partition("=")
    with open(args.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        print(f"grade_design: {args.design} has {len(clocks)} clocks on port {port}", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
    design["flow"]["sdc"] = args.sdc

    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
