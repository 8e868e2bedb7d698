#!/usr/bin/env python3
# ----------------------------------------------------------------------
# picture_floorplan.py    Floorplan picture of a placed DEF, cells by unit
# ----------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter
from operator import add

# ----------------------------------------------------------------------
# Units, ports and colors
# ----------------------------------------------------------------------

# A cell belongs to the first unit whose pattern matches the top level of
# its instance name.
UNITS = [
    ("input band, trackers",      r"u_band|u_trk\d+|u_clip_relay|u_dlc", "#4e79a7"),
    ("filter lanes, delay lines", r"u_lane\d+|u_buf_[eo]\d+",            "#59a14f"),
    ("rotators",                  r"u_rot\d+",                           "#9c755f"),
    ("coefficient bank",          r"u_coef",                             "#edc948"),
    ("FFTs",                      r"u_fft\d+",                           "#f28e2b"),
    ("power accumulators",        r"u_acc\d+",                           "#e15759"),
    ("decision",                  r"u_dec",                              "#b07aa1"),
    ("gain control",              r"u_gain",                             "#76b7b2"),
    ("status stream, RSSI log",   r"u_sts",                              "#ff9da7"),
    ("register file, ring node",  r"u_regs|u_ring|u_reset_ring",         "#2f4b7c"),
    ("clock tree, resets, other", r"clkbuf\w*|u_reset_core",             "#a0a0a0"),
]
OTHER = len(UNITS) - 1

# Spare and revision cells are painted over the units in a color of their
# own, and take a legend entry only in a layout that has them.
MARKED = ("spare and revision cells", r"spare_\d+_\d+_\w+|.*g_revision.*", "#ff00ff")

PORT_GROUPS = [
    ("samples",              r"smp_\w+"),
    ("gain",                 r"gain_\w+"),
    ("status",               r"sts_\w+"),
    ("ring",                 r"ring_\w+|clk_ring|rst_ring_n"),
    ("clocks, resets, test", r"clk_\w+|rst_\w+|scan_\w+"),
]

# A macro is u_macro in its wrapper, one level deeper (u_mem) in the
# accumulators, so its label is the first level above those.
MACRO_LEVELS = {"u_macro", "u_mem"}

PHYSICAL_SUBCLASSES = {"SPACER", "WELLTAP"}

# Clock, reset and scan-enable nets reach every unit, and would hand the
# buffers on them to whichever unit has the most registers.
MAX_FANOUT = 32

PAGE      = "#ffffff"
CORE      = "#eeeeee"
MACRO     = "#d0d0d0"
INK       = "#000000"
CORE_LINE = "#808080"
FONT      = "DejaVu-Sans"
FONT_SIZE = 12
MARGIN    = 30
TICK      = 5

LEGEND_COLUMNS = 4
LEGEND_ROW     = 19

# Cell area is averaged over squares of 2 SMOOTH + 1 pixels a side, and
# squares with less than MIN_COVER of it are drawn empty.
SMOOTH    = 2
MIN_COVER = 0.25

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[name] = {"class": "CORE", "subclass": "", "size": (0.0, 0.0)}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
                elif words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = words[1]
                    masters[name]["subclass"] = words[2] if words[2] != ";" else ""
    return masters, sites


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def placement(words):
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            at = words.index(keyword)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def read_nets(lines):
    nets = []
    listing = False
    for line in lines:
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            members = []
            nets.append(members)
            words = stripped.split()[2:]
            listing = True
        elif listing:
            words = stripped.split()
        else:
            continue
        for index, word in enumerate(words):
            if word in ("+", ";"):
                listing = False
                break
            if word == "(" and index + 1 < len(words) and words[index + 1] != "PIN":
                members.append(words[index + 1])
    return nets


def read_def(path, sites):
    design = {"components": [], "pins": [], "nets": [], "rows": []}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                xs, ys = zip(*((int(x), int(y)) for x, y in POINT.findall(line)))
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("ROW "):
                design["rows"].append(line.split())
            elif line.startswith("COMPONENTS "):
                for text in statements(lines, "END COMPONENTS"):
                    words = text.split()
                    if placement(words):
                        design["components"].append((words[1], words[2]) + placement(words))
            elif line.startswith("PINS "):
                for text in statements(lines, "END PINS"):
                    words = text.split()
                    if "SPECIAL" not in words and placement(words):
                        design["pins"].append((words[1],) + placement(words)[:2])
            elif line.startswith("NETS "):
                design["nets"] = read_nets(lines)

    # Core outline from the rows
    dbu = design["dbu"]
    boxes = []
    for words in design["rows"]:
        width, height = (round(size * dbu) for size in sites[words[2]])
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]), int(words[12])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    x0s, y0s, x1s, y1s = zip(*boxes)
    design["core"] = (min(x0s), min(y0s), max(x1s), max(y1s))
    return design


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------


def top_level(name):
    return re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]


def assign_units(cells, nets):
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    unit = [next((number for number, pattern in enumerate(patterns) if pattern.fullmatch(top_level(name))), -1)
            for name in cells]
    named = sum(1 for u in unit if u >= 0)

    index = {name: number for number, name in enumerate(cells)}
    net_cells = []
    for members in nets:
        found = {index[name] for name in members if name in index}
        if 1 < len(found) <= MAX_FANOUT:
            net_cells.append(list(found))
    cell_nets = [[] for _ in cells]
    for number, found in enumerate(net_cells):
        for cell in found:
            cell_nets[cell].append(number)

    # Synthesis names the combinational cells by number alone, so each one
    # takes the unit that most of its neighbours on nets have, a wave at a
    # time outward from the named registers.
    waiting = [cell for cell, u in enumerate(unit) if u < 0]
    while waiting:
        decided = []
        for cell in waiting:
            votes = Counter(unit[other] for net in cell_nets[cell] for other in net_cells[net] if unit[other] >= 0)
            if votes:
                decided.append((cell, min(votes, key=lambda u: (-votes[u], u))))
        if not decided:
            break
        for cell, u in decided:
            unit[cell] = u
        waiting = [cell for cell in waiting if unit[cell] < 0]
    for cell in waiting:
        unit[cell] = OTHER
    return unit, named, len(waiting)


def macro_label(name):
    levels = [level for level in re.split(r"[./]", name.lstrip("\\")) if level not in MACRO_LEVELS]
    return levels[-1] if levels else name


# ----------------------------------------------------------------------
# Cell raster
# ----------------------------------------------------------------------


def rgb(color):
    return bytes(int(color[i:i + 2], 16) for i in (1, 3, 5))


def box_sum(values, step, radius):
    total = list(values)
    for shift in range(step, (radius + 1) * step, step):
        total = list(map(add, total, values[shift:] + [0.0] * shift))
        total = list(map(add, total, [0.0] * shift + values[:-shift]))
    return total


def cell_raster(boxes, unit, width, height, to_pixels):
    pixels = width * height
    cover = [[0.0] * pixels for _ in UNITS]
    for box, u in zip(boxes, unit):
        left, top, right, bottom = to_pixels(box)
        area = cover[u]
        for row in range(max(int(top), 0), min(int(bottom - 1e-9) + 1, height)):
            share = min(bottom, row + 1) - max(top, row)
            for column in range(max(int(left), 0), min(int(right - 1e-9) + 1, width)):
                area[row * width + column] += share * (min(right, column + 1) - max(left, column))

    # A row is about one pixel high, so single pixels stripe and speckle.
    # Each pixel takes the unit with the most cell area around it instead.
    owner = [None] * pixels
    best = [0.0] * pixels
    density = [0.0] * pixels
    for u, area in enumerate(cover):
        area = box_sum(box_sum(area, 1, SMOOTH), width, SMOOTH)
        density = list(map(add, density, area))
        owner = [u if value > most else old for value, most, old in zip(area, best, owner)]
        best = list(map(max, best, area))
    least = MIN_COVER * (2 * SMOOTH + 1) ** 2
    return [u if total >= least else None for u, total in zip(owner, density)]


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------


def frame(left, top, right, bottom):
    # ImageMagick centres a pixel on whole coordinates, so a box of pixels
    # from left to right, exclusive, has its one-pixel outline on these.
    return f"{round(left)},{round(top)} {round(right) - 1},{round(bottom) - 1}"


def text_width(text):
    return 0.6 * FONT_SIZE * len(text)


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


def turned_text(x, y, angle, text):
    return ["push graphic-context", f"translate {x:.1f},{y:.1f}", f"rotate {angle}",
            f"text 0,0 {quote(text)}", "pop graphic-context"]


def edge_labels(places):
    spans = sorted((sum(along) / len(along), len(along), title) for title, along in places.items())
    merged = []
    for centre, count, title in spans:
        if merged:
            last_centre, last_count, last_title = merged[-1]
            if centre - last_centre < (text_width(last_title) + text_width(title)) / 2 + 10:
                total = last_count + count
                merged[-1] = ((last_centre * last_count + centre * count) / total, total, f"{last_title}, {title}")
                continue
        merged.append((centre, count, title))
    return [(centre, title) for centre, _, title in merged]


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--raster", required=True, help="cell raster to write (PPM)")
    parser.add_argument("--draw", required=True, help="drawing to write (MVG)")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file, sites)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # Page
    scale = (args.width - 2 * MARGIN) / (die_x1 - die_x0)
    die_width = round((die_x1 - die_x0) * scale)
    die_height = round((die_y1 - die_y0) * scale)
    page_width = die_width + 2 * MARGIN

    def on_page(x, y):
        return MARGIN + (x - die_x0) * scale, MARGIN + (die_y1 - y) * scale

    def in_die(box):
        x0, y0, x1, y1 = box
        return (x0 - die_x0) * scale, (die_y1 - y1) * scale, (x1 - die_x0) * scale, (die_y1 - y0) * scale

    # Cells and macros
    marked_pattern = re.compile(MARKED[1])
    cells, boxes, macros, marked = [], [], [], []
    for name, master, x, y, orient in design["components"]:
        lef = masters.get(master)
        if lef is None:
            sys.exit(f"picture_floorplan.py: {master} is in no LEF")
        if lef["class"] == "ENDCAP" or lef["subclass"] in PHYSICAL_SUBCLASSES:
            continue
        width, height = (round(size * dbu) for size in lef["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if lef["class"] == "BLOCK":
            macros.append((name, (x, y, x + width, y + height)))
        elif marked_pattern.fullmatch(name):
            marked.append((x, y, x + width, y + height))
        else:
            cells.append(name)
            boxes.append((x, y, x + width, y + height))
    unit, named, lost = assign_units(cells, design["nets"])
    legend = UNITS + [MARKED] if marked else UNITS
    legend_rows = len(legend) // LEGEND_COLUMNS + 1
    page_height = die_height + 2 * MARGIN + legend_rows * LEGEND_ROW

    counts = Counter(unit)
    print(f"{len(cells)} cells, {named} by name, {lost} in no unit; {len(macros)} macros; {len(design['pins'])} pins")
    for number, (title, _, _) in enumerate(UNITS):
        print(f"{counts[number]:8d}  {title}")
    if marked:
        print(f"{len(marked):8d}  {MARKED[0]}")

    # Raster of the cells, with the core shaded
    owner = cell_raster(boxes, unit, die_width, die_height, in_die)
    core_left, core_top = on_page(design["core"][0], design["core"][3])
    core_right, core_bottom = on_page(design["core"][2], design["core"][1])
    palette = [rgb(color) for _, _, color in UNITS]
    raster = bytearray(rgb(PAGE) * (page_width * page_height))
    for row in range(die_height):
        y = MARGIN + row + 0.5
        for column in range(die_width):
            x = MARGIN + column + 0.5
            u = owner[row * die_width + column]
            if u is not None:
                color = palette[u]
            elif core_left <= x <= core_right and core_top <= y <= core_bottom:
                color = rgb(CORE)
            else:
                continue
            at = 3 * ((MARGIN + row) * page_width + MARGIN + column)
            raster[at:at + 3] = color

    # Spare and revision cells over the units, each at least a pixel
    for box in marked:
        left, top, right, bottom = in_die(box)
        for row in range(max(int(top), 0), min(max(math.ceil(bottom), int(top) + 1), die_height)):
            for column in range(max(int(left), 0), min(max(math.ceil(right), int(left) + 1), die_width)):
                at = 3 * ((MARGIN + row) * page_width + MARGIN + column)
                raster[at:at + 3] = rgb(MARKED[2])
    with open(args.raster, "wb") as out:
        out.write(f"P6\n{page_width} {page_height}\n255\n".encode())
        out.write(raster)

    draw = [f"viewbox 0 0 {page_width} {page_height}",
            f"image over 0,0 0,0 {quote(args.raster)}",
            f"font {FONT}", f"font-size {FONT_SIZE}", "stroke-width 1"]

    # Die and core outlines
    draw += ["fill none", f"stroke {CORE_LINE}", "stroke-dasharray 4 3",
             f"rectangle {frame(core_left, core_top, core_right, core_bottom)}",
             "stroke-dasharray none", f"stroke {INK}",
             f"rectangle {frame(MARGIN - 1, MARGIN - 1, MARGIN + die_width + 1, MARGIN + die_height + 1)}"]

    # Macros
    draw.append("text-anchor middle")
    for name, (x0, y0, x1, y1) in sorted(macros):
        left, top = on_page(x0, y1)
        right, bottom = on_page(x1, y0)
        middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
        label = macro_label(name)
        draw += [f"fill {MACRO}", f"stroke {INK}", f"rectangle {frame(left, top, right, bottom)}",
                 f"fill {INK}", "stroke none"]
        if text_width(label) + 4 <= right - left:
            draw.append(f"text {middle_x:.1f},{middle_y + FONT_SIZE / 3:.1f} {quote(label)}")
        else:
            draw += turned_text(middle_x + FONT_SIZE / 3, middle_y, -90, label)

    # Pins, each a tick outward from its edge
    groups = [(title, re.compile(pattern)) for title, pattern in PORT_GROUPS]
    places = {edge: {} for edge in "WENS"}
    draw += [f"stroke {INK}", "fill none"]
    for name, x, y in design["pins"]:
        distance = {"W": x - die_x0, "E": die_x1 - x, "S": y - die_y0, "N": die_y1 - y}
        edge = min(distance, key=distance.get)
        px, py = on_page(x, y)
        column, row = int(px), int(py)
        if edge == "W":
            start, end = (MARGIN - 1, row), (MARGIN - TICK, row)
        elif edge == "E":
            start, end = (MARGIN + die_width, row), (MARGIN + die_width + TICK - 1, row)
        elif edge == "S":
            start, end = (column, MARGIN + die_height), (column, MARGIN + die_height + TICK - 1)
        else:
            start, end = (column, MARGIN - 1), (column, MARGIN - TICK)
        draw.append(f"line {start[0]},{start[1]} {end[0]},{end[1]}")
        port = re.sub(r"\[\d+\]$", "", name)
        title = next((title for title, pattern in groups if pattern.fullmatch(port)), "other")
        places[edge].setdefault(title, []).append(py if edge in "WE" else px)

    # Interface groups, joined where two on one edge would overlap
    draw += [f"fill {INK}", "stroke none"]
    gap = TICK + 4
    for centre, title in edge_labels(places["W"]):
        draw += turned_text(MARGIN - gap, centre, -90, title)
    for centre, title in edge_labels(places["E"]):
        draw += turned_text(MARGIN + die_width + gap, centre, 90, title)
    for centre, title in edge_labels(places["N"]):
        draw.append(f"text {centre:.1f},{MARGIN - gap - 3} {quote(title)}")
    for centre, title in edge_labels(places["S"]):
        draw.append(f"text {centre:.1f},{MARGIN + die_height + gap + FONT_SIZE - 2} {quote(title)}")

    # Legend, with the die size in the first free place
    column_width = die_width / LEGEND_COLUMNS
    legend_top = MARGIN + die_height + MARGIN
    draw.append("text-anchor start")
    for number, (title, _, color) in enumerate(legend):
        x = MARGIN + round((number % LEGEND_COLUMNS) * column_width)
        y = legend_top + (number // LEGEND_COLUMNS) * LEGEND_ROW
        draw += [f"fill {color}", f"stroke {INK}", f"rectangle {x},{y} {x + 12},{y + 12}",
                 f"fill {INK}", "stroke none", f"text {x + 18},{y + 11} {quote(title)}"]
    x = MARGIN + round((len(legend) % LEGEND_COLUMNS) * column_width)
    y = legend_top + (len(legend) // LEGEND_COLUMNS) * LEGEND_ROW
    size = f"die {(die_x1 - die_x0) / dbu:.2f} x {(die_y1 - die_y0) / dbu:.2f} um"
    draw.append(f"text {x},{y + 11} {quote(size)}")

    with open(args.draw, "w") as out:
        out.write("\n".join(draw) + "\n")


if __name__ == "__main__":
    main()
