#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_bit0_low.py    Netlist with revision bit 0 moved to TIELO
# ----------------------------------------------------------------------

import argparse
import re
import sys

HIGH = "u_regs.g_revision[0].u_high"
LOW = "u_regs.g_revision[0].u_low"


def statement(text, name, master, pin):
    """(start, end, net) of the instance's statement, with its name
    escaped or plain, and the net on its output pin."""
    escaped = re.escape(name)
    found = list(re.finditer(rf"^\s*({master}\w*)\s+(\\{escaped}\s|{escaped}\s*\()", text, re.M))
    if len(found) != 1:
        raise LookupError(f"{len(found)} instances {name} of {master}*")
    start = found[0].start()
    end = text.find(";", start)
    pins = re.findall(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if len(pins) > 1:
        raise LookupError(f"{name} has {len(pins)} pins {pin}")
    return start, end, pins[0] if pins else ""


def main():
    parser = argparse.ArgumentParser(description="Move revision bit 0's net from its TIEHI to its TIELO.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    try:
        high_start, high_end, high_net = statement(text, HIGH, "TIEHI", "H")
        low_start, low_end, low_net = statement(text, LOW, "TIELO", "L")
    except LookupError as error:
        print(f"revision_bit0_low: {error}")
        return 1

    # The two output pins trade nets, as a metal change would rewire them:
    # the bit's net now comes from TIELO, and TIEHI drives the unloaded one.
    edits = sorted([(high_start, high_end, "H", low_net), (low_start, low_end, "L", high_net)])
    pieces = []
    last = 0
    for start, end, pin, net in edits:
        edited, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
        if count == 0:
            opening = text.index("(", start) - start + 1
            edited = edited[:opening] + f".{pin}({net})" + edited[opening:]
        pieces += [text[last:start], edited]
        last = end
    pieces.append(text[last:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))

    print(f"revision_bit0_low: net {high_net.strip()} moved from {HIGH} to {LOW}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
