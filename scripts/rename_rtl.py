#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rename_rtl.py    Copy of an RTL folder under prefixed names
# ----------------------------------------------------------------------
"""Copies the SystemVerilog files of an RTL folder with every module and
package that they define renamed to PREFIX + name, so that a second
release of the same design can be built into one simulation beside the
first. Macro models and kit cells are left out and keep their names,
because both releases share them.
"""

import argparse
import glob
import os
import re
import sys

DEFINITION = re.compile(r"^\s*(module|package)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="RTL folder (its *.sv files)")
    parser.add_argument("out", help="folder of the renamed copy")
    parser.add_argument("--prefix", default="reference_")
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    if not paths:
        print(f"FAIL  rename: no *.sv files in {args.rtl}")
        return 1
    sources = {}
    for path in paths:
        with open(path) as handle:
            sources[path] = handle.read()

    # Names defined in the folder
    names = set()
    for path, text in sources.items():
        found = [match.group(2) for match in DEFINITION.finditer(text)]
        if not found:
            print(f"FAIL  rename: {path} defines no module or package")
            return 1
        names.update(found)
    pattern = re.compile(r"(?<![\w$`.])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    # Renamed copies, packages first in the file list
    os.makedirs(args.out, exist_ok=True)
    written = []
    for path, text in sources.items():
        target = os.path.join(args.out, args.prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: args.prefix + match.group(1), text))
        written.append(target)
    written.sort(key=lambda target: (not target.endswith("_pkg.sv"), target))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")

    print(f"rename: {len(names)} modules and packages of {len(paths)} files renamed to {args.prefix}*")
    return 0


if __name__ == "__main__":
    sys.exit(main())
