#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_pin_removed.py    Abstract LEF with the sts_ready pin left out
# ----------------------------------------------------------------------

import sys

PIN = "sts_ready"


def main():
    if len(sys.argv) != 3:
        print("usage: lef_pin_removed.py ABSTRACT.lef OUTPUT.lef")
        return 1
    removed = False
    inside = False
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as output:
        for line in source:
            words = line.split()
            if words[:2] == ["PIN", PIN]:
                inside = True
            if not inside:
                output.write(line)
            if inside and words[:2] == ["END", PIN]:
                inside = False
                removed = True
    if not removed:
        print("lef_pin_removed.py: no pin %s in %s" % (PIN, sys.argv[1]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
