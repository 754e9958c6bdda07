#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

GROUPS = ["sample_in", "sample_ready", "llr_ready", "llr_out", "register_in", "register_out"]
CHECKS = ["setup", "hold"]
CLOCKS = ["clk", "clk_reg"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_models.tcl")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# side: flat, bare or model; budgets: the side whose reference arrivals the model's wrapper takes;
# derated: the block's cell derates on the model
def run_session(side, corner, args, work, budgets="", derated=False):
    env = dict(os.environ, COMPARE_SIDE=side, COMPARE_BUDGETS=budgets, COMPARE_DERATES=str(int(derated)),
               COMPARE_CORNER=corner, COMPARE_WORK=work, VIEWS=args.views, VIEWS_ODB=args.odb,
               VIEWS_MODEL_SDC=args.model_sdc, FLOW_VARS=args.flow_vars)
    name = "_".join([side] + ([budgets] if budgets else []) + (["derated"] if derated else []))
    log = os.path.join(work, f"{name}.log")
    report = os.path.join(work, f"{name}.rpt")
    if os.path.exists(report):
        os.remove(report)
    command = ["timeout", str(args.timeout), "openroad", "-threads", str(args.threads),
               "-no_init", "-no_splash", "-exit", SCRIPT]
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        missing = "" if os.path.isfile(report) else " and wrote no report"
        fail(f"{corner} {name} session ended with status {status}{missing}, see {log}:\n" + "".join(tail))
    print(f"{corner} {name} session: {time.time() - start:.0f} s")
    return report


# {("group", name, check) or ("clock", name): text}
def read_sections(path):
    found = {}
    key = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#### "):
                words = line.split()
                key = tuple(words[1:4]) if words[1] == "group" else tuple(words[1:3])
                if key in found:
                    fail(f"{path}: section '{' '.join(key)}' appears twice")
                found[key] = ""
            if key is not None:
                found[key] += line
    return found


def section(found, key, path):
    if key not in found:
        fail(f"{path}: section '{' '.join(key)}' is missing")
    return found[key]


# Worst slack over the group and the group's size.
def port_check(text, where):
    header = re.match(r"#### group \S+ \S+ ports (\d+)\n", text)
    if not header or int(header.group(1)) == 0:
        fail(f"{where}: port group is empty")
    if "No paths found" in text:
        fail(f"{where}: no path found")
    slacks = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.MULTILINE)
    if not slacks:
        fail(f"{where}: no slack line")
    return min(float(value) for value in slacks), int(header.group(1))


def flat_clock(text, where):
    mean = re.search(r"^mean_arrival (\S+)$", text, re.MULTILINE)
    if not mean:
        fail(f"{where}: no mean arrival")
    return float(mean.group(1))


# The model's insertion delays of the clock's rising edge, {"min": ps, "max": ps}.
def model_clock(lib, clock):
    with open(lib) as stream:
        text = stream.read()
    start = text.find(f'pin("{clock}") {{')
    if start < 0:
        fail(f"{lib}: no pin {clock}")
    end = text.find("pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for kind, value in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*"
                                  r'values\("(-?[0-9.]+)"\);', block):
        if kind in found:
            fail(f"{lib}: pin {clock} has more than one {kind}_clock_tree_path")
        found[kind] = float(value)
    if set(found) != {"min", "max"}:
        fail(f"{lib}: pin {clock} lacks a min or max clock tree path")
    return found


def compare(corner, args):
    work = os.path.join(args.work, corner)
    os.makedirs(work, exist_ok=True)
    paths = {side: run_session(side, corner, args, work) for side in ("flat", "bare")}
    for budgets in ("flat", "bare"):
        paths[f"model_{budgets}"] = run_session("model", corner, args, work, budgets)
    paths["model_flat_derated"] = run_session("model", corner, args, work, "flat", derated=True)
    found = {side: read_sections(path) for side, path in paths.items()}

    rows = [f"{'group':<14} {'check':<6} {'ports':>5} {'flat':>8} {'model':>8} {'diff':>7} {'derated':>8} {'diff':>7}"
            f" {'bare':>8} {'model':>8} {'diff':>7}"]
    for group in GROUPS:
        for check in CHECKS:
            key = ("group", group, check)
            checks = {side: port_check(section(found[side], key, path), f"{path}: {group} {check}")
                      for side, path in paths.items()}
            if len({ports for _, ports in checks.values()}) != 1:
                fail(f"{corner} {group}: the port group differs in size between the sessions")
            slacks = {side: slack for side, (slack, _) in checks.items()}
            ports = checks["flat"][1]
            rows.append(f"{group:<14} {check:<6} {ports:>5} {slacks['flat']:>8.1f} {slacks['model_flat']:>8.1f}"
                        f" {slacks['model_flat'] - slacks['flat']:>+7.1f} {slacks['model_flat_derated']:>8.1f}"
                        f" {slacks['model_flat_derated'] - slacks['flat']:>+7.1f} {slacks['bare']:>8.1f}"
                        f" {slacks['model_bare']:>8.1f} {slacks['model_bare'] - slacks['bare']:>+7.1f}")

    rows += ["", f"{'clock':<14} {'model min':>10} {'model max':>10} {'midpoint':>10} {'flat mean':>10} {'diff':>7}"
             f" {'bare mean':>10} {'diff':>7}"]
    lib = os.path.join(args.views, f"dasyure_eq_{corner}.lib")
    for clock in CLOCKS:
        key = ("clock", clock)
        means = {side: flat_clock(section(found[side], key, paths[side]), f"{paths[side]}: clock {clock}")
                 for side in ("flat", "bare")}
        insertion = model_clock(lib, clock)
        midpoint = (insertion["min"] + insertion["max"]) / 2
        rows.append(f"{clock:<14} {insertion['min']:>10.1f} {insertion['max']:>10.1f} {midpoint:>10.1f}"
                    f" {means['flat']:>10.1f} {midpoint - means['flat']:>+7.1f}"
                    f" {means['bare']:>10.1f} {midpoint - means['bare']:>+7.1f}")
    legend = (f"corner {corner}, worst slack and clock insertion in ps; derated: the model with the block's cell"
              " derates on it; bare: the flat block without its derates")
    return [legend] + rows


def main():
    parser = argparse.ArgumentParser(description="Time the flat block and its Liberty model under the same budgets.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--model-sdc", required=True)
    parser.add_argument("--flow-vars", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=["ss", "ff"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    for name in (args.odb, args.model_sdc, args.flow_vars):
        if not os.path.isfile(name):
            fail(f"{name} not found")

    start = time.time()
    lines = [f"Generated by scripts/views/compare_models.py from {args.views} and {args.odb}"]
    for corner in args.corners:
        lines += [""] + compare(corner, args)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.work, "accuracy.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    print(f"Compared in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
