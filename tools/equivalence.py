#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equivalence.py    eqcheck job of a layout netlist against the RTL
# ----------------------------------------------------------------------
"""Proves a layout netlist equal to the RTL in the functional mode.

usage: equivalence.py NETLIST FOLDER

The environment gives DESIGN_TOP, RTL_FILES, LIB_SLOW, MACRO_LIBS, THREADS
and SYNTH_DIR (whose stages/ folder holds the synthesis hints).
"""
import os
import re
import shutil
import subprocess
import sys


def strip_scan_outputs(source, target, top):
    """Copies the netlist with the scan outputs turned into plain wires."""
    text = open(source).read()
    head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not head:
        sys.exit(f"equivalence: no module {top} in {source}")
    ports = [p.strip() for p in head.group(1).split(",")]
    kept = ", ".join(p for p in ports if p and not p.startswith("scan_out"))
    text = text[:head.start(1)] + kept + text[head.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
    if count != 1:
        sys.exit(f"equivalence: scan_out declared {count} times in {source}")
    open(target, "w").write(text)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, folder = sys.argv[1], os.path.realpath(sys.argv[2])
    top = os.environ["DESIGN_TOP"]
    libs = os.environ["LIB_SLOW"].split() + os.environ["MACRO_LIBS"].split()
    rtl = [os.path.abspath(f) for f in os.environ["RTL_FILES"].split()]
    stages = os.path.realpath(os.path.join(os.environ["SYNTH_DIR"], "stages"))

    # eqcheck refuses inputs in its working folder and paths through links.
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", top, "--remove-port", "scan_out", "-o", reference]
    for lib in libs:
        command += ["--lib", lib]
    subprocess.run(command + rtl, check=True, cwd=folder)

    strip_scan_outputs(netlist, os.path.join(inputs, "net.v"), top)

    names = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = {
        "input_paths": "\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top": f"'{top}'",
        "verilog_design2_top": f"'{top}'",
        "liberty_files": names(libs),
        "mode": "replace",
        "golden_x": "free",
        "coarse_cells": "true",
        "clock": "['clk_core', 'clk_ring']",
        "constants": "{scan_en: 0}",
        "control_rule": "off",
        "hints": "['in/stages']",
        "report_json": "report.json",
        "log_file": "eqcheck.log",
        "budget_wall_s": "300",
        "threads": os.environ.get("THREADS", "4"),
    }
    with open(os.path.join(folder, "job.yaml"), "w") as file:
        for key, value in job.items():
            file.write(f"{key}: {value}\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equivalence: eqcheck exit {result.returncode} ({'equal' if result.returncode == 0 else 'not proved'})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
