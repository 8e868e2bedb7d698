#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py    Power of a layout by class, unit and clock gate
# ----------------------------------------------------------------------

import argparse
import bisect
import csv
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict, deque

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Names of the cells that synthesis and the layout tool add. A cell of
# any other name stops the breakdown, so that a new kind of cell is sorted
# by hand before it is counted anywhere.
ANONYMOUS = re.compile(r"^_\d+_$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|load_slew|max_length|max_cap|wire|fanout|gain|buffer|place|rsz)\d+$")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
UNESCAPE = re.compile(r"\\(.)")

CLASSES = [
    ("tree", "tree buffers"),
    ("clock_gate", "clock gates"),
    ("clock_pin", "register clock pins (estimate)"),
    ("register", "registers, rest of the flop power"),
    ("logic", "logic cells"),
    ("repair", "repair buffers"),
    ("hold", "hold buffers"),
    ("port", "port buffers"),
    ("macro", "macros"),
    ("physical", "fillers and taps"),
]
GROUPS = [
    ("Clock network", ("tree", "clock_gate", "clock_pin")),
    ("Registers", ("register",)),
    ("Combinational", ("logic", "repair", "hold", "port")),
    ("Macros", ("macro",)),
    ("Fillers and taps", ("physical",)),
]

CLASS_COLUMNS = ("cells", "internal_w", "switching_w", "leakage_w", "total_w")
UNIT_COLUMNS = ("cells", "clock_w", "registers_w", "combinational_w", "macros_w", "total_w")
GATING_COLUMNS = ("registers", "gates", "gated_registers", "pass_share", "free_registers",
                  "free_clock_pins_w", "other_clock_registers", "clock_activity")

SHARED_TREE = "(clock tree)"
PHYSICAL_UNIT = "(fillers and taps)"
PORTS_UNIT = "(ports only)"


class Failure(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------

def read_table(path):
    with open_text(path) as handle:
        header = handle.readline()
        if not header.strip():
            raise Failure(f"{path} is empty: no header and no instances")
        names = header.rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in names]
        if missing:
            raise Failure(f"{path} lacks the column {', '.join(missing)}")
        index = [names.index(name) for name in COLUMNS]
        rows = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(names):
                raise Failure(f"{path} line {number}: {len(fields)} fields, the header has {len(names)}")
            instance, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power value is not a number: {line.strip()[:100]}")
            if instance in rows:
                raise Failure(f"{path} line {number}: {instance} is listed twice")
            rows[instance] = (cell, values)
    if not rows:
        raise Failure(f"{path} is empty: it lists no instances")
    return rows


# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

def read_activity(path):
    """Toggles per second and probability of one, by pin (INSTANCE.PIN) or port."""
    activity = {}
    depth = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, start=1):
            if depth > 0:
                depth += line.count("{") - line.count("}")
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[UNESCAPE.sub(r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path} line {number}: an activity is not a number: {line.strip()[:100]}")
            elif line.startswith("foreach "):
                # The sign-off file closes with the loop that applies it.
                depth = line.count("{") - line.count("}")
            elif line.strip() and not line.lstrip().startswith("#"):
                raise Failure(f"{path} line {number}: cannot read {line.strip()[:100]}")
    if not activity:
        raise Failure(f"{path} gives no activity")
    return activity


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{
    | (?P<end>\})
    | (?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)[ \t]*(?:;|\n|$)
    | (?P<complex>\w+)\s*\((?P<items>(?:[^()"]|"[^"]*")*)\)\s*;?
    )""", re.X)
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
BRACE = re.compile(r"[{}]")
CAP_UNIT = re.compile(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)")
CAP_SCALE = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
TIME_UNIT = re.compile(r'time_unit\s*:\s*"?\s*([\d.]+)\s*(ps|ns)\s*"?')
TIME_SCALE = {"ps": 1.0, "ns": 1000.0}


class Group:
    __slots__ = ("kind", "args", "attributes", "lists", "children")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.lists = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_group(text, path, offset):
    root = Group("block", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            raise Failure(f"{path} near character {offset + position}: cannot read {text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("end"):
            stack.pop()
            if not stack:
                raise Failure(f"{path} near character {offset + position}: a brace closes a group that is not open")
        elif match.group("name"):
            stack[-1].attributes[match.group("name")] = match.group("value").strip().strip('"')
        else:
            stack[-1].lists[match.group("complex")] = match.group("items")
    if len(stack) != 1:
        raise Failure(f"{path} near character {offset + position}: a group is not closed")
    return root


def numbers(items):
    return [float(value) for value in re.findall(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?", items)]


class Table:
    def __init__(self, group):
        self.values = numbers(group.lists.get("values", "0"))
        self.index = numbers(group.lists["index_1"]) if "index_1" in group.lists else []
        if self.index and len(self.index) != len(self.values):
            raise Failure(f"a power table has {len(self.index)} slews and {len(self.values)} values")

    def at(self, slew):
        if not self.index:
            return self.values[0]
        if slew <= self.index[0]:
            return self.values[0]
        if slew >= self.index[-1]:
            return self.values[-1]
        upper = bisect.bisect_right(self.index, slew)
        low, high = self.index[upper - 1], self.index[upper]
        share = (slew - low) / (high - low)
        return self.values[upper - 1] + share * (self.values[upper] - self.values[upper - 1])


class LibertyCell:
    def __init__(self, name, group, energy_scale, time_scale=1.0):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.memory = bool(group.find("memory"))
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("ff_bank"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.gate_clock = self.gate_output = None
        self.clock_energy = []
        for pin in group.find("pin") + group.find("bus"):
            direction = pin.attributes.get("direction", "")
            self.directions[pin.args] = direction
            if "function" in pin.attributes:
                self.functions[pin.args] = pin.attributes["function"]
            if pin.attributes.get("clock") == "true":
                self.clock_pins.add(pin.args)
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                self.gate_clock = pin.args
            if pin.attributes.get("clock_gate_out_pin") == "true":
                self.gate_output = pin.args
            if (self.sequential or self.memory) and pin.attributes.get("clock") == "true":
                for power in pin.find("internal_power"):
                    rise = [Table(table) for table in power.find("rise_power")]
                    fall = [Table(table) for table in power.find("fall_power")]
                    when = power.attributes.get("when")
                    self.clock_energy.append((pin.args, rise, fall, parse_when(when) if when else None))
        self.energy_scale = energy_scale
        self.time_scale = time_scale

    def clock_energy_at(self, clock_pin, slew, high):
        """Energy (J) of one toggle of a clock pin at a slew in ps, each power
        group weighted by the probability of its condition."""
        energy = 0.0
        for pin, rise, fall, when in self.clock_energy:
            if pin != clock_pin:
                continue
            values = [table.at(slew / self.time_scale) for table in rise + fall]
            if not values:
                continue
            weight = probability(when, high) if when else 1.0
            energy += weight * sum(values) / len(values)
        return energy * self.energy_scale

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def passes_clock(self):
        """Inversion (0 or 1) of a buffer or inverter, None for any other cell."""
        if self.sequential or self.clock_gate or self.memory:
            return None
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return 0
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'", f"!({inputs[0]})"):
            return 1
        return None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        unit = CAP_UNIT.search(text)
        if not unit or unit.group(2).lower() not in CAP_SCALE:
            raise Failure(f"{path} gives no capacitive_load_unit that is known")
        energy_scale = float(unit.group(1)) * CAP_SCALE[unit.group(2).lower()]
        time = TIME_UNIT.search(text)
        if not time:
            raise Failure(f"{path} gives no time_unit that is known")
        time_scale = float(time.group(1)) * TIME_SCALE[time.group(2)]
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            for brace in BRACE.finditer(text, match.end()):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    break
            if depth != 0:
                raise Failure(f"{path}: the cell {name} is not closed")
            block = parse_group(text[match.end():brace.start()], path, match.end())
            cells[name] = LibertyCell(name, block, energy_scale, time_scale)
    return cells


# Conditions of the clock pin's power groups, evaluated as the timer does:
# every pin independent of the others.

WHEN_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<op>[!()*&+|^']))")


def parse_when(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read the condition {text!r}")
        tokens.append(match.group("name") or match.group("op"))
        position = match.end()
    tree, rest = parse_or(tokens)
    if rest:
        raise Failure(f"cannot read the condition {text!r}")
    return tree


def parse_or(tokens):
    left, tokens = parse_and(tokens)
    while tokens and tokens[0] in ("+", "|", "^"):
        op = "xor" if tokens[0] == "^" else "or"
        right, tokens = parse_and(tokens[1:])
        left = (op, left, right)
    return left, tokens


def parse_and(tokens):
    left, tokens = parse_not(tokens)
    while tokens and (tokens[0] in ("*", "&") or tokens[0] == "(" or tokens[0] == "!" or tokens[0][0].isalpha() or tokens[0][0] == "_"):
        if tokens[0] in ("*", "&"):
            tokens = tokens[1:]
        right, tokens = parse_not(tokens)
        left = ("and", left, right)
    return left, tokens


def parse_not(tokens):
    if not tokens:
        raise Failure("a condition ends early")
    if tokens[0] == "!":
        operand, tokens = parse_not(tokens[1:])
        return ("not", operand), tokens
    if tokens[0] == "(":
        inner, tokens = parse_or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise Failure("a condition lacks a closing parenthesis")
        tokens = tokens[1:]
    else:
        inner, tokens = ("pin", tokens[0]), tokens[1:]
    while tokens and tokens[0] == "'":
        inner, tokens = ("not", inner), tokens[1:]
    return inner, tokens


def probability(tree, high):
    kind = tree[0]
    if kind == "pin":
        return high(tree[1])
    if kind == "not":
        return 1.0 - probability(tree[1], high)
    left, right = probability(tree[1], high), probability(tree[2], high)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)\s*(,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ESCAPED = re.compile(r"^\\(\S+)\s*(?:\[\s*(\d+)\s*\])?$")
PLAIN = re.compile(r"^([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d+)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+$")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = {}


def split_concatenation(text):
    inner = text[1:-1]
    parts, depth, current = [], 0, []
    for char in inner:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def expression_nets(text, buses):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(text)
        nets = []
        for part in split_concatenation(text):
            nets.extend(expression_nets(part, buses))
        return nets
    match = CONSTANT.match(text)
    if match:
        return [None] * int(match.group(1) or 1)
    match = ESCAPED.match(text)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]" if match.group(2) else match.group(1)]
    match = PLAIN.match(text)
    if not match:
        raise ValueError(text)
    name, high, low = match.group(1), match.group(2), match.group(3)
    if high is not None and low is None:
        return [f"{name}[{high}]"]
    if high is None and name in buses:
        high, low = buses[name]
    if high is None:
        return [name]
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    start = text.find("module")
    header_end = text.find(";", start)
    end = text.rfind("endmodule")
    if start < 0 or header_end < 0 or end < header_end:
        raise Failure(f"{path} holds no module")
    netlist = Netlist()
    for statement in text[header_end + 1:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                name = name[1:] if name.startswith("\\") else name
                if not name:
                    raise Failure(f"{path}: cannot read the declaration {statement[:100]!r}")
                if high is not None:
                    netlist.buses[name] = (high, low)
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        if statement.startswith("assign"):
            parts = statement[len("assign"):].split("=")
            try:
                left, right = (expression_nets(part, netlist.buses) for part in parts)
            except ValueError:
                raise Failure(f"{path}: cannot read the statement {statement[:100]!r}")
            for target, source in zip(left, right):
                if target and source:
                    netlist.aliases[target] = source
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: cannot read the statement {statement[:100]!r}")
        cell, name, body = match.group(1), match.group(2), match.group(3)
        name = name[1:].strip() if name.startswith("\\") else name
        pins = []
        position = 0
        body = body.strip()
        while position < len(body):
            connection = CONNECTION.match(body, position)
            if not connection or connection.end() == position:
                raise Failure(f"{path}: cannot read the pins of {name}: {body[position:position + 80]!r}")
            try:
                nets = expression_nets(connection.group(2), netlist.buses)
            except ValueError:
                raise Failure(f"{path}: cannot read the net {connection.group(2)[:60]!r} of {name}")
            pins.extend((connection.group(1), net) for net in nets if net is not None)
            position = connection.end()
        if name in netlist.instances:
            raise Failure(f"{path}: the instance {name} is placed twice")
        netlist.instances[name] = (cell, pins)
    return netlist


def resolve(net, aliases):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net


# ----------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def ports_by_bit(netlist):
    bits = {}
    for name, direction in netlist.ports.items():
        if name in netlist.buses:
            for net in expression_nets(name, netlist.buses):
                bits[net] = direction
        else:
            bits[name] = direction
    return bits


class Design:
    def __init__(self, table, activity, netlist, cells, clocks, slew):
        self.table = table
        self.activity = activity
        self.netlist = netlist
        self.cells = cells
        self.clocks = clocks
        self.slew = slew
        self.drivers = {}
        self.loads = defaultdict(list)
        self.port_bits = ports_by_bit(netlist)
        self.connect()

    def connect(self):
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.drivers[bit] = (None, bit)
            else:
                self.loads[bit].append((None, bit))
        for name, (cell, pins) in self.netlist.instances.items():
            library = self.cells.get(cell)
            if library is None:
                if pins:
                    raise Failure(f"{name} ({cell}) has connections and no Liberty view")
                continue
            for pin, net in pins:
                net = resolve(net, self.netlist.aliases)
                direction = library.directions.get(pin)
                if direction is None:
                    raise Failure(f"{name}: {cell} has no pin {pin} in Liberty")
                if direction == "output":
                    if net in self.drivers:
                        other = self.drivers[net]
                        raise Failure(f"the net {net} has two drivers, {other[0] or other[1]} and {name}")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise Failure(f"{name}: the pin {pin} of {cell} is {direction or 'of no direction'}")
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, (name, pin) in self.drivers.items():
            if name is not None:
                self.outputs[name].append(net)
        for net, loads in self.loads.items():
            for name, pin in loads:
                if name is not None:
                    self.inputs[name].append(net)

    def rate(self, pin):
        if pin not in self.activity:
            raise Failure(f"the activity gives no toggle rate for {pin}")
        return self.activity[pin][0]

    # Clock network, traced from each clock port through buffers,
    # inverters and clock gates

    def trace_clocks(self):
        self.tree = {}
        self.gates = {}
        self.register_root = {}
        self.stray_sinks = []
        self.tree_sinks = defaultdict(set)
        for clock in self.clocks:
            if clock not in self.drivers:
                raise Failure(f"the clock port {clock} is not in the netlist")
            queue = deque([(clock, clock, None, [])])
            while queue:
                net, root, gate, path = queue.popleft()
                for name, pin in self.loads.get(net, []):
                    if name is None:
                        continue
                    cell = self.cells[self.netlist.instances[name][0]]
                    inversion = cell.passes_clock()
                    if inversion is not None:
                        if name in self.tree:
                            raise Failure(f"the clock tree passes {name} twice")
                        self.tree[name] = root
                        for net_out in self.outputs[name]:
                            queue.append((net_out, root, gate, path + [name]))
                        continue
                    if cell.clock_gate and pin == cell.gate_clock:
                        self.gates[name] = (root, gate)
                        self.mark_sink(path, name)
                        for net_out in self.outputs[name]:
                            queue.append((net_out, root, name, []))
                    elif cell.sequential and pin in cell.clock_pins:
                        self.register_root[name] = (root, gate, pin)
                        self.mark_sink(path, name)
                    elif cell.memory:
                        self.mark_sink(path, name)
                    else:
                        self.stray_sinks.append(f"{name}.{pin}")
                        self.mark_sink(path, name)

    def mark_sink(self, path, sink):
        for buffer in path:
            self.tree_sinks[buffer].add(sink)

    # Classes

    def classify(self):
        self.kind = {}
        unclassed = []
        for name, (cell, values) in self.table.items():
            library = self.cells.get(cell)
            if PHYSICAL.match(cell):
                kind = "physical"
            elif library is None:
                kind = None
            elif library.memory:
                kind = "macro"
            elif library.clock_gate:
                kind = "clock_gate"
            elif library.sequential:
                kind = "register"
            elif name in self.tree:
                kind = "tree"
            elif PORT_BUFFER.match(name):
                kind = "port"
            elif HOLD_BUFFER.match(name):
                kind = "hold"
            elif REPAIR_BUFFER.match(name):
                kind = "repair"
            elif ANONYMOUS.match(name) or "." in name:
                kind = "logic"
            else:
                kind = None
            if kind is None:
                unclassed.append(f"{name} ({cell})")
            self.kind[name] = kind
        if unclassed:
            raise Failure(f"{len(unclassed)} cells cannot be classed, such as {', '.join(unclassed[:5])}")
        missing = [name for name, kind in self.kind.items() if kind == "register" and name not in self.register_root]
        if missing:
            raise Failure(f"{len(missing)} registers take no clock of {', '.join(self.clocks)}, such as {missing[0]}")

    # Units. Named cells carry theirs. Every other cell takes the unit
    # that most of its loads are in, a load that is itself unnamed
    # counting with the unit found for it, and a cell whose loads give
    # none takes the unit that most of its drivers are in.

    def attribute(self):
        self.unit = {}
        for name, kind in self.kind.items():
            if kind == "physical":
                self.unit[name] = PHYSICAL_UNIT
            elif kind != "tree" and "." in name:
                self.unit[name] = unit_of(name)
        for name in self.tree:
            units = {unit_of(sink) for sink in self.tree_sinks.get(name, ()) if unit_of(sink)}
            self.unit[name] = units.pop() if len(units) == 1 else SHARED_TREE
        open_cells = [name for name in self.kind if name not in self.unit]
        waiting = {}
        users = defaultdict(list)
        for name in open_cells:
            count = 0
            for net in self.outputs[name]:
                for load, pin in self.loads.get(net, []):
                    if load is not None and load not in self.unit:
                        count += 1
                        users[load].append(name)
            waiting[name] = count
        queue = deque(name for name in open_cells if waiting[name] == 0)
        by_loads = {}
        while queue:
            name = queue.popleft()
            votes = Counter()
            for net in self.outputs[name]:
                for load, pin in self.loads.get(net, []):
                    if load is None:
                        continue
                    unit = self.unit.get(load) or by_loads.get(load)
                    if unit and unit not in (SHARED_TREE, PHYSICAL_UNIT, PORTS_UNIT):
                        votes[unit] += 1
            by_loads[name] = majority(votes)
            for user in users.get(name, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    queue.append(user)
        looped = [name for name in open_cells if name not in by_loads]
        if looped:
            raise Failure(f"{len(looped)} cells lie on combinational loops, such as {looped[0]}")
        for name in open_cells:
            if by_loads[name] is not None:
                self.unit[name] = by_loads[name]
        pending = {name for name in open_cells if by_loads[name] is None}
        self.by_drivers = len(pending)
        waiting = {}
        users = defaultdict(list)
        for name in pending:
            drivers = {self.drivers.get(net, (None, None))[0] for net in self.inputs[name]}
            waiting[name] = sum(1 for driver in drivers if driver in pending)
            for driver in drivers:
                if driver in pending:
                    users[driver].append(name)
        queue = deque(name for name in pending if waiting[name] == 0)
        while queue:
            name = queue.popleft()
            votes = Counter()
            for net in self.inputs[name]:
                unit = self.unit.get(self.drivers.get(net, (None, None))[0])
                if unit and unit not in (SHARED_TREE, PHYSICAL_UNIT, PORTS_UNIT):
                    votes[unit] += 1
            self.unit[name] = majority(votes) or PORTS_UNIT
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    queue.append(user)
        looped = [name for name in pending if name not in self.unit]
        if looped:
            raise Failure(f"{len(looped)} cells lie on combinational loops, such as {looped[0]}")

    # Register clock pins: the energy of the clock pin's power groups at the
    # nominal slew, each weighted by the probability of its condition,
    # times the pin's toggle rate

    def clock_pin_power(self, name):
        cell = self.cells[self.table[name][0]]
        root, gate, pin = self.register_root[name]

        def high(state_pin):
            key = f"{name}.{state_pin}"
            if key not in self.activity:
                raise Failure(f"the activity gives no probability for {key}")
            return self.activity[key][1]

        return cell.clock_energy_at(pin, self.slew, high) * self.rate(f"{name}.{pin}")


def majority(votes):
    if not votes:
        return None
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def gating_cells(figures):
    registers, gates, behind, share, free, free_power, other, activity = figures
    return [registers, gates, behind, "-" if share is None else f"{share:.3f}", free, milliwatts(free_power),
            other, "-" if activity is None else f"{activity:.3f}"]


def print_table(title, header, rows, widths):
    print(title)
    print()
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(text.ljust(width) if i == 0 else text.rjust(width) for i, (text, width) in enumerate(zip(header, widths))))
    print(line)
    for row in rows:
        if row is None:
            print(line)
            continue
        print("  ".join(str(text).ljust(width) if i == 0 else str(text).rjust(width) for i, (text, width) in enumerate(zip(row, widths))))
    print(line)
    print()


def compare_report(path, sums, table_total, title):
    """The table's groups against the figures of the sign-off report of the same run."""
    try:
        with open_text(path) as handle:
            figures = json.load(handle)["figures"]
        names = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
        report = {name: float(figures[name]) / 1e3 for name in names}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} gives no power figures: {error}")
    clock = sums["tree"][4] + sums["clock_gate"][4]
    sequential = sums["register"][4] + sums["clock_pin"][4]
    combinational = sum(sums[kind][4] for kind in ("logic", "repair", "hold", "port"))
    macros = sums["macro"][4]
    rows = [
        ["Clock (tree buffers, clock gates)", milliwatts(report["clock_power_mw"]), milliwatts(clock)],
        ["Sequential (registers)", milliwatts(report["sequential_power_mw"]), milliwatts(sequential)],
        ["Combinational", milliwatts(report["combinational_power_mw"]), milliwatts(combinational)],
        ["Macros", milliwatts(report["macro_power_mw"]), milliwatts(macros)],
        None,
        ["Total", milliwatts(report["power_mw"]), milliwatts(table_total)],
    ]
    print_table(f"Sign-off report against the table, mW{title}", ["Group", "Report", "Table"], rows, [34, 9, 9])
    cells_report = report["power_mw"] - report["macro_power_mw"]
    cells_table = table_total - macros
    print(f"The report's macro figure is {(report['macro_power_mw'] - macros) * 1e3:.3f} mW above the table's "
          f"macros, which the table does not hold. The standard cells come to {cells_report * 1e3:.3f} mW "
          f"in the report and {cells_table * 1e3:.3f} mW in the table.")
    print()
    difference = abs(cells_report - cells_table) / cells_report if cells_report else 1.0
    if difference > 1e-3:
        print(f"FAIL  power_breakdown: the standard cells differ by {100 * difference:.2f}% from {path}, "
              f"which is of another run")
        return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Power of a layout by class, by unit and clock-gate activity.")
    parser.add_argument("table", help="per-instance power (instance cell internal_w switching_w leakage_w total_w)")
    parser.add_argument("activity", help="workload activity, as the sign-off's power check writes it")
    parser.add_argument("netlist", help="netlist of the same layout (.v)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty views of the cells and macros at TT")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_ring"], help="clock ports, the main one first")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="nominal slew at the register clock pins (ps)")
    parser.add_argument("--csv", help="also write every figure to this CSV file")
    parser.add_argument("--name", default="", help="name of the run, for the titles")
    parser.add_argument("--report", help="report.json of the same sign-off run, to compare its power groups")
    args = parser.parse_args()

    try:
        return breakdown(args)
    except Failure as failure:
        print(f"FAIL  power_breakdown: {failure}")
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL  power_breakdown: cannot read an input: {error}")
    return 1


def breakdown(args):
    table = read_table(args.table)
    activity = read_activity(args.activity)
    netlist = read_netlist(args.netlist)

    absent = [name for name in table if name not in netlist.instances]
    extra = [name for name in netlist.instances if name not in table]
    if absent or extra:
        example = (absent or extra)[0]
        raise Failure(f"the table and the netlist differ: {len(absent)} instances only in the table, "
                      f"{len(extra)} only in the netlist, such as {example}")
    wanted = {cell for cell, values in table.values()}
    cells = read_liberty(args.liberty, wanted)

    design = Design(table, activity, netlist, cells, args.clocks, args.clock_slew)
    design.trace_clocks()
    design.classify()
    design.attribute()

    main_clock = args.clocks[0]
    clock_rates = {}
    for clock in args.clocks:
        if clock not in activity or activity[clock][0] <= 0:
            raise Failure(f"the activity gives no toggle rate for the clock port {clock}")
        clock_rates[clock] = activity[clock][0]

    # Sums by class and by unit

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unit_sums = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    flavours = defaultdict(lambda: [0, 0.0])
    clock_pins = {}
    over = []
    for name, (cell, (internal, switching, leakage, total)) in table.items():
        kind = design.kind[name]
        unit = design.unit[name]
        if kind == "register":
            pin_power = design.clock_pin_power(name)
            if pin_power > internal:
                over.append(pin_power / internal if internal > 0 else float("inf"))
            clock_pins[name] = pin_power
            entry = sums["clock_pin"]
            entry[0] += 1
            entry[1] += pin_power
            entry[4] += pin_power
            unit_sums[unit]["clock"] += pin_power
            internal -= pin_power
            total -= pin_power
        entry = sums[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        column = {"tree": "clock", "clock_gate": "clock", "register": "registers", "macro": "macros"}.get(
            kind, "combinational")
        unit_sums[unit][column] += total
        unit_cells[unit] += 1
        if kind not in ("macro", "physical"):
            match = FLAVOUR.search(cell)
            if not match:
                raise Failure(f"{name} ({cell}) is of no flavour of the kit")
            flavour = flavours[match.group(1)]
            flavour[0] += 1
            flavour[1] += leakage

    table_total = sum(values[3] for cell, values in table.values())
    table_leakage = sum(values[2] for cell, values in table.values())
    class_total = sum(entry[4] for entry in sums.values())
    unit_total = sum(sum(columns.values()) for columns in unit_sums.values())
    macro_leakage = sums["macro"][3]
    flavour_total = sum(entry[1] for entry in flavours.values()) + macro_leakage + sums["physical"][3]

    records = []
    title = f" ({args.name})" if args.name else ""

    # By class

    rows = []
    for group, kinds in GROUPS:
        group_entry = [sum(sums[kind][i] for kind in kinds) for i in range(5)]
        if group == "Clock network":
            group_entry[0] = sums["tree"][0] + sums["clock_gate"][0]
        rows.append([group, group_entry[0]] + [milliwatts(value) for value in group_entry[1:]]
                    + [f"{100 * group_entry[4] / table_total:.1f}"])
        records.append(("class", group, CLASS_COLUMNS, group_entry))
        if len(kinds) > 1:
            for kind in kinds:
                entry = sums[kind]
                label = dict(CLASSES)[kind]
                rows.append([f"  {label}", entry[0]] + [milliwatts(value) for value in entry[1:]]
                            + [f"{100 * entry[4] / table_total:.1f}"])
                records.append(("class", label, CLASS_COLUMNS, entry))
    rows.append(None)
    totals = [sum(sums[kind][i] for kind in sums) for i in range(5)]
    totals[0] = len(table)
    rows.append(["Total", totals[0]] + [milliwatts(value) for value in totals[1:]] + ["100.0"])
    print_table(f"Power by class, mW{title}", ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "%"],
                rows, [36, 7, 9, 9, 9, 9, 6])
    print(f"The register clock pins are an estimate from the kit's TT Liberty at a clock slew of "
          f"{args.clock_slew:g} ps, taken out of the registers' internal power. {len(over)} registers have "
          f"less internal power in the table than the estimate"
          + (f", by at most {100 * (max(over) - 1):.1f}%." if over else "."))
    print()

    # Leakage by flavour

    rows = []
    for tag in ("R", "L", "SL", "SRAM"):
        if tag in flavours:
            count, leakage = flavours[tag]
            rows.append([FLAVOUR_NAMES[tag], count, milliwatts(leakage), f"{100 * leakage / table_leakage:.1f}"])
            records.append(("leakage", FLAVOUR_NAMES[tag], ("cells", "leakage_w"), [count, leakage]))
    rows.append(["macros", sums["macro"][0], milliwatts(macro_leakage), f"{100 * macro_leakage / table_leakage:.1f}"])
    rows.append(None)
    rows.append(["Total", sum(entry[0] for entry in flavours.values()) + sums["macro"][0],
                 milliwatts(table_leakage), "100.0"])
    print_table(f"Leakage by flavour, mW{title}", ["Flavour", "Cells", "Leakage", "%"], rows, [12, 7, 9, 6])

    # By unit

    rows = []
    order = sorted(unit_sums, key=lambda unit: -sum(unit_sums[unit].values()))
    for unit in order:
        columns = unit_sums[unit]
        total = sum(columns.values())
        rows.append([unit, unit_cells[unit], milliwatts(columns["clock"]), milliwatts(columns["registers"]),
                     milliwatts(columns["combinational"]), milliwatts(columns["macros"]), milliwatts(total),
                     f"{100 * total / table_total:.1f}"])
        records.append(("unit", unit, UNIT_COLUMNS, [unit_cells[unit], columns["clock"], columns["registers"],
                                        columns["combinational"], columns["macros"], total]))
    rows.append(None)
    column_totals = {column: sum(unit_sums[unit][column] for unit in unit_sums)
                     for column in ("clock", "registers", "combinational", "macros")}
    rows.append(["Total", len(table)] + [milliwatts(column_totals[column]) for column in
                                         ("clock", "registers", "combinational", "macros")]
                + [milliwatts(unit_total), "100.0"])
    print_table(f"Power by unit, mW{title}",
                ["Unit", "Cells", "Clock", "Registers", "Comb.", "Macros", "Total", "%"],
                rows, [20, 7, 8, 9, 8, 8, 8, 6])
    shared = sum(1 for name in design.tree if design.unit[name] == SHARED_TREE)
    print(f"Clock: clock gates, register clock pins (estimate) and the tree buffers whose sinks all lie in the "
          f"unit; the {shared} tree buffers whose sinks span several units stand in {SHARED_TREE}. "
          f"Unnamed cells take the unit of most of their loads, {design.by_drivers} of them that of their drivers.")
    print()

    # Clock gates

    gated = defaultdict(list)
    for register, (root, gate, pin) in design.register_root.items():
        gated[gate].append(register)
    unit_gates = defaultdict(lambda: {"gates": 0, "behind": 0, "weighted": 0.0, "free": 0, "free_w": 0.0,
                                       "other": 0, "registers": 0, "activity": 0.0})
    for gate in sorted(design.gates):
        cell = cells[table[gate][0]]
        share = design.rate(f"{gate}.{cell.gate_output}") / clock_rates[design.gates[gate][0]]
        behind = len(gated.get(gate, []))
        unit = unit_of(gate) or design.unit[gate]
        entry = unit_gates[unit]
        entry["gates"] += 1
        entry["behind"] += behind
        entry["weighted"] += share * behind
        records.append(("gate", gate, ("unit", "registers", "pass_share"), [unit, behind, share]))
    drifting = 0
    for register, (root, gate, pin) in design.register_root.items():
        entry = unit_gates[design.unit[register]]
        entry["registers"] += 1
        share = design.rate(f"{register}.{pin}") / clock_rates[root]
        entry["activity"] += share
        if gate is None and root == main_clock:
            entry["free"] += 1
            entry["free_w"] += clock_pins[register]
        elif gate is None:
            entry["other"] += 1
        if gate is None and abs(share - 1.0) > 0.01:
            drifting += 1

    def ratio(numerator, denominator):
        return numerator / denominator if denominator else None

    rows = []
    for unit in sorted(unit_gates, key=lambda unit: (-unit_gates[unit]["registers"], unit)):
        entry = unit_gates[unit]
        figures = [entry["registers"], entry["gates"], entry["behind"], ratio(entry["weighted"], entry["behind"]),
                   entry["free"], entry["free_w"], entry["other"], ratio(entry["activity"], entry["registers"])]
        rows.append([unit] + gating_cells(figures))
        records.append(("gating", unit, GATING_COLUMNS, ["" if value is None else value for value in figures]))
    rows.append(None)
    figures = [sum(entry[key] for entry in unit_gates.values())
               for key in ("registers", "gates", "behind", "weighted", "free", "free_w", "other", "activity")]
    figures[3] = ratio(figures[3], figures[2])
    figures[7] = ratio(figures[7], figures[0])
    rows.append(["Total"] + gating_cells(figures))
    print_table(f"Clock gating by unit{title}",
                ["Unit", "Regs", "Gates", "Gated regs", "Pass", f"Free {main_clock}", "Free mW", "Other clk",
                 "Clk act."],
                rows, [20, 6, 6, 10, 6, 13, 8, 9, 8])
    print(f"Pass is the share of its clock's cycles in which a gate passes the clock (toggle rate of its output "
          f"over that of the clock port), averaged over the gates of the unit weighted by the registers behind "
          f"each. Free {main_clock} counts the registers that take {main_clock} through no gate and Free mW their "
          f"clock pins (estimate), Other clk the registers of the other clocks that no gate feeds, and Clk act. "
          f"is the mean toggle rate of the unit's register clock pins over that of their clock port. {drifting} "
          f"registers that no gate feeds toggle more than 1% away from their clock port.")
    print()
    if design.stray_sinks:
        print(f"{len(design.stray_sinks)} clock nets reach pins that are no clock pin, such as {design.stray_sinks[0]}.")
        print()

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "column", "value"])
            for kind, row, columns, values in records:
                for column, value in zip(columns, values):
                    writer.writerow([kind, row, column, f"{value:.6g}" if isinstance(value, float) else value])

    failed = False
    if args.report:
        failed = compare_report(args.report, sums, table_total, title)

    print(f"FIGURE power_table_mw {table_total * 1e3:.3f}")
    print(f"FIGURE power_clock_network_mw {sum(sums[kind][4] for kind in ('tree', 'clock_gate', 'clock_pin')) * 1e3:.3f}")
    print(f"FIGURE power_registers_mw {sums['register'][4] * 1e3:.3f}")
    print(f"FIGURE power_combinational_mw {sum(sums[kind][4] for kind in ('logic', 'repair', 'hold', 'port')) * 1e3:.3f}")
    print(f"FIGURE power_macros_mw {sums['macro'][4] * 1e3:.3f}")
    print(f"FIGURE power_standard_cells_mw {(table_total - sums['macro'][4]) * 1e3:.3f}")

    for label, value in (("class", class_total), ("unit", unit_total), ("leakage by flavour", flavour_total)):
        reference = table_leakage if label == "leakage by flavour" else table_total
        difference = abs(value - reference) / reference if reference else 0.0
        if difference > 1e-3:
            print(f"FAIL  power_breakdown: the {label} totals come to {value * 1e3:.4f} mW against "
                  f"{reference * 1e3:.4f} mW in the table ({100 * difference:.3f}%)")
            failed = True
    if failed:
        return 1
    print(f"PASS  power_breakdown: the class, unit and flavour totals add up to the table's "
          f"{table_total * 1e3:.3f} mW and {table_leakage * 1e3:.3f} mW of leakage within 0.1%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
