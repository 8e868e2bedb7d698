#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_swap.py    Layout with every third logic cell in SLVT
# ----------------------------------------------------------------------

import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\S+?)_ASAP7_75t_(R|L)(\s)")


def main():
    if len(sys.argv) != 3:
        print("usage: slvt_swap.py LAYOUT.def OUTPUT.def")
        return 1
    swapped = 0
    logic = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as output:
        for line in source:
            match = COMPONENT.match(line)
            if match and not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
                if logic % 3 == 0:
                    line = COMPONENT.sub(r"\1\2_ASAP7_75t_SL\4", line, count=1)
                    swapped += 1
                logic += 1
            output.write(line)
    print(f"slvt_swap: {swapped} of {logic} logic cells turned to SLVT")
    return 0 if swapped else 1


if __name__ == "__main__":
    sys.exit(main())
