#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_bit0_constant.py    Netlist whose revision bit 0 is a constant
# ----------------------------------------------------------------------

import argparse
import re
import sys

HIGH = "u_regs.g_revision[0].u_high"


def main():
    parser = argparse.ArgumentParser(description="Tie the loads of revision bit 0 to 1, cells kept.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    escaped = re.escape(HIGH)
    found = list(re.finditer(rf"^\s*(TIEHI\w*)\s+(\\{escaped}\s|{escaped}\s*\()", text, re.M))
    if len(found) != 1:
        print(f"revision_bit0_constant: {len(found)} instances {HIGH}")
        return 1
    start = found[0].start()
    end = text.find(";", start)
    nets = re.findall(r"\.H\(\s*([^()]*?)\s*\)", text[start:end])
    if len(nets) != 1 or not nets[0]:
        print(f"revision_bit0_constant: {HIGH} drives no net")
        return 1

    # Every load reads the constant, as synthesis would leave it had it
    # folded the tie cell's value into the read logic, and both cells stay.
    load = re.compile(r"(\.\w+\()\s*" + re.escape(nets[0]) + r"\s*\)")
    before, count_before = load.subn(r"\g<1>1'b1)", text[:start])
    after, count_after = load.subn(r"\g<1>1'b1)", text[end:])
    if count_before + count_after == 0:
        print(f"revision_bit0_constant: net {nets[0]} has no loads")
        return 1
    with open(args.output, "w") as handle:
        handle.write(before + text[start:end] + after)

    print(f"revision_bit0_constant: {count_before + count_after} loads of net {nets[0]} tied to 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
