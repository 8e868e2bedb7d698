#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_cut_link.py    Stitched netlist with one scan link cut
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Cut the scan input of the middle flop of one chain.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    instances, assigns = scan_chains.read_netlist(args.netlist)
    flops = scan_chains.trace(instances, assigns)[args.chain]["flops"]
    if not flops:
        print(f"scan_cut_link: chain {args.chain} has no flops to cut")
        return 1
    victim = flops[len(flops) // 2]

    # The victim's scan input is left open, as a broken wire would leave it.
    with open(args.netlist) as handle:
        text = handle.read()
    start = text.find(f" {victim} ")
    end = text.find(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    if count != 1:
        print(f"scan_cut_link: {victim} has {count} scan inputs")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])

    print(f"scan_cut_link: chain {args.chain} cut at the scan input of {victim}, "
          f"flop {len(flops) // 2 + 1} of {len(flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
