#!/usr/bin/env python3
# ----------------------------------------------------------------------
# figure_slvt.py    SLVT share of the cells of a netlist or DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Taps, fillers and decaps carry no logic and stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def def_masters(lines):
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)
    raise ValueError("no COMPONENTS section")


def verilog_masters(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a layout.")
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, required=True, help="largest share allowed, in percent")
    args = parser.parse_args()

    try:
        with open(args.layout) as handle:
            lines = handle.readlines()
        masters = list(def_masters(lines) if args.layout.endswith(".def") else verilog_masters(lines))
    except (OSError, ValueError) as error:
        print(f"FAIL  slvt: cannot read {args.layout}: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master in masters:
        match = FLAVOR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL  slvt: {args.layout} holds no standard cells")
        return 1

    share = 100.0 * counts["SL"] / cells
    print(f"slvt: {cells} cells, {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT, {counts['SRAM']} SRAM")
    print(f"FIGURE slvt_pct {share:.1f}")
    if share > args.limit:
        print(f"FAIL  slvt: {share:.1f}% of the cells are SLVT, above the limit of {args.limit:g}%")
        return 1
    print(f"PASS  slvt: {share:.1f}% within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
