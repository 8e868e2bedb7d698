#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_gating_scan_tie_se.py    Netlist with one clock gate's SE tied low
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie the test enable of one clock gate low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", required=True, help="instance name of the clock gate")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The gate's statement, with its name escaped or plain
    name = re.escape(args.gate)
    found = list(re.finditer(rf"^\s*(ICG\w+)\s+(\\{name}\s|{name}\s*\()", text, re.M))
    if len(found) != 1:
        print(f"clock_gating_scan_tie_se: {len(found)} clock gates named {args.gate}")
        return 1
    start = found[0].start()
    end = text.find(";", start)

    # A test enable tied low, as a missed scan_en connection would leave it
    statement, count = re.subn(r"\.SE\(([^()]*)\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        print(f"clock_gating_scan_tie_se: {args.gate} has {count} test enables")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])

    print(f"clock_gating_scan_tie_se: test enable of {found[0].group(1)} {args.gate} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
