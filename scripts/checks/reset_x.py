import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SRAM_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x256.sv"]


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
        fail(f"{command[0]} ran past {timeout} s")
    with open(log, "w") as file:
        file.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                    help="simulate COPY in place of the RTL file RTL")
parser.add_argument("--netlist", help="simulate this gate netlist, with cells from Liberty, in place of the RTL")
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
    files[files.index(original)] = os.path.abspath(copy)
for path in files + SRAM_MODELS:
    if not os.path.isfile(os.path.join(ROOT, path)):
        fail(f"no file {path}")

# SOURCES
if args.netlist:
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-c", os.path.join(HERE, "cell_models.tcl")], os.path.join(work, "cells.log"), 600,
        dict(os.environ, CELL_MODELS=cells))
    sources = [os.path.abspath(args.netlist), cells] + [os.path.join(ROOT, model) for model in SRAM_MODELS]
else:
    # Icarus reads neither the seed table, an unpacked array returned by a
    # function, nor a variable index into a packed struct member. Yosys elaborates
    # the RTL as written, with its processes kept as flops, latches and muxes, and
    # Icarus simulates that with X kept.
    elaborated = os.path.join(work, "rtl.v")
    if os.path.exists(elaborated):
        os.remove(elaborated)
    script = (f"read_slang --top {design['top']} {' '.join(files + SRAM_MODELS)}; hierarchy -top {design['top']}; "
              f"proc; bwmuxmap; write_verilog -noattr {elaborated}")
    run(["yosys", "-q", "-p", script], os.path.join(work, "elaborate.log"), 600)
    sources = [elaborated]

# SIMULATION
simulator = os.path.join(work, "reset_x.vvp")
if os.path.exists(simulator):
    os.remove(simulator)
run(["iverilog", "-g2012", "-o", simulator, "-s", "reset_x_tb", os.path.join(HERE, "reset_x_tb.sv")] + sources,
    os.path.join(work, "compile.log"), 600)
output = run(["vvp", "-n", simulator], os.path.join(work, "simulation.log"), 600)

# RESULT
figures = {}
passed = False
failures = 0
for line in output.splitlines():
    if match := re.match(r"FIGURE (\w+) (\d+)$", line):
        figures[match.group(1)] = int(match.group(2))
        print(line)
    elif line.startswith("FAIL: "):
        failures += 1
        print(line)
    elif line == "PASS: no control output unknown after the resets":
        passed = True
    elif re.match(r".*: \$finish called at \d+", line):
        continue
    else:
        fail(f"unparsed line from the bench: {line}")

if not passed or failures or figures.get("reset_x_unknown") != 0 or not figures.get("reset_x_samples"):
    replaced = ", ".join(os.path.basename(entry.split("=", 1)[1]) for entry in args.replace)
    print(f"PENDING: reset_x  {figures.get('reset_x_unknown', '?')} unknown output samples after the resets"
          f"{' with ' + replaced if replaced else ''}")
    fail("outputs unknown after the resets")
print("PASS: no control output unknown after the resets")
