#!/usr/bin/env python3
# ----------------------------------------------------------------------
# base_layer_digest.py    Digests of the base layers of a GDS
# ----------------------------------------------------------------------

import argparse
import hashlib
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# ASAP7's GDS numbers of the layers below M2: those of the kit cells and
# fillers, and M1, which also holds the power rails and any M1 wires of
# the router. Every datatype of these layers is a base layer.
BASE_LAYERS = {
    1:   "WELL",
    2:   "FIN",
    3:   "PSUB",
    7:   "GATE",
    8:   "DUMMY",
    10:  "GCUT",
    11:  "ACTIVE",
    12:  "NSELECT",
    13:  "PSELECT",
    16:  "LIG",
    17:  "LISD",
    18:  "V0",
    19:  "M1",
    29:  "V0.LABEL",
    88:  "SDT",
    97:  "SLVT",
    98:  "LVT",
    99:  "SRAMDRC",
    100: "BOUNDARY",
    110: "SRAMVT",
}

DATATYPES = {0: "", 2: ".LABEL", 3: ".NET", 4: ".BLOCKAGE", 251: ".PIN"}

# V1 and the layers above it, and the markers that the DEF reader adds
# at the top level: placement blockages (31), regions (32) and the die
# area (235). The blockage and region layers have no name in the
# technology, so the reader takes the first free numbers for them.
UPPER_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
MARKER_LAYERS = {31, 32, 235}


def layer_name(layer, datatype):
    return BASE_LAYERS[layer] + DATATYPES.get(datatype, f".{datatype}")


# ----------------------------------------------------------------------
# Digest
# ----------------------------------------------------------------------


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text_string!r} {shape.text_trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    raise ValueError(f"shape of an unknown kind: {shape}")


def placements(cell):
    found = defaultdict(list)
    for instance in cell.each_inst():
        array = instance.cell_inst
        for trans in (array.each_cplx_trans() if array.is_complex() else array.each_trans()):
            found[instance.cell_index].append(str(trans))
    return {child: sorted(places) for child, places in found.items()}


def digest_layer(layout, index, placed, place_digest):
    """Digest and flat shape count of every cell on one layer.

    A cell's digest covers its own shapes and, for each distinct content
    of its children on the layer, the sorted placements of the children
    that have it. Cells with the same content on the layer are merged, so
    the digest is that of the flat geometry up to the grouping of equal
    cells, whatever the order in which shapes and instances were written.
    """
    digest, count = {}, {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = sorted(shape_text(shape) for shape in cell.shapes(index).each())
        total = len(own)
        groups = defaultdict(list)
        for child, places in placed[cell_index].items():
            if child in digest:
                groups[digest[child]].append(child)
                total += count[child] * len(places)
        if not own and not groups:
            continue
        hasher = hashlib.sha256()
        for text in own:
            hasher.update(f"shape {text}\n".encode())
        for content in sorted(groups):
            children = groups[content]
            if len(children) == 1:
                block = place_digest[cell_index][children[0]]
            else:
                merged = sorted(place for child in children for place in placed[cell_index][child])
                block = hashlib.sha256("\n".join(merged).encode()).hexdigest()
            hasher.update(f"cell {content} at {block}\n".encode())
        digest[cell_index] = hasher.hexdigest()
        count[cell_index] = total
    return digest, count


def write_digests(gds, output, note):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds} has {len(tops)} top cells")
    top = tops[0].cell_index()

    # Layers, each a base layer, an upper layer or a marker
    base = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS:
            base.append((info.layer, info.datatype, index))
        elif info.layer not in UPPER_LAYERS and info.layer not in MARKER_LAYERS:
            raise ValueError(f"layer {info.layer}/{info.datatype} is neither a base layer, an upper layer nor a marker")
    if not base:
        raise ValueError(f"{gds} has no base layers")

    placed = {cell.cell_index(): placements(cell) for cell in layout.each_cell()}
    place_digest = {cell: {child: hashlib.sha256("\n".join(places).encode()).hexdigest()
                           for child, places in children.items()}
                    for cell, children in placed.items()}

    lines = [f"# {note}", f"# {'layer':<14}  {'gds':<7}  {'shapes':>9}  sha256"]
    for layer, datatype, index in sorted(base):
        digest, count = digest_layer(layout, index, placed, place_digest)
        if top in digest:
            shapes, value = count[top], digest[top]
        else:
            shapes, value = 0, hashlib.sha256(b"").hexdigest()
        lines.append(f"{layer_name(layer, datatype):<16}  {f'{layer}/{datatype}':<7}  {shapes:>9}  {value}")
        print(f"base_layer_digest: {lines[-1]}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------


def read_digests(path):
    digests = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or "/" not in words[1]:
                raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}")
            digests[words[0]] = (int(words[2]), words[3])
    if not digests:
        raise ValueError(f"{path} holds no digests")
    return digests


def entry(digests, name):
    if name not in digests:
        return "absent"
    shapes, digest = digests[name]
    return f"{shapes} shapes {digest[:12]}"


def cell_layers(libraries, master):
    import klayout.db as db

    for path in libraries:
        layout = db.Layout()
        layout.read(path)
        if layout.has_cell(master):
            cell = layout.cell(master)
            names = set()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.layer in BASE_LAYERS and not cell.begin_shapes_rec(index).at_end():
                    names.add(layer_name(info.layer, info.datatype))
            return names
    raise ValueError(f"{master} is in none of the cell libraries")


def compare(reference_path, layout_path, master, libraries):
    reference = read_digests(reference_path)
    layout = read_digests(layout_path)
    differ = sorted(name for name in reference.keys() | layout.keys() if reference.get(name) != layout.get(name))
    print(f"FIGURE base_layers_differing {len(differ)}")
    for name in differ:
        print(f"base_layers: {name} differs: {entry(reference, name)} in {reference_path}, {entry(layout, name)} here")

    if not differ:
        print(f"FAIL  base_layers: no base layer differs from {reference_path}")
        return 1
    expected = sorted(cell_layers(libraries, master))
    missed = sorted(set(expected) - set(differ))
    stray = sorted(set(differ) - set(expected))
    if missed:
        print(f"FAIL  base_layers: {', '.join(missed)} of {master} do not differ")
    if stray:
        print(f"FAIL  base_layers: {', '.join(stray)} differ, which {master} does not draw")
    if missed or stray:
        return 1
    print(f"PASS  base_layers: the {len(differ)} layers of {master} differ and no other")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digests of the layers up to M1 of a GDS, or two sets compared.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="digest a GDS")
    write.add_argument("gds")
    write.add_argument("output")
    write.add_argument("--note", required=True, help="header line of the file")
    check = commands.add_parser("compare", help="the layers on which two digest files differ")
    check.add_argument("reference")
    check.add_argument("layout")
    check.add_argument("--moved", required=True, help="master of the cell that was moved")
    check.add_argument("--library", nargs="+", required=True, help="GDS files of the kit cells")
    args = parser.parse_args()

    try:
        if args.command == "write":
            return write_digests(args.gds, args.output, args.note)
        return compare(args.reference, args.layout, args.moved, args.library)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  base_layers: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
