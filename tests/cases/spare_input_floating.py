#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_input_floating.py    Layout with one spare input left floating
# ----------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Take one spare input off its tie net.")
    parser.add_argument("layout", help="DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--pin", default="spare_6_4_nand2_0/A", help="instance/pin")
    args = parser.parse_args()

    instance, pin = args.pin.split("/")
    connection = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s?")
    removed = 0
    inside = False
    with open(args.layout) as source, open(args.output, "w") as output:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside and instance in line:
                line, count = connection.subn("", line)
                removed += count
            output.write(line)
    if removed != 1:
        print(f"spare_input_floating: {args.pin} is on {removed} nets of {args.layout}, not on one")
        return 1
    print(f"spare_input_floating: {args.pin} taken off its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
