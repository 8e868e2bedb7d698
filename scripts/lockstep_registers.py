#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lockstep_registers.py    Register and macro lists of the lockstep bench
# ----------------------------------------------------------------------
"""Input: the design as Yosys writes it in JSON after `proc; flatten`,
with the macros and kit cells read as black boxes. A register is every
flip-flop and every array written on a clock edge, and each is compared
in the domain of the clock port that its clock comes from, through the
kit clock gates. A bit that reaches no clock port or carries no source
name stops the script rather than being left out."""

import argparse
import json
import re
import sys

CLOCKS = ("clk_core", "clk_ring")
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake(regfile|ram)")

# Each macro clock pin and the enable pin of its port
MACRO_ENABLE = {"wclk": "wen_in", "rclk": "ren_in", "clk": "ce_in"}


class Failure(Exception):
    pass


def sv_path(name):
    """Hierarchical path of a flattened name. Slang keeps generate block
    indices in brackets, which SystemVerilog takes as they are."""
    if name.startswith("\\"):
        name = name[1:]
    if not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?(\.[A-Za-z_][\w$]*(\[\d+\])?)*", name):
        raise Failure(f"{name} is not a hierarchical name that the bench can reach")
    return name


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") not in (None, "00000000000000000000000000000000")]
    if len(tops) != 1:
        raise Failure(f"{path} holds {len(tops)} top modules")
    return design["modules"][tops[0]]


def drivers(module):
    """Bit number to the (cell name, port) that drives it."""
    driven = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            output = directions.get(port) == "output" or port == ("Q" if cell["type"] in FLOPS else "Y")
            if output:
                for bit in bits:
                    if isinstance(bit, int):
                        driven[bit] = (name, port)
    return driven


def clock_domain(module, driven, bit, what):
    """The clock port that a clock bit comes from, through clock gates."""
    ports = {module["ports"][clock]["bits"][0]: clock for clock in CLOCKS if clock in module["ports"]}
    seen = set()
    while bit not in ports:
        if not isinstance(bit, int) or bit in seen or bit not in driven:
            raise Failure(f"{what}: its clock reaches neither {' nor '.join(CLOCKS)}")
        seen.add(bit)
        name, port = driven[bit]
        cell = module["cells"][name]
        if cell["type"] in ("$buf", "$pos") and port == "Y":
            bit = cell["connections"]["A"][cell["connections"]["Y"].index(bit)]
        elif CLOCK_GATE.match(cell["type"]) and port == "GCLK":
            bit = cell["connections"]["CLK"][0]
        else:
            raise Failure(f"{what}: its clock comes from {cell['type']} {name}, not from a clock gate")
    return ports[bit]


def bit_names(module):
    """Bit number to every (net name, index in the net) that carries it."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def no_latches(module):
    for name, cell in module["cells"].items():
        if "latch" in cell["type"] or cell["type"] in ("$sr", "$ff"):
            raise Failure(f"{name}: a {cell['type']} cell, which the bench does not compare")


def register_words(module, driven, names):
    """Each register net as (domain, path, width, mask of its register bits)."""
    found = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOPS:
            continue
        domain = clock_domain(module, driven, cell["connections"]["CLK"][0], cell_name)
        # Slang names the cell after the variable it drives.
        own = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
        for bit in cell["connections"]["Q"]:
            candidates = names.get(bit, [])
            if not candidates:
                raise Failure(f"{cell_name}: a register bit carries no name of the source")
            chosen = [entry for entry in candidates if entry[0] == own] or \
                sorted(candidates, key=lambda entry: (-entry[0].count("."), entry[0]))
            net, index = chosen[0]
            key = (domain, net)
            found.setdefault(key, set()).add(index)

    words = []
    for (domain, net), indices in sorted(found.items()):
        width = len(module["netnames"][net]["bits"])
        mask = sum(1 << index for index in indices)
        words.append((domain, sv_path(net), width, mask))
    return words


def register_arrays(module, driven):
    """Each array written on a clock edge as (domain, path, width, size, first)."""
    arrays = []
    for name, memory in sorted(module.get("memories", {}).items()):
        ports = [cell for cell in module["cells"].values()
                 if cell["type"].startswith("$memwr") and cell["parameters"].get("MEMID", "").lstrip("\\") == name.lstrip("\\")]
        if not ports:
            continue
        if memory.get("hide_name"):
            raise Failure(f"{name}: an array written on a clock edge carries no name of the source")
        domains = set()
        for cell in ports:
            if int(cell["parameters"].get("CLK_ENABLE", "0"), 2) == 0:
                raise Failure(f"{name}: an array written without a clock")
            domains.add(clock_domain(module, driven, cell["connections"]["CLK"][0], name))
        if len(domains) != 1:
            raise Failure(f"{name}: an array written from both clocks")
        arrays.append((domains.pop(), sv_path(name), memory["width"], memory["size"],
                       memory.get("start_offset", 0)))
    return arrays


def macros(module, driven):
    """Each macro instance as (path, output ports with widths, clock pins)."""
    found = []
    for name, cell in sorted(module["cells"].items()):
        if not MACRO.match(cell["type"]):
            continue
        directions = cell.get("port_directions", {})
        outputs = [(port, len(bits)) for port, bits in sorted(cell["connections"].items())
                   if directions.get(port) == "output"]
        pins = []
        for port in sorted(cell["connections"]):
            if port in MACRO_ENABLE:
                if MACRO_ENABLE[port] not in cell["connections"]:
                    raise Failure(f"{name}: clock pin {port} has no enable pin {MACRO_ENABLE[port]}")
                if clock_domain(module, driven, cell["connections"][port][0], f"{name}.{port}") != "clk_core":
                    raise Failure(f"{name}.{port} is not on clk_core")
                pins.append((port, MACRO_ENABLE[port]))
            elif re.search(r"clk", port):
                raise Failure(f"{name}: clock pin {port} of {cell['type']} has no known enable")
        if not outputs or not pins:
            raise Failure(f"{name}: {cell['type']} shows no read output or no clock pin")
        found.append((sv_path(name), outputs, pins))
    return found


def instance_of(path):
    """Instance name of a macro for the figures: u_sts.u_log for u_sts.u_log.u_macro."""
    return path[:-len(".u_macro")] if path.endswith(".u_macro") else path


def write_header(path, source, words, arrays, macro_list):
    lines = [f"// Generated by scripts/lockstep_registers.py from {source}", ""]
    bits = {clock: 0 for clock in CLOCKS}
    for domain, _, _, mask in words:
        bits[domain] += bin(mask).count("1")
    for domain, _, width, size, _ in arrays:
        bits[domain] += width * size
    macro_bits = sum(width for _, outputs, _ in macro_list for _, width in outputs)
    pins = [(path, pin, enable) for path, _, pin_list in macro_list for pin, enable in pin_list]

    lines.append(f"localparam int CORE_REGISTER_BITS = {bits['clk_core']};")
    lines.append(f"localparam int RING_REGISTER_BITS = {bits['clk_ring']};")
    lines.append(f"localparam int MACRO_OUTPUT_BITS  = {macro_bits};")
    lines.append(f"localparam int MACRO_PINS         = {len(pins)};")
    lines.append("")
    lines.append("localparam string PIN_NAMES [MACRO_PINS] = '{")
    lines.append(",\n".join(f"  \"{instance_of(name)}.{pin}\"" for name, pin, _ in pins))
    lines.append("};")
    lines.append("")
    lines.append("logic [MACRO_PINS-1:0] gate_failed;")
    lines.append("logic [MACRO_PINS-1:0] macro_enables;")
    lines.append("")

    for clock in CLOCKS:
        domain = clock.split("_")[1]
        lines.append(f"task automatic compare_{domain}();")
        for word_domain, name, width, mask in words:
            if word_domain != clock:
                continue
            if mask == (1 << width) - 1:
                lines.append(f"  if (`DUT.{name} !== `REF.{name})")
            else:
                lines.append(f"  if (((`DUT.{name} ^ `REF.{name}) & {width}'h{mask:x}) !== '0)")
            lines.append(f"    mismatch(\"{name}\", $sformatf(\"%h\", `DUT.{name}), $sformatf(\"%h\", `REF.{name}));")
        for array_domain, name, width, size, first in arrays:
            if array_domain != clock:
                continue
            lines.append(f"  for (int i = {first}; i < {first + size}; i++)")
            lines.append(f"    if (`DUT.{name}[i] !== `REF.{name}[i])")
            lines.append(f"      mismatch($sformatf(\"{name}[%0d]\", i), $sformatf(\"%h\", `DUT.{name}[i]), "
                         f"$sformatf(\"%h\", `REF.{name}[i]));")
        if clock == "clk_core":
            for name, outputs, _ in macro_list:
                for port, _ in outputs:
                    signal = f"{name}.{port}"
                    lines.append(f"  if (`DUT.{signal} !== `REF.{signal})")
                    lines.append(f"    mismatch(\"{signal}\", $sformatf(\"%h\", `DUT.{signal}), "
                                 f"$sformatf(\"%h\", `REF.{signal}));")
        lines.append("endtask")
        lines.append("")

    # One checker for each macro clock pin of the design under test
    for number, (name, pin, enable) in enumerate(pins):
        label = f"{instance_of(name)}.{pin}"
        lines.append(f"macro_gate_check #(.PIN (\"{label}\")) u_gate_{number} (")
        lines.append("  .clk     (clk_core),")
        lines.append("  .scan_en (scan_en),")
        lines.append("  .active  (gate_check_on),")
        lines.append(f"  .pin     (`DUT.{name}.{pin}),")
        lines.append(f"  .enable  (`DUT.{name}.{enable}),")
        lines.append("  .failed  (gate_failed[" + str(number) + "])")
        lines.append(");")
        lines.append("")
    lines.append("assign macro_enables = {" + ", ".join(
        f"`DUT.{name}.{enable}" for name, _, enable in reversed(pins)) + "};")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bits, macro_bits, len(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flattened design as JSON")
    parser.add_argument("--out", required=True, help="include file to write")
    args = parser.parse_args()

    try:
        module = read_design(args.design)
        no_latches(module)
        driven = drivers(module)
        words = register_words(module, driven, bit_names(module))
        arrays = register_arrays(module, driven)
        macro_list = macros(module, driven)
    except (OSError, ValueError, KeyError, Failure) as error:
        print(f"FAIL  register list: {error}")
        return 1

    bits, macro_bits, pins = write_header(args.out, args.design, words, arrays, macro_list)
    total = bits["clk_core"] + bits["clk_ring"]
    print(f"register list: {len(words)} words and {len(arrays)} arrays, {bits['clk_core']} bits on clk_core, "
          f"{bits['clk_ring']} on clk_ring; {len(macro_list)} macros, {macro_bits} read data bits, {pins} clock pins")
    if total == 0 or macro_bits == 0 or pins == 0:
        print("FAIL  register list: nothing to compare")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
