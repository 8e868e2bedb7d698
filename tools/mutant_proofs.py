#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_proofs.py    eqcheck of RTL mutants against the original
# ----------------------------------------------------------------------
"""Proves each mutated module, and where that fails the whole design,
equal to the original RTL after the same reset.

usage: mutant_proofs.py [--control PATCH] [--only PATCH..] [--no-design]
                        PATCH_FOLDER OUT_FOLDER

The environment gives DESIGN_TOP, RTL_FILES, LIB_SLOW, MACRO_LIBS,
DONT_USE_SYNTH and THREADS, as the Makefile exports them.
"""
import argparse
import concurrent.futures
import csv
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

MODULE_BUDGET_S = 300
DESIGN_BUDGET_S = 600
# Under settle_on: two_clocks eqcheck takes one reset tick of both
# clocks; the synchronizers then hold each domain reset two edges longer.
DESIGN_RESET_CYCLES = 1
PARALLEL_PROOFS = 2

# eqcheck enforces its own budget; this only catches a hung process.
OVERRUN_S = 180

VERDICTS = {0: "equal", 1: "not equal", 2: "no answer"}
COLUMNS = ["patch", "module", "parameters", "scope", "mode", "reset_cycles", "held", "exit",
           "verdict", "seconds", "first_difference", "synthesis", "folder"]

print_lock = threading.Lock()


class CouldNotRun(Exception):
    pass


def say(text):
    with print_lock:
        print(text, flush=True)


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as file:
        result = subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CouldNotRun(f"{command[0]} {command[1]} exit {result.returncode} ({log}):\n  " + "\n  ".join(tail))


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def yaml_map(items):
    return "{" + ", ".join(f"{name}: {value}" for name, value in items.items()) + "}"


# ----------------------------------------------------------------------
# Setting
# ----------------------------------------------------------------------

class Setting:
    def __init__(self, out):
        self.out = out
        self.top = os.environ["DESIGN_TOP"]
        self.rtl = os.environ["RTL_FILES"].split()
        self.libs = os.environ["LIB_SLOW"].split() + os.environ["MACRO_LIBS"].split()
        self.dont_use = os.environ.get("DONT_USE_SYNTH", "").split()
        self.threads = os.environ.get("THREADS", "4")
        self.lib_args = [word for lib in self.libs for word in ("--lib", lib)]
        self.synchronizer = None

    def sources(self, root):
        return [os.path.join(root, path) for path in self.rtl]


def module_of(patch):
    """The module that a patch changes, from the one file it names."""
    lines = open(patch).read().splitlines()
    if not lines or not lines[0].startswith("Mutant: "):
        raise CouldNotRun(f"{patch}: first line is not 'Mutant: ...'")
    files = [line[len("+++ b/"):].split()[0] for line in lines if line.startswith("+++ b/")]
    if len(files) != 1:
        raise CouldNotRun(f"{patch}: changes {len(files)} files, not one")
    if not os.path.exists(files[0]):
        raise CouldNotRun(f"{patch}: {files[0]} does not exist")
    modules = re.findall(r"^\s*module\s+(\w+)", open(files[0]).read(), re.M)
    if len(modules) != 1:
        raise CouldNotRun(f"{files[0]}: {len(modules)} modules")
    return lines[0][len("Mutant: "):], files[0], modules[0]


def parameter_sets(setting, module, folder):
    """The parameter values of the module's instances in the design."""
    if module == setting.top:
        return [{}]
    os.makedirs(folder, exist_ok=True)
    boxed = os.path.join(folder, "boxed.v")
    run(["gatesyn", "ref", "--top", setting.top, *setting.lib_args, "--blackbox", module,
         "--boxes-by-parameters", "-o", boxed, *setting.rtl], os.path.join(folder, "boxed.log"))
    sets = []
    for line in open(boxed + ".boxes"):
        found = re.match(r"//\s*\w+: %s #\((.*)\)\s*$" % re.escape(module), line)
        if found:
            values = re.findall(r"\.(\w+)\((\d+)'s?h([0-9a-fA-F]+)\)", found.group(1))
            sets.append({name: int(value, 16) for name, _, value in values})
    return sets or [{}]


def ports_of(reference):
    """Port directions and ranges from the declarations of the flat
    reference."""
    ports = {}
    for direction, bits, name in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\w+)\s*;",
                                            open(reference).read(), re.M):
        ports[name] = (direction, bits.strip())
    if not ports:
        raise CouldNotRun(f"{reference}: no ports")
    return ports


def parameter_args(parameters):
    return [f"-G{name}={value}" for name, value in parameters.items()]


def parameter_text(parameters):
    return " ".join(f"{name}={value}" for name, value in parameters.items())


# ----------------------------------------------------------------------
# Claim
# ----------------------------------------------------------------------

def claim(ports):
    """Clocks, reset and held inputs of the functional mode, by port name.

    Active-low resets end in _n. Scan stays off, so the claim is that of
    the functional mode alone.
    """
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    clocks = [name for name in inputs if name.startswith("clk")]
    resets = {name: 0 if name.endswith("_n") else 1 for name in inputs if name.startswith("rst")}
    held = {name: 0 for name in inputs if name in ("scan_en", "scan_mode")}
    return clocks, resets, held


# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

def reference(setting, module, parameters, folder, sources=None):
    """The module as eqcheck's golden, and its ports."""
    if not os.path.exists(os.path.join(folder, "ref.v")):
        os.makedirs(folder, exist_ok=True)
        run(["gatesyn", "ref", "--top", module, *parameter_args(parameters), *setting.lib_args,
             "--findings", os.path.join(folder, "ref.findings"), "-o", os.path.join(folder, "ref.v"),
             *(sources or setting.rtl)], os.path.join(folder, "ref.log"))
    return folder, ports_of(os.path.join(folder, "ref.v"))


def mutate(patch, folder):
    """A copy of rtl/ with the patch applied, outside the repository."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    with open(patch) as file:
        result = subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=file, capture_output=True, text=True)
    if result.returncode != 0:
        raise CouldNotRun(f"{patch} does not apply: {result.stdout}{result.stderr}")


def synthesize(setting, module, parameters, sources, folder):
    """The mutated module as a netlist, with its stages as hints. Returns
    whether the self-check of synthesis proved every step.

    eqcheck reads no RTL as the candidate, so the mutant is synthesized.
    """
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = ["gatesyn", "--top", module, *parameter_args(parameters), *setting.lib_args,
               "--threads", setting.threads, "--same-polarity", "--provable",
               "--stages", os.path.join(folder, "stages"), "-o", os.path.join(folder, "net.v")]
    for pattern in setting.dont_use:
        command += ["--dont-use", pattern]
    log = os.path.join(folder, "synth.log")
    run(command + sources, log)
    self_check = re.search(r"\[PROOF-001\] self-check: (\w+)", open(log).read())
    if not self_check:
        raise CouldNotRun(f"{log}: no self-check of synthesis")
    return self_check.group(1) == "proved"


def prove(setting, module, golden, candidate, ports, reset_cycles, budget, folder):
    """One eqcheck job; returns exit, seconds and the first difference."""
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)
    shutil.copy(os.path.join(golden, "ref.v"), inputs)
    shutil.copy(os.path.join(golden, "ref.v.boxes"), inputs)
    shutil.copy(os.path.join(candidate, "net.v"), inputs)
    shutil.copytree(os.path.join(candidate, "stages"), os.path.join(inputs, "stages"))

    clocks, resets, held = claim(ports)
    job = {
        "input_paths": "\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top": f"'{module}'",
        "verilog_design2_top": f"'{module}'",
        "liberty_files": yaml_list(setting.libs),
        "golden_x": "free",
        "coarse_cells": "true",
        "hints": "['in/stages']",
        "report_json": "report.json",
        "log_file": "eqcheck.log",
        "budget_wall_s": str(budget),
        "threads": setting.threads,
    }
    # A module without a reset input has no registers here: its proof is
    # combinational and mode reset has nothing to hold.
    if resets:
        job.update({"mode": "reset", "registers": "free", "reset": yaml_map(resets),
                    "reset_cycles": str(reset_cycles)})
        mode = f"reset {parameter_text(resets)}, free registers"
    else:
        job.update({"mode": "strict", "registers": "free"})
        mode, reset_cycles = "strict, free registers", ""
    if clocks:
        job["clock"] = yaml_list(clocks)
    if held:
        job["constants"] = yaml_map(held)
    # Several clocks: pulses and crossings are left to the sign-off
    # crossings check, as in the layout proof. A reset tick is one tick of
    # each clock, since both domains come out of reset together.
    if len(clocks) > 1:
        job["control_rule"] = "off"
        job["settle_on"] = "two_clocks"
        mode += ", ticks of both clocks"
    with open(os.path.join(folder, "job.yaml"), "w") as file:
        for key, value in job.items():
            file.write(f"{key}: {value}\n")

    started = time.monotonic()
    try:
        with open(os.path.join(folder, "stdout.log"), "w") as file:
            status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=file,
                                    stderr=subprocess.STDOUT, timeout=budget + OVERRUN_S).returncode
    except subprocess.TimeoutExpired:
        raise CouldNotRun(f"{folder}: eqcheck ran past its budget of {budget} s")
    seconds = time.monotonic() - started

    if status not in VERDICTS:
        tail = open(os.path.join(folder, "stdout.log")).read().splitlines()[-5:]
        raise CouldNotRun(f"{folder}: eqcheck exit {status}:\n  " + "\n  ".join(tail))
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
        reported = report["exit_code"]
        differences = report["comparison"]["differences"] if status == 1 else []
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CouldNotRun(f"{folder}: report not read ({error})")
    if reported != status:
        raise CouldNotRun(f"{folder}: report gives exit {reported}, the process {status}")
    first = ""
    if differences:
        first = f"{differences[0]['golden']} (frame {differences[0].get('frames', '?')})"
    elif status == 1:
        first = report.get("why", "")
    return {"mode": mode, "reset_cycles": reset_cycles, "held": parameter_text(held), "exit": status,
            "verdict": VERDICTS[status], "seconds": round(seconds), "first_difference": first}


# ----------------------------------------------------------------------
# Reset environment
# ----------------------------------------------------------------------

ENVIRONMENT_TOP = "mutant_reset_env"


def reset_environment(module, parameters, ports, synchronizer, folder):
    """A wrapper in which the reset synchronizer drives the module's rst,
    as in the design, so that every reset lasts at least two clock edges.

    The synchronizer's other inputs are tied to 0 (functional mode).
    Returns the wrapper's file and ports, or None where the module has no
    single clock and rst.
    """
    sync_name, sync_ports = synchronizer
    clocks, resets, _ = claim(ports)
    sync_clocks, sync_resets, _ = claim(sync_ports)
    sync_outputs = [name for name, (direction, _) in sync_ports.items() if direction == "output"]
    if len(clocks) != 1 or list(resets) != ["rst"] or len(sync_clocks) != 1 or len(sync_outputs) != 1:
        return None
    outer = {clocks[0]: ports[clocks[0]]}
    outer |= {name: sync_ports[name] for name in sync_resets}
    outer |= {name: port for name, port in ports.items() if name not in outer and name != "rst"}

    sync_pins = []
    for name, (direction, _) in sync_ports.items():
        if name in sync_clocks:
            sync_pins.append(f".{name} ({clocks[0]})")
        elif name in sync_resets:
            sync_pins.append(f".{name} ({name})")
        elif direction == "output":
            sync_pins.append(f".{name} (rst)")
        else:
            sync_pins.append(f".{name} (1'b0)")
    values = ", ".join(f".{name} ({value})" for name, value in parameters.items())
    text = [f"module {ENVIRONMENT_TOP} ("]
    text.append(",\n".join(f"  {direction} logic {bits} {name}".replace("  ", " ").replace("( ", "(")
                           .rstrip() for name, (direction, bits) in outer.items()))
    text.append(");")
    text.append("  logic rst;")
    text.append(f"  {sync_name} u_reset ({', '.join(sync_pins)});")
    text.append(f"  {module} {'#(' + values + ') ' if values else ''}u_module "
                f"({', '.join(f'.{name} ({name})' for name in ports)});")
    text.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "reset_env.sv")
    with open(path, "w") as file:
        file.write("\n".join(text) + "\n")
    return path, outer


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def attempt(setting, top, parameters, golden, ports, sources, net, proved, cycles, budget, folder, scope):
    """One proof of a netlist against the original. Where the self-check
    of synthesis only simulated some registers, an equal verdict is backed
    by a proof of the netlist against the mutated RTL, so that it holds for
    the mutant and not only for its netlist."""
    result = prove(setting, top, golden, net, ports, cycles, budget, folder)
    result["synthesis"] = "self-check proved" if proved else "self-check partial"
    if result["exit"] == 0 and not proved:
        mutant, _ = reference(setting, top, parameters, net + "_ref", sources)
        again = prove(setting, top, mutant, net, ports, cycles, budget, folder + "_synthesis")
        result["synthesis"] = f"eqcheck {again['verdict']}"
    return result | {"scope": scope, "folder": folder}


def module_case(setting, name, module, parameters, index, golden, ports):
    """The mutated module at one set of parameters: one reset cycle, and
    two where one does not prove it. Where neither proves it, the module
    behind the reset synchronizer as well."""
    case = os.path.join(setting.out, name, f"module_{index}")
    sources = setting.sources(os.path.join(setting.out, name, "src"))
    net = os.path.join(case, "net")
    proved = synthesize(setting, module, parameters, sources, net)
    rows = []
    for cycles in (1, 2):
        rows.append(attempt(setting, module, parameters, golden, ports, sources, net, proved, cycles,
                            MODULE_BUDGET_S, os.path.join(case, f"reset_{cycles}"), "module"))
        if rows[-1]["exit"] == 0 or rows[-1]["reset_cycles"] == "":
            return rows

    if not setting.synchronizer:
        return rows
    environment = reset_environment(module, parameters, ports, setting.synchronizer,
                                    os.path.join(case, "environment"))
    if not environment:
        return rows
    wrapper, outer = environment
    golden, _ = reference(setting, ENVIRONMENT_TOP, {}, os.path.join(case, "environment", "ref"),
                          setting.rtl + [wrapper])
    net = os.path.join(case, "environment_net")
    proved = synthesize(setting, ENVIRONMENT_TOP, {}, sources + [wrapper], net)
    for cycles in (1, 2):
        rows.append(attempt(setting, ENVIRONMENT_TOP, {}, golden, outer, sources + [wrapper], net, proved,
                            cycles, MODULE_BUDGET_S, os.path.join(case, f"environment_{cycles}"),
                            f"behind {setting.synchronizer[0]}"))
        if rows[-1]["exit"] == 0:
            break
    return rows


def design_case(setting, name, golden, ports):
    case = os.path.join(setting.out, name, "design")
    sources = setting.sources(os.path.join(setting.out, name, "src"))
    net = os.path.join(case, "net")
    proved = synthesize(setting, setting.top, {}, sources, net)
    return [attempt(setting, setting.top, {}, golden, ports, sources, net, proved, DESIGN_RESET_CYCLES,
                    DESIGN_BUDGET_S, os.path.join(case, "proof"), "design")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patches")
    parser.add_argument("out")
    parser.add_argument("--control", help="patch that must come out not equal at module level")
    parser.add_argument("--only", nargs="+", help="patch names to run")
    parser.add_argument("--no-design", action="store_true", help="no proofs of the whole design")
    parser.add_argument("--reset-sync", help="module that drives each domain reset from its pin")
    args = parser.parse_args()

    # eqcheck refuses paths through a symbolic link.
    setting = Setting(os.path.realpath(args.out))
    shutil.rmtree(os.path.join(setting.out, "ref"), ignore_errors=True)
    os.makedirs(setting.out, exist_ok=True)
    if args.reset_sync:
        try:
            setting.synchronizer = (args.reset_sync, reference(setting, args.reset_sync, {}, os.path.join(
                setting.out, "ref", args.reset_sync))[1])
        except CouldNotRun as error:
            sys.exit(f"mutant_proofs: {error}")
    patches = sorted(glob.glob(os.path.join(args.patches, "*.patch")))
    if args.only:
        patches = [patch for patch in patches if os.path.basename(patch)[:-6] in args.only]
    if not patches:
        sys.exit(f"mutant_proofs: no patches in {args.patches}")
    names = [os.path.basename(patch)[:-6] for patch in patches]
    if args.control and args.control not in names:
        sys.exit(f"mutant_proofs: control {args.control} is not among the patches")

    rows, failures = [], []
    summary = os.path.join(setting.out, "summary.csv")

    last = {}

    def record(name, module, parameters, results):
        last[(name, parameter_text(parameters))] = results[-1]
        for result in results:
            row = {"patch": name, "module": module, "parameters": parameter_text(parameters)} | result
            row["folder"] = os.path.relpath(row["folder"], setting.out)
            rows.append(row)
            say(f"{name:24s} {module:15s} {row['parameters']:20s} {row['scope']:21s} "
                f"reset {str(row['reset_cycles']):1s} {row['verdict']:10s} {row['seconds']:4d} s  "
                f"{row['synthesis']:18s} {row['first_difference']}")

    # Mutated modules
    cases = []
    for patch, name in zip(patches, names):
        try:
            mutant, path, module = module_of(patch)
            mutate(patch, os.path.join(setting.out, name, "src"))
            sets = parameter_sets(setting, module, os.path.join(setting.out, name, "sets"))
            for index, parameters in enumerate(sets):
                golden, ports = reference(setting, module, parameters,
                                          os.path.join(setting.out, "ref", f"{module}_{index}"))
                cases.append((name, module, parameters, index, golden, ports))
        except CouldNotRun as error:
            failures.append(f"{name}: {error}")
            continue
        say(f"{name}: {mutant} ({module}, {len(sets)} parameter set{'s' if len(sets) > 1 else ''})")

    with concurrent.futures.ThreadPoolExecutor(PARALLEL_PROOFS) as pool:
        futures = {pool.submit(module_case, setting, *case): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            name, module, parameters = futures[future][:3]
            try:
                record(name, module, parameters, future.result())
            except (CouldNotRun, OSError, subprocess.SubprocessError) as error:
                failures.append(f"{name} ({module} {parameter_text(parameters)}): {error}")

    # Whole design, for every mutant that a module proof left open
    if not args.no_design:
        open_cases = sorted({name for (name, _), result in last.items() if result["exit"] != 0})
        try:
            golden, ports = reference(setting, setting.top, {}, os.path.join(setting.out, "ref", setting.top))
        except CouldNotRun as error:
            failures.append(f"{setting.top}: {error}")
            open_cases = []
        with concurrent.futures.ThreadPoolExecutor(PARALLEL_PROOFS) as pool:
            futures = {pool.submit(design_case, setting, name, golden, ports): name for name in open_cases}
            for future in concurrent.futures.as_completed(futures):
                name = futures[future]
                try:
                    record(name, setting.top, {}, future.result())
                except (CouldNotRun, OSError, subprocess.SubprocessError) as error:
                    failures.append(f"{name} ({setting.top}): {error}")

    scopes = ["module", f"behind {args.reset_sync}", "design"]
    rows.sort(key=lambda row: (row["patch"], scopes.index(row["scope"]), row["parameters"],
                               str(row["reset_cycles"])))
    with open(summary, "w", newline="") as file:
        writer = csv.DictWriter(file, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    say(f"mutant_proofs: {len(rows)} proofs in {summary}")

    # Negative control
    if args.control:
        control = [row for row in rows if row["patch"] == args.control and row["scope"] == "module"]
        if not control or any(row["exit"] != 1 for row in control):
            failures.append(f"control {args.control}: not every module proof came out not equal")
        else:
            say(f"mutant_proofs: control {args.control} came out not equal as it should")

    for failure in failures:
        say(f"FAIL  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
