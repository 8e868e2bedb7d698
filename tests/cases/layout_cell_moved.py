#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_cell_moved.py    Layout with one logic cell moved by one site
# ----------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")

# Kit cells without logic, and the spare cells, which stay where they are
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Move the first placed logic cell of a DEF right by one site.")
    parser.add_argument("layout", help="DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--site", type=int, default=54, help="site width in DEF units")
    parser.add_argument("--record", required=True, help="file to take the name and master of the moved cell")
    args = parser.parse_args()

    moved = None
    inside = False
    with open(args.layout) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and moved is None:
                match = COMPONENT.match(line)
                if match and KIT_CELL.search(match.group(3)) and not PHYSICAL.match(match.group(3)) \
                        and not match.group(2).startswith("spare_"):
                    x = int(match.group(4))
                    line = f"{match.group(1)}{x + args.site}{match.group(5)}\n"
                    moved = (match.group(2), match.group(3), x)
            output.write(line)
    if moved is None:
        print(f"layout_cell_moved: no placed logic cell in {args.layout}")
        return 1

    name, master, x = moved
    with open(args.record, "w") as record:
        record.write(f"{name} {master}\n")
    print(f"layout_cell_moved: {name} ({master}) moved from x = {x} to {x + args.site}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
