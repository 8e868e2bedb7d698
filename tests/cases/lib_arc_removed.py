#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lib_arc_removed.py    Timing model without the setup arc of sts_ready
# ----------------------------------------------------------------------

import re
import sys

PIN = "sts_ready"
PIN_START = re.compile(r'^\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(PIN))
TIMING_START = re.compile(r"^\s*timing\s*\(")
SETUP = re.compile(r"^\s*timing_type\s*:\s*setup_rising\s*;")


def depth_change(line):
    return line.count("{") - line.count("}")


def main():
    if len(sys.argv) != 3:
        print("usage: lib_arc_removed.py MODEL.lib OUTPUT.lib")
        return 1
    with open(sys.argv[1]) as source:
        lines = source.readlines()

    kept = []
    removed = 0
    pin_depth = 0
    number = 0
    while number < len(lines):
        line = lines[number]
        if pin_depth == 0 and PIN_START.match(line):
            pin_depth = depth_change(line)
            kept.append(line)
            number += 1
            continue

        # A timing group of the pin, kept unless it is the setup arc
        if pin_depth > 0 and TIMING_START.match(line):
            group = []
            depth = 0
            while number < len(lines):
                group.append(lines[number])
                depth += depth_change(lines[number])
                number += 1
                if depth == 0:
                    break
            if any(SETUP.match(entry) for entry in group):
                removed += 1
            else:
                kept.extend(group)
            continue

        if pin_depth > 0:
            pin_depth += depth_change(line)
        kept.append(line)
        number += 1

    if not removed:
        print("lib_arc_removed.py: no setup arc of %s in %s" % (PIN, sys.argv[1]))
        return 1
    with open(sys.argv[2], "w") as output:
        output.writelines(kept)
    return 0


if __name__ == "__main__":
    sys.exit(main())
