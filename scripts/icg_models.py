#!/usr/bin/env python3
# ----------------------------------------------------------------------
# icg_models.py    Simulation models of every kit clock gate
# ----------------------------------------------------------------------
"""Writes one latch model for each clock gate cell of the given Liberty
files, taken from the hand-written model in tb/cells under each cell's
name, because repair resizes the clock gates and the Liberty views give
them no function that a model can be built from."""

import gzip
import re
import sys

TEMPLATE_FILE = "tb/cells/ICGx2_ASAP7_75t_L.sv"
TEMPLATE_NAME = "ICGx2_ASAP7_75t_L"


def cell_names(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"cell \((ICG\w+)\)", handle.read())


def main(argv):
    if len(argv) < 3:
        print("usage: icg_models.py OUTPUT LIBERTY...", file=sys.stderr)
        return 2
    with open(TEMPLATE_FILE) as handle:
        template = handle.read()
    body = template[template.index("module " + TEMPLATE_NAME):]

    names = set()
    for path in argv[2:]:
        names.update(cell_names(path))
    names.discard(TEMPLATE_NAME)
    if not names:
        print("icg_models.py: no clock gate cell in the Liberty files", file=sys.stderr)
        return 1

    with open(argv[1], "w") as out:
        out.write("// Written by scripts/icg_models.py from %s\n\n" % TEMPLATE_FILE)
        for name in sorted(names):
            out.write(body.replace(TEMPLATE_NAME, name) + "\n")
    print("icg_models.py: %d clock gate models" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
