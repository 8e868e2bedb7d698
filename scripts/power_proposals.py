#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_proposals.py    Power that RTL changes could recover
# ----------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict

from power_breakdown import (SHARED_TREE, Design, Failure, milliwatts, print_table, read_activity, read_liberty,
                             read_netlist, read_table)

# A macro clock edge with this pin low neither reads nor writes, and the
# outputs hold, so the edge can be gated away.
MACRO_ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]+_$")
MUX_ENABLE = re.compile(r"\$_S?DFFE_")
LAST_INDEX = re.compile(r"\[\d+\]$")
ANY_INDEX = re.compile(r"(\[\d+\])+$")

COMBINATIONAL = ("logic", "repair", "hold")
ALWAYS = "always"

# Words narrower than this are left out of the realistic figure, since a
# clock gate of their own would cost about what it saves.
MIN_WORD = 4


def word_of(register):
    return LAST_INDEX.sub("", REGISTER_SUFFIX.sub("", register))


def rtl_name(register):
    return ANY_INDEX.sub("", REGISTER_SUFFIX.sub("", register))


def unit_name(name):
    return name.split(".", 1)[0]


class Proposals:
    def __init__(self, design, main_clock):
        self.design = design
        self.table = design.table
        self.activity = design.activity
        self.cells = design.cells
        self.main_clock = main_clock
        self.clock_rate = design.rate(main_clock)
        self.records = []

    def share(self, pin):
        return self.design.rate(pin) / self.clock_rate

    def high(self, instance):
        def probability(pin):
            key = f"{instance}.{pin}"
            if key not in self.activity:
                raise Failure(f"the activity gives no probability for {key}")
            return self.activity[key][1]
        return probability

    def dynamic(self, name):
        internal, switching, leakage, total = self.table[name][1]
        return internal + switching

    # Existing clock gates: pass share and power, the cost of a new one

    def gate_figures(self):
        self.pass_share = {}
        powers = []
        for gate in self.design.gates:
            cell = self.cells[self.table[gate][0]]
            root = self.design.gates[gate][0]
            self.pass_share[gate] = self.design.rate(f"{gate}.{cell.gate_output}") / self.design.rate(root)
            powers.append(self.table[gate][1][3])
        if not powers:
            raise Failure("the netlist holds no clock gate, so the cost of a new one is unknown")
        self.gate_cost = sum(powers) / len(powers)

    # ------------------------------------------------------------------
    # Macro clocks on idle cycles
    # ------------------------------------------------------------------

    def macros(self):
        rows = []
        totals = [0.0, 0.0, 0.0, 0]
        for name in sorted(n for n, kind in self.design.kind.items() if kind == "macro"):
            cell = self.cells[self.table[name][0]]
            internal = self.table[name][1][0]
            clock_power = 0.0
            for pin in sorted(cell.clock_pins):
                enable = MACRO_ENABLES.get(pin)
                if enable is None or enable not in cell.directions:
                    raise Failure(f"{name} ({cell.name}): no enable is known for the clock pin {pin}")
                key = f"{name}.{enable}"
                if key not in self.activity:
                    raise Failure(f"the activity gives no probability for {key}")
                busy = self.activity[key][1]
                power = cell.clock_energy_at(pin, self.design.slew, self.high(name)) * self.design.rate(f"{name}.{pin}")
                if power <= 0:
                    raise Failure(f"{name} ({cell.name}) has no clock pin energy on {pin} in Liberty")
                saving = power * (1.0 - busy)
                clock_power += power
                totals[0] += power
                totals[1] += saving
                totals[3] += 1
                rows.append([f"{name}.{pin}", enable, f"{busy:.3f}", f"{1 - busy:.3f}", milliwatts(power),
                             milliwatts(saving)])
                self.records.append(("macro", f"{name}.{pin}", ("enable_share", "clock_pin_w", "saving_w"),
                                     [busy, power, saving]))
            if clock_power > internal * 1.001:
                raise Failure(f"{name}: the clock pins come to {clock_power * 1e3:.3f} mW, more than the "
                              f"{internal * 1e3:.3f} mW of internal power in the table")
        totals[2] = totals[1] - totals[3] * self.gate_cost
        rows.append(None)
        rows.append(["Total", "", "", "", milliwatts(totals[0]), milliwatts(totals[1])])
        print_table("Macro clock pins on cycles without an access, mW",
                    ["Clock pin", "Enable", "Busy", "Idle", "Clock pin", "Saving"], rows, [28, 7, 6, 6, 9, 8])
        print(f"Busy is the enable's probability of one, which in a run without delays is the share of "
              f"cycles with an access. Saving is the clock pin power on the idle cycles, the upper bound of "
              f"a clock gate on the pin. {totals[3]} new gates at {self.gate_cost * 1e6:.2f} uW each, the mean "
              f"of the existing gates, leave {milliwatts(totals[2])} mW.")
        print()
        self.macro_totals = totals

    # ------------------------------------------------------------------
    # Registers clocked on cycles without a change
    # ------------------------------------------------------------------

    def free_tree(self):
        """Tree buffers of the main clock whose every sink is a free register, by unit."""
        design = self.design
        free = {name for name, (root, gate, pin) in design.register_root.items()
                if gate is None and root == self.main_clock}
        units = defaultdict(float)
        for buffer, root in design.tree.items():
            sinks = design.tree_sinks.get(buffer, set())
            if root == self.main_clock and sinks and sinks <= free:
                units[design.unit[buffer]] += self.table[buffer][1][3]
        return units

    def registers(self):
        tree = self.free_tree()
        words = defaultdict(lambda: {"bits": 0, "clock": 0.0, "idle": 0.0, "top": 0.0, "sum": 0.0,
                                     "mux": False, "free": False})
        units = defaultdict(lambda: defaultdict(float))
        for name, (root, gate, pin) in self.design.register_root.items():
            cell = self.cells[self.table[name][0]]
            clock = self.design.clock_pin_power(name)
            edges = self.design.rate(f"{name}.{pin}") / 2
            outputs = [p for p in cell.outputs() if f"{name}.{p}" in self.activity]
            if not outputs:
                raise Failure(f"the activity gives no toggle rate for an output of {name}")
            changes = max(self.design.rate(f"{name}.{p}") for p in outputs)
            change_share = min(1.0, changes / edges) if edges > 0 else 0.0
            free = gate is None and root == self.main_clock
            kind = "free" if free else "gated"
            unit = self.design.unit[name]
            units[unit][f"{kind}_registers"] += 1
            units[unit][f"{kind}_clock"] += clock
            units[unit][f"{kind}_idle"] += clock * (1 - change_share)
            word = words[word_of(name)]
            word["bits"] += 1
            word["clock"] += clock
            word["idle"] += clock * (1 - change_share)
            word["top"] = max(word["top"], change_share)
            word["sum"] += change_share
            word["free"] = free
            word["mux"] = word["mux"] or bool(MUX_ENABLE.search(name))
        for word in words.values():
            word["bound"] = word["clock"] * (1 - word["top"])
            word["low"] = word["clock"] * max(0.0, 1 - word["sum"])
            word["net"] = word["low"] - self.gate_cost if word["bits"] >= MIN_WORD else 0.0
        for name, word in words.items():
            kind = "free" if word["free"] else "gated"
            unit = units[unit_name(name)]
            unit[f"{kind}_word"] += word["bound"]
            unit[f"{kind}_low"] += word["low"]
            unit[f"{kind}_net"] += max(0.0, word["net"])
        clock = sum(entry["free_clock"] for entry in units.values())
        net = sum(entry["free_net"] for entry in units.values())
        for unit, power in tree.items():
            entry = units[unit]
            entry["free_tree"] = power
            if entry["free_clock"] > 0:
                entry["free_tree_net"] = power * entry["free_net"] / entry["free_clock"]
            elif unit == SHARED_TREE and clock > 0:
                entry["free_tree_net"] = power * net / clock

        total = {}
        for kind, title in (("free", f"Registers on {self.main_clock} through no gate"),
                            ("gated", "Registers behind a clock gate or on another clock")):
            figures = ["registers", "clock", "idle", "word", "low", "net"] + (["tree", "tree_net"] if kind == "free" else [])
            columns = [f"{kind}_{figure}" for figure in figures]
            rows = []
            order = sorted((unit for unit in units if units[unit][columns[0]] or units[unit][columns[1]]
                            or units[unit].get(f"{kind}_tree")),
                           key=lambda unit: -units[unit][columns[2]])
            for unit in order:
                entry = units[unit]
                rows.append([unit, int(entry[columns[0]])] + [milliwatts(entry[c]) for c in columns[1:]])
                self.records.append(("register_unit", unit, columns, [entry[c] for c in columns]))
            total.update({c: sum(units[unit][c] for unit in units) for c in columns})
            rows.append(None)
            rows.append(["Total", int(total[columns[0]])] + [milliwatts(total[c]) for c in columns[1:]])
            header = ["Unit", "Regs", "Clock", "Bits", "Words", "Low", "Real."] + (["Tree", "Real."] if kind == "free" else [])
            print_table(f"{title}: clock pins on edges without a change, mW", header, rows,
                        [14, 6, 7, 7, 7, 7, 7, 7, 7][:len(header)])
        print(f"Clock is the clock pin power (estimate). Bits is that power on the edges at which a register's "
              f"output does not change, the bound of an enable per bit. Words is the bound of one enable per "
              f"RTL word, clocked whenever its most active bit changes, and Low the least such a word can save, "
              f"if its bits never change at the same edge. Real. is Low for the words of {MIN_WORD} bits or "
              f"more, less {self.gate_cost * 1e6:.2f} uW for each new gate. Tree is the power of the tree buffers "
              f"whose every sink is a free register of the unit, and its Real. that power in the ratio of the "
              f"unit's Real. to its Clock, on the assumption that the new gates sit above those buffers. The "
              f"buffers shared by several units stand in {SHARED_TREE} and take the ratio of the total.")
        print()

        grouped = defaultdict(lambda: {"bits": 0, "clock": 0.0, "bound": 0.0, "low": 0.0, "net": 0.0,
                                       "top": 0.0, "mux": False, "free": 0})
        for name, word in words.items():
            entry = grouped[rtl_name(name)]
            entry["bits"] += word["bits"]
            entry["clock"] += word["clock"]
            entry["bound"] += word["bound"]
            entry["low"] += word["low"]
            entry["net"] += max(0.0, word["net"])
            entry["top"] = max(entry["top"], word["top"])
            entry["mux"] = entry["mux"] or word["mux"]
            entry["free"] += word["bits"] if word["free"] else 0
        rows = []
        for name in sorted(grouped, key=lambda name: (-grouped[name]["low"], -grouped[name]["bound"]))[:40]:
            entry = grouped[name]
            clocking = "free" if entry["free"] == entry["bits"] else (
                "gated" if entry["free"] == 0 else "mixed")
            rows.append([name, entry["bits"], clocking, "yes" if entry["mux"] else "", f"{entry['top']:.3f}",
                         milliwatts(entry["clock"]), milliwatts(entry["bound"]), milliwatts(entry["low"]),
                         milliwatts(entry["net"])])
        for name, entry in grouped.items():
            self.records.append(("register_group", name, ("bits", "free_bits", "mux_enable", "top_change_share",
                                                          "clock_w", "word_bound_w", "word_low_w", "realistic_w"),
                                 [entry["bits"], entry["free"], int(entry["mux"]), entry["top"], entry["clock"],
                                  entry["bound"], entry["low"], entry["net"]]))
        print_table("Register groups by the least word saving, mW (first 40)",
                    ["RTL name", "Bits", "Clocking", "Mux", "Change", "Clock", "Words", "Low", "Real."],
                    rows, [40, 5, 8, 4, 7, 7, 7, 7, 7])
        print("Mux marks a group whose enable synthesis kept as a multiplexer in front of the flops. Change "
              "is the highest share of the group's clock edges at which one of its bits changes.")
        print()
        self.register_totals = total

    # ------------------------------------------------------------------
    # Logic toggling on results that are not captured
    # ------------------------------------------------------------------

    def capture_sets(self):
        """Clock gates of the registers that each net's value reaches through
        logic, or ALWAYS where a register clocked every cycle, a macro, a
        port or a clock gate enable takes it."""
        design = self.design
        memo = {}

        def load_set(load, pin):
            if load is None:
                return {ALWAYS}
            kind = design.kind[load]
            if kind in COMBINATIONAL:
                return None
            if kind == "register":
                root, gate, clock_pin = design.register_root[load]
                if gate is None or root != self.main_clock:
                    return {ALWAYS}
                return {gate}
            return {ALWAYS}

        for name in design.kind:
            if design.kind[name] not in COMBINATIONAL or name in memo:
                continue
            stack = [(name, False)]
            while stack:
                cell, expanded = stack.pop()
                if cell in memo:
                    continue
                loads = [(load, pin) for net in design.outputs[cell] for load, pin in design.loads.get(net, [])]
                if not expanded:
                    stack.append((cell, True))
                    for load, pin in loads:
                        if load is not None and design.kind[load] in COMBINATIONAL and load not in memo:
                            stack.append((load, False))
                    continue
                result = set()
                for load, pin in loads:
                    found = load_set(load, pin)
                    if found is None:
                        found = memo.get(load)
                        if found is None:
                            raise Failure(f"{cell} lies on a combinational loop through {load}")
                    result |= found
                    if ALWAYS in result:
                        break
                memo[cell] = frozenset({ALWAYS}) if ALWAYS in result else frozenset(result)
        return memo

    def logic(self):
        design = self.design
        captures = self.capture_sets()
        units = defaultdict(lambda: defaultdict(float))
        by_gate = defaultdict(lambda: defaultdict(float))
        ratio_bins = defaultdict(float)
        for name, gates in captures.items():
            power = self.dynamic(name)
            unit = design.unit[name]
            entry = units[unit]
            entry["cells"] += 1
            entry["dynamic"] += power
            if ALWAYS in gates or not gates:
                entry["always"] += power
                continue
            shares = [self.pass_share[gate] for gate in gates]
            top = max(shares)
            capture_high = min(1.0, sum(shares))
            union = 1.0
            for share in shares:
                union *= 1.0 - share
            # The clock port toggles twice a cycle, a net of the run at most once.
            toggles = max((self.share(f"{name}.{pin}") for pin in self.output_pins(name)), default=0.0)
            toggle_share = min(1.0, 2 * toggles)
            low = power * max(0.0, 1.0 - capture_high / toggle_share) if toggle_share > 0 else 0.0
            high = power * min(1.0, (1.0 - top) / toggle_share) if toggle_share > 0 else power * (1.0 - top)
            independent = power * union
            entry["gated"] += power
            entry["low"] += low
            entry["independent"] += independent
            entry["high"] += high
            if toggle_share > 0:
                ratio_bins[min(4, int(2 * toggle_share / top))] += power
            key = max(gates, key=lambda gate: self.pass_share[gate])
            group = by_gate[key]
            group["cells"] += 1
            group["dynamic"] += power
            group["low"] += low
            group["independent"] += independent
            group["high"] += high
            group["toggle"] += power * toggle_share

        columns = ("cells", "dynamic", "always", "gated", "low", "independent", "high")
        rows = []
        for unit in sorted(units, key=lambda unit: -units[unit]["independent"]):
            entry = units[unit]
            rows.append([unit, int(entry["cells"])] + [milliwatts(entry[c]) for c in columns[1:]])
            self.records.append(("logic_unit", unit, columns, [entry[c] for c in columns]))
        total = {c: sum(units[unit][c] for unit in units) for c in columns}
        rows.append(None)
        rows.append(["Total", int(total["cells"])] + [milliwatts(total[c]) for c in columns[1:]])
        print_table(f"Logic power on results that are not captured, mW",
                    ["Unit", "Cells", "Dynamic", "Always", "Gated", "Low", "Indep.", "High"], rows,
                    [14, 7, 8, 8, 8, 8, 8, 8])
        print("Dynamic is the internal and switching power of the unit's logic, repair and hold cells. Always "
              "is that of the cells whose value reaches a register clocked every cycle, a macro, a port or a "
              "gate enable, Gated that of the cells whose value reaches only gated registers. A cell toggles at "
              "most once a cycle in a run without delays, and a toggle is lost when the next comes before a "
              "capture edge of its registers. Low counts the toggles beyond the capture edges, High the toggles "
              "in every cycle without a capture edge, the bounds of the power lost. Indep. takes the toggles "
              "as independent of the capture edges.")
        print()

        rows = []
        for gate in sorted(by_gate, key=lambda gate: -by_gate[gate]["independent"])[:30]:
            entry = by_gate[gate]
            rows.append([gate.replace(".u_icg", ""), int(entry["cells"]), f"{self.pass_share[gate]:.3f}",
                         f"{entry['toggle'] / entry['dynamic']:.3f}" if entry["dynamic"] else "-",
                         milliwatts(entry["dynamic"]), milliwatts(entry["low"]), milliwatts(entry["independent"]),
                         milliwatts(entry["high"])])
        for gate, entry in by_gate.items():
            self.records.append(("logic_gate", gate, ("cells", "pass_share", "dynamic_w", "low_w", "independent_w",
                                                      "high_w"),
                                 [entry["cells"], self.pass_share[gate], entry["dynamic"], entry["low"],
                                  entry["independent"], entry["high"]]))
        print_table("Logic cones by the clock gate of their registers, mW (first 30)",
                    ["Clock gate", "Cells", "Pass", "Toggle", "Dynamic", "Low", "Indep.", "High"], rows,
                    [32, 6, 6, 7, 8, 8, 8, 8])
        print("Each cone stands under the gate of its registers with the highest pass share. Toggle is the "
              "share of cycles in which its cells toggle, weighted by their power.")
        print()
        spread = sum(ratio_bins.values())
        labels = ["below 0.5", "0.5 to 1", "1 to 1.5", "1.5 to 2", "2 or more"]
        rows = [[labels[i], milliwatts(ratio_bins[i]), f"{100 * ratio_bins[i] / spread:.1f}" if spread else "-"]
                for i in range(5)]
        print_table("Gated logic power by toggle share over pass share", ["Toggles per capture", "Dynamic", "%"],
                    rows, [20, 8, 6])
        self.logic_totals = total

    # ------------------------------------------------------------------
    # Clock network
    # ------------------------------------------------------------------

    def clock_network(self):
        design = self.design
        behind = defaultdict(int)
        for register, (root, gate, pin) in design.register_root.items():
            if gate is not None:
                behind[gate] += 1
        limits = [(0.01, "below 0.01"), (0.1, "0.01 to 0.1"), (0.5, "0.1 to 0.5"), (1.01, "0.5 or more")]
        bins = [[0, 0, 0.0] for limit in limits]
        for gate, share in self.pass_share.items():
            index = next(i for i, (limit, label) in enumerate(limits) if share < limit)
            bins[index][0] += 1
            bins[index][1] += behind[gate]
            bins[index][2] += self.table[gate][1][3]
        rows = [[label, count, registers, milliwatts(power)] for (limit, label), (count, registers, power)
                in zip(limits, bins)]
        rows.append(None)
        rows.append(["Total", sum(b[0] for b in bins), sum(b[1] for b in bins), milliwatts(sum(b[2] for b in bins))])
        print_table("Clock gates by pass share, mW", ["Pass", "Gates", "Registers", "Power"], rows, [12, 6, 10, 8])
        for (limit, label), (count, registers, power) in zip(limits, bins):
            self.records.append(("gate_pass", label, ("gates", "registers", "power_w"), [count, registers, power]))
        self.quiet_gates = bins[0][2] + bins[1][2]
        print(f"Gates below a pass share of 0.1 draw {milliwatts(self.quiet_gates)} mW, which a common gate ahead "
              f"of them could cut.")
        print()

    def output_pins(self, name):
        cell = self.cells[self.table[name][0]]
        connected = {pin for pin, net in self.design.netlist.instances[name][1]}
        return [pin for pin in cell.outputs() if pin in connected]


def main():
    parser = argparse.ArgumentParser(description="Power that RTL changes could recover, from a run's activity.")
    parser.add_argument("table", help="per-instance power (instance cell internal_w switching_w leakage_w total_w)")
    parser.add_argument("activity", help="workload activity, as the sign-off's power check writes it")
    parser.add_argument("netlist", help="netlist of the same layout (.v)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the cells and macros at TT")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_ring"], help="clock ports, the main one first")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="nominal slew at the clock pins (ps)")
    parser.add_argument("--csv", help="also write every figure to this CSV file")
    parser.add_argument("--name", default="", help="name of the run, for the titles")
    args = parser.parse_args()

    try:
        return proposals(args)
    except Failure as failure:
        print(f"FAIL  power_proposals: {failure}")
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL  power_proposals: cannot read an input: {error}")
    return 1


def proposals(args):
    table = read_table(args.table)
    activity = read_activity(args.activity)
    netlist = read_netlist(args.netlist)
    absent = [name for name in table if name not in netlist.instances]
    extra = [name for name in netlist.instances if name not in table]
    if absent or extra:
        raise Failure(f"the table and the netlist differ: {len(absent)} instances only in the table, "
                      f"{len(extra)} only in the netlist, such as {(absent or extra)[0]}")
    cells = read_liberty(args.liberty, {cell for cell, values in table.values()})

    design = Design(table, activity, netlist, cells, args.clocks, args.clock_slew)
    design.trace_clocks()
    design.classify()
    design.attribute()

    if args.name:
        print(f"Run {args.name}")
        print()
    report = Proposals(design, args.clocks[0])
    report.gate_figures()
    report.macros()
    report.registers()
    report.logic()
    report.clock_network()

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "column", "value"])
            for kind, row, columns, values in report.records:
                for column, value in zip(columns, values):
                    writer.writerow([kind, row, column, f"{value:.6g}" if isinstance(value, float) else value])

    cells_power = sum(values[3] for name, (cell, values) in table.items() if design.kind[name] != "macro")
    registers, logic, macros = report.register_totals, report.logic_totals, report.macro_totals
    print(f"FIGURE standard_cells_mw {cells_power * 1e3:.3f}")
    print(f"FIGURE macro_clock_pins_mw {macros[0] * 1e3:.3f}")
    print(f"FIGURE macro_idle_clock_mw {macros[1] * 1e3:.3f}")
    print(f"FIGURE macro_idle_clock_net_mw {macros[2] * 1e3:.3f}")
    for kind in ("free", "gated"):
        print(f"FIGURE {kind}_register_clock_mw {registers[f'{kind}_clock'] * 1e3:.3f}")
        print(f"FIGURE {kind}_register_idle_bits_mw {registers[f'{kind}_idle'] * 1e3:.3f}")
        print(f"FIGURE {kind}_register_idle_words_mw {registers[f'{kind}_word'] * 1e3:.3f}")
        print(f"FIGURE {kind}_register_idle_words_low_mw {registers[f'{kind}_low'] * 1e3:.3f}")
        print(f"FIGURE {kind}_register_idle_net_mw {registers[f'{kind}_net'] * 1e3:.3f}")
    print(f"FIGURE quiet_gates_mw {report.quiet_gates * 1e3:.3f}")
    print(f"FIGURE free_register_tree_mw {registers['free_tree'] * 1e3:.3f}")
    print(f"FIGURE free_register_tree_net_mw {registers['free_tree_net'] * 1e3:.3f}")
    print(f"FIGURE logic_dynamic_mw {logic['dynamic'] * 1e3:.3f}")
    print(f"FIGURE logic_gated_mw {logic['gated'] * 1e3:.3f}")
    print(f"FIGURE logic_uncaptured_low_mw {logic['low'] * 1e3:.3f}")
    print(f"FIGURE logic_uncaptured_independent_mw {logic['independent'] * 1e3:.3f}")
    print(f"FIGURE logic_uncaptured_high_mw {logic['high'] * 1e3:.3f}")
    print(f"PASS  power_proposals: {len(table)} instances of the table measured against the run's activity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
