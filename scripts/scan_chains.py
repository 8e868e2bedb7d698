#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py    Scan chains traced through a stitched netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict, deque

CHAINS = 9

# Cells that a chain may pass through on its way between flops, with the
# inversion of each
PASS_CELLS = [
    (re.compile(r"^(BUF|HB)"), 0),
    (re.compile(r"^(INV|CKINV)"), 1),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*$", re.S)
STITCHED = re.compile(r"^scan: chain (\d+) has (\d+) flops")


def net_name(text):
    return text.strip()


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), and assigns as (left, right)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    start = text.find(";", text.find("module"))
    end = text.rfind("endmodule")
    instances = []
    assigns = []
    for statement in text[start + 1:end].split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"cannot read the statement: {statement[:80]}")
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).strip(), pins))
    return instances, assigns


def pass_inversion(cell):
    for pattern, inversion in PASS_CELLS:
        if pattern.match(cell):
            return inversion
    return None


def trace(instances, assigns):
    """Each chain's flops in order, the inversion from scan_in to each
    flop's scan input, and the chain's inversion from scan_in to scan_out."""
    loads = defaultdict(list)
    for cell, name, pins in instances:
        is_flop = cell.startswith("SDFH")
        inversion = pass_inversion(cell)
        for pin, net in pins.items():
            if is_flop and pin == "SI":
                loads[net].append(("flop", name, pins["QN"] if "QN" in pins else "", 1))
            elif inversion is not None and pin == "A" and "Y" in pins:
                loads[net].append(("pass", name, pins["Y"], inversion))
    for left, right in assigns:
        loads[right].append(("pass", f"assign {left}", left, 0))

    chains = []
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        flops = []
        parities = []
        inversion = 0
        problem = ""
        net = f"scan_in[{index}]"
        while True:
            found = []
            queue = deque([(net, 0)])
            seen = {net}
            while queue:
                current, parity = queue.popleft()
                if current == port:
                    found.append(("port", port, "", parity))
                for kind, name, out, cell_inversion in loads.get(current, []):
                    if kind == "flop":
                        found.append((kind, name, out, parity))
                    elif out and out not in seen:
                        seen.add(out)
                        queue.append((out, parity ^ cell_inversion))
            if len(found) != 1:
                after = flops[-1] if flops else f"scan_in[{index}]"
                what = "reaches no scan input" if not found else f"forks to {len(found)} scan inputs"
                problem = f"the chain {what} after {after}"
                break
            kind, name, out, parity = found[0]
            inversion ^= parity
            if kind == "port":
                break
            if name in flops:
                problem = f"the chain loops back to {name}"
                break
            flops.append(name)
            parities.append(inversion)
            inversion ^= 1
            net = out
        chains.append({"flops": flops, "parities": parities, "inversion": inversion, "problem": problem})
    return chains


def read_stitched(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = STITCHED.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", required=True, help="log of the stage that stitched the chains")
    parser.add_argument("--out", required=True, help="folder for chains.svh")
    args = parser.parse_args()

    # Netlist and stitch record
    try:
        instances, assigns = read_netlist(args.netlist)
        stitched = read_stitched(args.stitch_log)
    except (OSError, ValueError) as error:
        print(f"FAIL  scan chains: {error}")
        return 1
    if sorted(stitched) != list(range(CHAINS)):
        print(f"FAIL  scan chains: {args.stitch_log} gives lengths for chains {sorted(stitched)}, not 0 to {CHAINS - 1}")
        return 1

    chains = trace(instances, assigns)

    # Structure against the stitch
    failed = 0
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        if chain["problem"]:
            print(f"FAIL  chain {index}: {chain['problem']} ({length} flops traced, {stitched[index]} stitched)")
            failed += 1
        elif length != stitched[index]:
            print(f"FAIL  chain {index}: {length} flops traced, {stitched[index]} stitched")
            failed += 1
        else:
            print(f"PASS  chain {index}: {length} flops traced, {'inverting' if chain['inversion'] else 'true'}")

    # Expectations for the shift bench. A chain with no traced path gets
    # the inversion -1, which no shift can match.
    with open(f"{args.out}/chains.svh", "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from " + args.netlist + "\n")
        lengths = ", ".join(str(stitched[index]) for index in range(CHAINS))
        inversions = ", ".join("-1" if chain["problem"] else str(chain["inversion"]) for chain in chains)
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        handle.write(f"localparam int CHAIN_INVERSION [{CHAINS}] = '{{{inversions}}};\n")

    print(f"scan chains: {CHAINS - failed} of {CHAINS} traced as stitched")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
