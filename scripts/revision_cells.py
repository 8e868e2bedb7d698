#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_cells.py    Tie pairs of the metal revision in a netlist
# ----------------------------------------------------------------------
"""Each bit of the revision has a TIEHI and a TIELO cell, named
u_regs.g_revision[i].u_high and u_low. Exactly one of the two drives a
net with loads, the one that the revision's bit selects, and the other
drives nothing that is read. The four loaded nets are distinct."""

import argparse
import re
import sys

BITS = 4
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def instance(text, name, master, pin):
    """(statement span, net on the output pin, or '' where it is open)"""
    escaped = re.escape(name)
    found = list(re.finditer(rf"^\s*({master}\w*)\s+(\\{escaped}\s|{escaped}\s*\()", text, re.M))
    if len(found) != 1:
        raise LookupError(f"{len(found)} instances {name} of {master}*")
    start = found[0].start()
    end = text.find(";", start)
    nets = [net for pin_name, net in CONNECTION.findall(text[start:end]) if pin_name == pin]
    if len(nets) > 1:
        raise LookupError(f"{name} has {len(nets)} pins {pin}")
    return (start, end), nets[0].strip() if nets else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--revision", type=lambda value: int(value, 0), required=True,
                        help="revision that the netlist must give, such as 0x1")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL  revision: {error}")
        return 1

    # Every connection and assignment of the netlist, with its place
    reads = {}
    for match in CONNECTION.finditer(text):
        reads.setdefault(match.group(2).strip(), []).append(match.start())
    for match in ASSIGN.finditer(text):
        reads.setdefault(match.group(2).strip(), []).append(match.start())

    def loads(net, driver):
        if not net:
            return 0
        return sum(1 for place in reads.get(net, []) if not driver[0] <= place < driver[1])

    failed = 0
    value = 0
    loaded_nets = []
    for bit in range(BITS):
        high_name = f"u_regs.g_revision[{bit}].u_high"
        low_name = f"u_regs.g_revision[{bit}].u_low"
        try:
            high_span, high_net = instance(text, high_name, "TIEHI", "H")
            low_span, low_net = instance(text, low_name, "TIELO", "L")
        except LookupError as error:
            print(f"FAIL  revision bit {bit}: {error}")
            failed += 1
            continue
        high_loads = loads(high_net, high_span)
        low_loads = loads(low_net, low_span)
        want = (args.revision >> bit) & 1
        if high_loads and low_loads:
            print(f"FAIL  revision bit {bit}: both cells are loaded ({high_net} {high_loads}, {low_net} {low_loads})")
            failed += 1
        elif not high_loads and not low_loads:
            print(f"FAIL  revision bit {bit}: neither cell is loaded")
            failed += 1
        else:
            given = 1 if high_loads else 0
            net = high_net if given else low_net
            value |= given << bit
            loaded_nets.append(net)
            cell = high_name if given else low_name
            if given != want:
                print(f"FAIL  revision bit {bit}: {cell} drives it, the revision asks for {want}")
                failed += 1
            else:
                print(f"PASS  revision bit {bit}: {given} from {cell}, net {net} with {max(high_loads, low_loads)} loads")
    if len(set(loaded_nets)) != len(loaded_nets):
        print("FAIL  revision: two bits share one net")
        failed += 1

    print(f"FIGURE revision_netlist 0x{value:x}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
