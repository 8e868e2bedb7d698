#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py    Design description of a patched copy
# ----------------------------------------------------------------------
"""Writes the design description of a patched copy of the sources.

Sign-off reads every path of the description from the project's root,
so each file or folder that the copy holds is named inside the copy, and
every bench run reads its vectors from there.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description of the checkout")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("--bench-file", action="append", default=[],
                        help="a file that the patches add to the bench, from the copy's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        inside = os.path.join(args.copy, path)
        if os.path.exists(inside):
            return inside
        return path

    missing = []

    def moved_list(paths):
        result = []
        for path in paths:
            inside = moved(path)
            if inside == path and not path.startswith("doc/"):
                missing.append(path)
            result.append(inside)
        return result

    design["files"] = moved_list(design["files"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = moved_list(bench["files"])

    # Models of kit cells that the patches instantiate go after the cells
    # that the bench already names.
    cells = [index for index, path in enumerate(bench["files"]) if "/tb/cells/" in path]
    place = cells[-1] + 1 if cells else len(bench["files"])
    for path in args.bench_file:
        inside = os.path.join(args.copy, path)
        if not os.path.exists(inside):
            missing.append(path)
        bench["files"].insert(place, inside)
        place += 1

    bench["data"] = moved_list(bench["data"])

    # The bench takes its vector folder from +cases.
    cases = os.path.join(args.copy, "tests", "cases")
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    if missing:
        print("eco_design: not in the copy: " + " ".join(missing), file=sys.stderr)
        return 1
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
