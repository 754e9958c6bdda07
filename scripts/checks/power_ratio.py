import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PERIOD_NS = 1.176
RUNS = ["workload", "quarter", "idle"]
LIMITS_PCT = {"idle": 15.0, "quarter": 40.0}
CORNERS = {"SS": "SS 0.63 V 100 C", "TT": "typical"}
SRAM_LIBERTY = ["fakeram_256x64.lib", "fakeram7_64x256.lib"]
SCOPE = "activity_top/bench/dut"
ANNOTATED_MIN_PCT = 95.0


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


def figure(output, name, log):
    found = re.findall(rf"^FIGURE {name} (\d+)$", output, re.M)
    if len(found) != 1:
        fail(f"{log} holds {len(found)} {name} figures")
    return int(found[0])


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", help="parasitics of the routed database; without it they are estimated from placement")
parser.add_argument("--work", required=True)
parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                    help="take the windows from an RTL run with COPY in place of RTL")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200)
args = parser.parse_args()

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
for path in [args.odb] + ([args.spef] if args.spef else []):
    if not os.path.isfile(path):
        fail(f"no file {path}")
with open(os.path.join(ROOT, "design.json")) as file:
    design = json.load(file)
files = list(design["files"])
for entry in args.replace:
    original, copy = entry.split("=", 1)
    if original not in files:
        fail(f"{original} is not an RTL file of the design")
    files[files.index(original)] = os.path.abspath(copy)
bench = design["bench"]["files"]
models = [path for path in bench if path.startswith("tb/models/")]
testbench = [path for path in bench if path not in models]
pool = concurrent.futures.ThreadPoolExecutor(max_workers=args.threads)

# WINDOWS
# The RTL runs give each window, and the netlist runs must print the same.
rtl_objects = os.path.join(work, "rtl_obj")
shutil.rmtree(rtl_objects, ignore_errors=True)
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
     "-j", str(args.threads), "--top-module", design["bench"]["top"], "-Mdir", rtl_objects, "-o", "sim"]
    + files + bench, os.path.join(work, "rtl_build.log"), 1800)
windows = {}
jobs = {name: pool.submit(run, [os.path.join(rtl_objects, "sim"), f"+test={name}", f"+period_ns={PERIOD_NS}"],
                          os.path.join(work, f"rtl_{name}.log"), 600) for name in RUNS}
for name, job in jobs.items():
    output = job.result()
    if not re.search(r"^BENCH PASS$", output, re.M):
        fail(f"the RTL {name} run did not pass")
    log = f"rtl_{name}.log"
    windows[name] = (figure(output, "window_from_ns", log), figure(output, "window_to_ns", log))
    print(f"{name}: window {windows[name][0]} to {windows[name][1]} ns")

# NETLIST
netlist = os.path.join(work, "netlist.v")
cells = os.path.join(work, "cells.v")
environment = dict(os.environ, CHECK_ODB=os.path.abspath(args.odb), NETLIST=netlist, CELL_MODELS=cells,
                   PLAIN_NAMES="1")
run(["openroad", "-no_splash", "-no_init", "-exit", os.path.join(HERE, "netlist_export.tcl")],
    os.path.join(work, "export.log"), 900, environment)
run(["yosys", "-q", "-c", os.path.join(HERE, "cell_models.tcl")], os.path.join(work, "cells.log"), 600, environment)

# NETLIST SIMULATOR
# Cell ports carry the activity, and cells whose names begin with an
# underscore are traced too.
objects = os.path.join(work, "obj")
shutil.rmtree(objects, ignore_errors=True)
run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
     "-Wno-style", "--timescale", "1ns/1ps", "-j", str(args.threads), "--top-module", "activity_top", "-Mdir",
     objects, "-o", "sim"] + testbench + models + [os.path.join(HERE, "activity_top.sv"), netlist, cells],
    os.path.join(work, "build.log"), args.timeout)


# ACTIVITY RUNS
# Verilator counts toggles and high time from the start of recording but
# gives the whole run as the duration, so the duration is set to the window.
# The reader takes one top instance, so the bench's package is left out.
def activity(name):
    start, stop = windows[name]
    saif = os.path.join(work, f"{name}.saif")
    if os.path.exists(saif):
        os.remove(saif)
    log = os.path.join(work, f"{name}.log")
    output = run([os.path.join(objects, "sim"), f"+test={name}", f"+activity={saif}", f"+window_from_ns={start}",
                  f"+window_to_ns={stop}", f"+period_ns={PERIOD_NS}"], log, args.timeout)
    if re.search(r"BENCH FAIL|%Error|ACTIVITY FAIL|\$error", output):
        fail(f"the netlist {name} run failed, see {log}")
    if f"ACTIVITY FROM {start}" not in output or f"ACTIVITY TO {stop}" not in output:
        fail(f"the netlist {name} run did not record its window, see {log}")
    if figure(output, "window_from_ns", log) != start:
        fail(f"the netlist {name} run opens its window at another time than the RTL run")
    with open(saif) as file:
        text = file.read()
    unit = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not unit or not duration:
        fail(f"{saif} has no timescale or duration")
    per_ns = 1000 if unit.group(1) == "ps" else 1
    if int(duration.group(1)) != stop * per_ns:
        fail(f"{saif} lasts {duration.group(1)}, not the run's {stop * per_ns}")
    text = text.replace(duration.group(0), f"(DURATION {(stop - start) * per_ns})", 1)
    tops = [match.start() for match in re.finditer(r"^ \(INSTANCE ", text, re.M)]
    if not tops or not text[tops[0]:].startswith(" (INSTANCE activity_top"):
        fail(f"{saif} does not open with the activity_top instance")
    if len(tops) > 1:
        text = text[:tops[1]] + ")\n"
    with open(saif, "w") as file:
        file.write(text)
    return saif


saifs = dict(zip(RUNS, pool.map(activity, RUNS)))

# POWER
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def liberty(corner):
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            matches = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if len(matches) != 1:
                fail(f"{len(matches)} Liberty files for {group} {vt} {corner}")
            found += matches
    return found + [os.path.join(lib_dir, name) for name in SRAM_LIBERTY]


def power(corner, name):
    report = os.path.join(work, f"power_{corner}_{name}.json")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CHECK_ODB=os.path.abspath(args.odb), POWER_LIBS=" ".join(liberty(corner)),
                       POWER_SDC=os.path.join(ROOT, design["flow"]["sdc"][0]), POWER_SAIF=saifs[name],
                       POWER_SCOPE=SCOPE, POWER_JSON=report, POWER_SPEF=os.path.abspath(args.spef) if args.spef else "",
                       PLATFORM_DIR=os.path.normpath(os.path.join(lib_dir, "../..")),
                       LAYER_PARASITICS_FILE=os.path.join(ROOT, "flow/parasitics.tcl"),
                       DASYURE_DERATES=os.path.join(ROOT, "constraints/derates.sdc"))
    log = os.path.join(work, f"power_{corner}_{name}.log")
    output = run(["openroad", "-no_splash", "-no_init", "-exit", os.path.join(HERE, "power_report.tcl")], log, 1800,
                 environment)
    annotated = re.search(r"^saif\s+(\d+)$", output, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", output, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation counts in {log}")
    total = int(annotated.group(1)) + int(unannotated.group(1))
    with open(report) as file:
        groups = json.load(file)
    return groups, 100.0 * int(annotated.group(1)) / total


results = {(corner, name): pool.submit(power, corner, name) for corner in CORNERS for name in RUNS}
misses = []
parasitics = f"from {os.path.basename(args.spef)}" if args.spef else "estimated from placement"
print(f"database {os.path.basename(args.odb)}, parasitics {parasitics}")
for corner, label in CORNERS.items():
    standard = {}
    for name in RUNS:
        groups, annotated_pct = results[(corner, name)].result()
        standard[name] = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        leakage = groups["Total"]["leakage"] - groups["Macro"]["leakage"] - groups["Pad"]["leakage"]
        print(f"{label}, {name}: standard cells {1e3 * standard[name]:.3f} mW ({1e3 * leakage:.3f} mW leakage), "
              f"macros {1e3 * groups['Macro']['total']:.3f} mW, {annotated_pct:.1f}% of pins annotated")
        if annotated_pct < ANNOTATED_MIN_PCT:
            fail(f"only {annotated_pct:.1f}% of pins have activity in the {name} run at {label}")
    if standard["workload"] <= 0:
        fail(f"no standard-cell power at full load at {label}")
    for name, limit in LIMITS_PCT.items():
        ratio = 100.0 * standard[name] / standard["workload"]
        print(f"FIGURE power_{name}_ratio_{corner.lower()}_pct {ratio:.2f}")
        if ratio > limit:
            misses.append((name, corner, ratio, limit))

# VERDICT
for name, corner, ratio, limit in misses:
    print(f"PENDING: power_{name}_ratio  {ratio:.1f}% of full load at {CORNERS[corner]}, "
          f"{os.path.basename(args.odb)}{'' if args.spef else ' with estimated parasitics'}")
if misses:
    fail(f"{len(misses)} power ratios above their limits")
print("PASS: standard-cell power ratios")
