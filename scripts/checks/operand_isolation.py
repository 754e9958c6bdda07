import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LIMIT_PCT = 2.0
PERIOD_NS = 1.176
TOP = "activity_top.bench.dut"

# MULTIPLIERS
# Each entry names the unit scope (a pattern under the design), the RTL nets
# at the multiplier's inputs, the clock gate of the register that takes the
# product, and the multiplier instances in the unit, if it has any. A product
# is kept in a cycle whose gate enable is high at the edge that ends it, and
# discarded otherwise. An operand toggles in a cycle when any of its bits
# differs from the cycle before.
MULTIPLIERS = [
    ("lane", r"u_engine\.gen_lane\[\d+\]\.u_lane", ["mult_a", "op_b"], "u_gate_mult", ["u_mult_low", "u_mult_high"]),
    ("gain", r"u_engine\.u_gain", ["gain_a", "gain_b"], "u_gate_gain1", ["u_mult_gain_low", "u_mult_gain_high"]),
    ("wide", r"u_engine\.u_gain", ["wide_a", "wide_b"], "u_gate_wide1", ["u_mult_wide_low", "u_mult_wide_high"]),
    ("filter", r"u_filter", ["sample[0]", "sample[1]", "sample[2]", "sample[3]",
                             "coefficient[0]", "coefficient[1]", "coefficient[2]", "coefficient[3]"],
     "u_cg_product", []),
    ("demapper", r"u_filter", ["yf", "fm"], "u_cg_partial", []),
]
TRACED_SCOPES = ["u_engine.gen_lane*.u_lane", "u_engine.gen_lane*.u_lane.u_gate_mult", "u_engine.u_gain",
                 "u_engine.u_gain.u_gate_gain1", "u_engine.u_gain.u_gate_wide1", "u_filter",
                 "u_filter.u_cg_product", "u_filter.u_cg_partial"]
PROBE = "probe"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not installed")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=env, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    with open(log, "w") as file:
        file.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--odb", metavar="DATABASE", help="measure on the netlist of DATABASE instead of the RTL")
parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                    help="simulate COPY in place of the RTL file RTL")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200, help="limit for the netlist build and run, in seconds")
args = parser.parse_args()

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
with open(os.path.join(ROOT, "design.json")) as file:
    design = json.load(file)
files = list(design["files"])
for entry in args.replace:
    original, copy = entry.split("=", 1)
    if original not in files:
        fail(f"{original} is not an RTL file of the design")
    if args.odb:
        fail("--replace changes the RTL, which the netlist measure does not read")
    files[files.index(original)] = os.path.abspath(copy)
bench = design["bench"]["files"]
for path in files + bench:
    if not os.path.isfile(os.path.join(ROOT, path)):
        fail(f"no file {path}")
if args.odb and not os.path.isfile(args.odb):
    fail(f"no file {args.odb}")
source = os.path.basename(args.odb) if args.odb else "RTL"
config = os.path.join(work, "trace.vlt")
objects = os.path.join(work, "obj")
shutil.rmtree(objects, ignore_errors=True)

if not args.odb:
    # RTL SIMULATOR
    # Only the multiplier units are traced, which keeps the file to a few
    # hundred megabytes over the workload.
    with open(config, "w") as file:
        file.write("`verilator_config\n")
        file.write('tracing_off -scope "*"\n')
        file.write(f'tracing_on -scope "{TOP}" -levels 1\n')
        for scope in TRACED_SCOPES:
            file.write(f'tracing_on -scope "{TOP}.{scope}" -levels 1\n')
    run(["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale",
         "1ns/1ps", "-j", str(args.threads), "--top-module", "activity_top", "-Mdir", objects, "-o", "sim", config]
        + files + bench + [os.path.join(HERE, "activity_top.sv")], os.path.join(work, "build.log"), 1800)
    timeout = 1800
else:
    # OPERAND NETS IN THE DATABASE
    queries = os.path.join(work, "queries.txt")
    with open(queries, "w") as file:
        for kind, pattern, operands, gate, multipliers in MULTIPLIERS:
            file.write(" ".join([kind, pattern, gate] + multipliers) + "\n")
    nets_file = os.path.join(work, "operand_nets.txt")
    if os.path.exists(nets_file):
        os.remove(nets_file)
    database = os.path.abspath(args.odb)
    environment = dict(os.environ, CHECK_ODB=database, OPERAND_QUERIES=queries, OPERAND_NETS=nets_file)
    run(["openroad", "-no_splash", "-no_init", "-exit", os.path.join(HERE, "operand_nets.tcl")],
        os.path.join(work, "query.log"), 900, environment)

    # NETLIST
    netlist = os.path.join(work, "netlist.v")
    cells = os.path.join(work, "cells.v")
    environment = dict(os.environ, CHECK_ODB=database, NETLIST=netlist, CELL_MODELS=cells, PLAIN_NAMES="1")
    run(["openroad", "-no_splash", "-no_init", "-exit", os.path.join(HERE, "netlist_export.tcl")],
        os.path.join(work, "export.log"), 900, environment)
    run(["yosys", "-q", "-c", os.path.join(HERE, "cell_models.tcl")], os.path.join(work, "cells.log"), 600,
        environment)
    with open(netlist) as file:
        declared = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^\s;]+)\s*;",
                                  file.read(), re.M))

    # UNITS FOUND
    # A unit is listed once per kind, then its gate enable and operand nets.
    found_units = {}
    with open(nets_file) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "unit" and len(words) == 5:
                found_units[(words[1], words[2])] = {"registers": int(words[3]), "enable": [], "operand": []}
            elif words[0] in ("enable", "operand") and len(words) == 5 and (words[1], words[2]) in found_units:
                if words[4].split("[")[0] not in declared:
                    fail(f"net {words[3]} of {words[1]} {words[2]} is not in the written netlist as {words[4]}")
                found_units[(words[1], words[2])][words[0]].append((words[3], words[4]))
            else:
                fail(f"unparsed line in {nets_file}: {line.strip()}")
    probe_ports = []
    for kind, pattern, operands, gate, multipliers in MULTIPLIERS:
        units = [unit for found_kind, unit in found_units if found_kind == kind]
        if not units:
            fail(f"no {kind} unit found in {source}")
        named = re.compile(rf"{pattern}\.({'|'.join(re.escape(operand) for operand in operands)})(\[\d+\])*")
        nets = 0
        names = 0
        for unit in units:
            entry = found_units[(kind, unit)]
            if len(entry["enable"]) != 1 or not entry["operand"]:
                fail(f"{kind} {unit} has {len(entry['enable'])} gate enables and {len(entry['operand'])} operand nets")
            nets += len(entry["operand"])
            names += sum(1 for name, written in entry["operand"] if named.fullmatch(name))
            probe_ports.append((kind, unit, [written for name, written in entry["operand"]], entry["enable"][0][1]))
        print(f"{kind}: {len(units)} unit(s) in {source}, {nets} operand nets, {names} of them named after the "
              f"RTL operands")

    # PROBE
    # A module bound into the netlist gathers each unit's operand nets and
    # gate enable, and only its ports are traced.
    probe = os.path.join(work, "probe.sv")
    with open(probe, "w") as file:
        file.write("module isolation_probe (\n  input logic clk")
        for index, (kind, unit, nets, enable) in enumerate(probe_ports):
            file.write(f",\n  input logic [{len(nets) - 1}:0] unit{index}_operands,\n  input logic unit{index}_enable")
        file.write("\n);\nendmodule\n\n")
        file.write(f"bind {design['top']} isolation_probe {PROBE} (\n  .clk(clk)")
        for index, (kind, unit, nets, enable) in enumerate(probe_ports):
            file.write(f",\n  .unit{index}_operands({{{', '.join(nets)}}}),\n  .unit{index}_enable({enable})")
        file.write("\n);\n")
    with open(config, "w") as file:
        file.write("`verilator_config\n")
        file.write('tracing_off -scope "*"\n')
        file.write(f'tracing_on -scope "{TOP}.{PROBE}" -levels 1\n')

    # NETLIST SIMULATOR
    models = [path for path in bench if path.startswith("tb/models/")]
    testbench = [path for path in bench if path not in models]
    run(["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale",
         "1ns/1ps", "-j", str(args.threads), "--top-module", "activity_top", "-Mdir", objects, "-o", "sim", config]
        + testbench + models + [os.path.join(HERE, "activity_top.sv"), netlist, cells, probe],
        os.path.join(work, "build.log"), args.timeout)
    timeout = args.timeout

# WORKLOAD RUN
vcd = os.path.join(work, "workload.vcd")
output = run([os.path.join(objects, "sim"), "+test=workload", f"+activity={vcd}", "+window_from_ns=0",
              "+window_to_ns=100000000", f"+period_ns={PERIOD_NS}"], os.path.join(work, "workload.log"), timeout)
if not re.search(r"^BENCH PASS$", output, re.M) or re.search(r"BENCH FAIL|%Error|ACTIVITY FAIL", output):
    fail(f"the {source} workload run did not pass")
window = {}
for name in ("window_from_ns", "window_to_ns"):
    found = re.findall(rf"^FIGURE {name} (\d+)$", output, re.M)
    if len(found) != 1:
        fail(f"the workload run printed {len(found)} {name} figures")
    window[name] = int(found[0])

# VCD HEADER
scale_ps = {"1ps": 1, "1ns": 1000, "10ps": 10, "100ps": 100}
identifiers = {}
scope = []
timescale = None
with open(vcd) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            path = ".".join(scope + [words[4]])
            identifiers.setdefault(path, words[3])
        elif words[0] == "$timescale":
            timescale = words[1] if len(words) > 2 else next(file).strip()
        elif words[0] == "$enddefinitions":
            break
if timescale not in scale_ps:
    fail(f"unknown VCD timescale {timescale}")
start = window["window_from_ns"] * 1000 // scale_ps[timescale]
stop = window["window_to_ns"] * 1000 // scale_ps[timescale]


def identifier(key):
    if key not in identifiers:
        fail(f"{key} is not in the trace")
    return identifiers[key]


units = []
if not args.odb:
    clock = identifier(f"{TOP}.clk")
    for kind, pattern, operands, gate, multipliers in MULTIPLIERS:
        matched = sorted({path[len(TOP) + 1:].rsplit(".", 1)[0] for path in identifiers
                          if re.fullmatch(rf"{re.escape(TOP)}\.{pattern}\.[^.]+", path)})
        if not matched:
            fail(f"no {kind} unit matches {pattern}")
        for unit in matched:
            units.append({"kind": kind, "unit": unit,
                          "operands": [identifier(f"{TOP}.{unit}.{operand}") for operand in operands],
                          "enable": identifier(f"{TOP}.{unit}.{gate}.enable")})
else:
    clock = identifier(f"{TOP}.{PROBE}.clk")
    for index, (kind, unit, nets, enable) in enumerate(probe_ports):
        units.append({"kind": kind, "unit": unit, "operands": [identifier(f"{TOP}.{PROBE}.unit{index}_operands")],
                      "enable": identifier(f"{TOP}.{PROBE}.unit{index}_enable")})
for unit in units:
    unit.update({"last": None, "discarded": 0, "toggled": 0, "kept": 0})
with open(os.path.join(ROOT, "rtl/dasyure_pkg.sv")) as file:
    lanes = re.search(r"localparam int LANES = (\d+);", file.read())
if not lanes or len([unit for unit in units if unit["kind"] == "lane"]) != int(lanes.group(1)):
    fail("the lanes traced differ from LANES")

# VALUE CHANGES
# Values are taken just before each rising clock edge inside the window, so
# they are those of the cycle that the edge ends.
wanted = {clock} | {unit["enable"] for unit in units} | {ident for unit in units for ident in unit["operands"]}
values = {}
pending = {}
edges = 0
time = 0


def close_timestamp():
    global edges
    if pending.get(clock) == "1" and values.get(clock) == "0" and start <= time < stop:
        edges += 1
        for unit in units:
            operands = tuple(values.get(ident) for ident in unit["operands"])
            if values.get(unit["enable"]) == "1":
                unit["kept"] += 1
            else:
                unit["discarded"] += 1
                if unit["last"] is not None and operands != unit["last"]:
                    unit["toggled"] += 1
            unit["last"] = operands
    values.update(pending)
    pending.clear()


with open(vcd) as file:
    for line in file:
        if line.startswith("$enddefinitions"):
            break
    for line in file:
        first = line[0] if line else ""
        if first == "#":
            close_timestamp()
            time = int(line[1:])
            if time > stop:
                break
        elif first in "01xz":
            ident = line[1:].strip()
            if ident in wanted:
                pending[ident] = first
        elif first == "b":
            value, ident = line[1:].split()
            if ident in wanted:
                pending[ident] = value
        elif first == "$" or line.strip() == "":
            continue
        else:
            fail(f"unparsed VCD line: {line.strip()}")
    else:
        close_timestamp()

os.remove(vcd)

# RESULT
expected_edges = round((window["window_to_ns"] - window["window_from_ns"]) / PERIOD_NS)
if abs(edges - expected_edges) > 2:
    fail(f"{edges} clock edges counted in the window, {expected_edges} expected")
totals = {}
for unit in units:
    total = totals.setdefault(unit["kind"], [0, 0, 0, 0])
    total[0] += 1
    total[1] += unit["kept"]
    total[2] += unit["discarded"]
    total[3] += unit["toggled"]
print(f"{source} workload window {window['window_from_ns']} to {window['window_to_ns']} ns, {edges} cycles")
for kind, (count, kept, discarded, toggled) in totals.items():
    share = 100.0 * toggled / discarded if discarded else 0.0
    print(f"{kind}: {count} multiplier(s), {kept} products kept, {discarded} discarded, "
          f"operands toggled in {toggled} discarded cycles ({share:.2f}%)")
discarded = sum(total[2] for total in totals.values())
toggled = sum(total[3] for total in totals.values())
if discarded == 0:
    fail("no discarded cycles in the window")
share = 100.0 * toggled / discarded
print(f"FIGURE operand_toggle_discarded_pct {share:.2f}")
if share >= LIMIT_PCT:
    worst = max(totals.items(), key=lambda item: item[1][3])
    print(f"PENDING: operand_isolation  operands toggle in {share:.1f}% of discarded cycles over the {source} "
          f"workload run, most in the {worst[0]} multipliers")
    fail(f"operands toggle in {share:.2f}% of discarded cycles on {source}, under {LIMIT_PCT}% required")
print(f"PASS: operand isolation on {source}")
