#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_gating_scan_tie_se.py    Netlist with one clock gate's SE moved
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move the test enable of one clock gate off scan_en.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", required=True, help="instance name of the clock gate")
    parser.add_argument("--net", default="1'b0", help="new driver of the test enable: 1'b0 or a net of the top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.net != "1'b0" and not re.search(rf"^\s*(input|wire)\s+{re.escape(args.net)}\s*;", text, re.M):
        print(f"clock_gating_scan_tie_se: no net {args.net} in {args.netlist}")
        return 1

    # The gate's statement, with its name escaped or plain
    name = re.escape(args.gate)
    found = list(re.finditer(rf"^\s*(ICG\w+)\s+(\\{name}\s|{name}\s*\()", text, re.M))
    if len(found) != 1:
        print(f"clock_gating_scan_tie_se: {len(found)} clock gates named {args.gate}")
        return 1
    start = found[0].start()
    end = text.find(";", start)

    # A test enable tied low, as a missed scan_en connection would leave
    # it, or on another net, such as scan_mode
    statement, count = re.subn(r"\.SE\(([^()]*)\)", f".SE({args.net})", text[start:end])
    if count != 1:
        print(f"clock_gating_scan_tie_se: {args.gate} has {count} test enables")
        return 1
    if statement == text[start:end]:
        print(f"clock_gating_scan_tie_se: the test enable of {args.gate} is already {args.net}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])

    print(f"clock_gating_scan_tie_se: test enable of {found[0].group(1)} {args.gate} on {args.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
