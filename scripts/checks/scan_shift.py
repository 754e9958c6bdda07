import argparse
import os
import re
import shutil
import subprocess
import sys

CHAINS = 12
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
parser.add_argument("--odb", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--netlist", help="simulate this netlist in place of the one written from the database")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
if not os.path.isfile(args.odb):
    fail(f"no database {args.odb}")
environment = dict(os.environ, CHECK_ODB=os.path.abspath(args.odb), SCAN_DIR=work,
                   NETLIST=os.path.join(work, "netlist.v"), CELL_MODELS=os.path.join(work, "cells.v"))

# CHAINS
trace = run(["openroad", "-no_splash", "-no_init", "-exit", os.path.join(HERE, "scan_chains.tcl")],
            os.path.join(work, "chains.log"), 600, environment)
lengths = [int(length) for length in re.findall(r"^chain \d+: (\d+) flops", trace, re.M)]
if len(lengths) != CHAINS:
    fail(f"{len(lengths)} chains traced, not {CHAINS}")

# NETLIST
run(["openroad", "-no_splash", "-no_init", "-exit", os.path.join(HERE, "netlist_export.tcl")],
    os.path.join(work, "export.log"), 600, environment)

# CELL MODELS
run(["yosys", "-q", "-c", os.path.join(HERE, "cell_models.tcl")], os.path.join(work, "cells.log"), 600, environment)

# SIMULATION
netlist = os.path.abspath(args.netlist) if args.netlist else os.path.join(work, "netlist.v")
if not os.path.isfile(netlist):
    fail(f"no netlist {netlist}")
simulator = os.path.join(work, "scan.vvp")
if os.path.exists(simulator):
    os.remove(simulator)
run(["iverilog", "-g2012", "-o", simulator, "-I", work, "-s", "scan_shift_tb", os.path.join(HERE, "scan_shift_tb.sv"),
     netlist, os.path.join(work, "cells.v")] + [os.path.join(ROOT, model) for model in SRAM_MODELS],
    os.path.join(work, "compile.log"), 1200)
output = run(["vvp", "-n", simulator], os.path.join(work, "simulation.log"), args.timeout)

# RESULT
# Every line of the bench is read, and one that fits no known form fails the check.
figures = {}
passed = False
failures = 0
for line in output.splitlines():
    if re.match(r"chain \d+: (\d+ flops, \d+ bits arrived after \d+ edges(, inverted)?"
                r"|before edge \d+ the output is [01xz], expected [01])\s*$", line):
        print(line.rstrip())
    elif match := re.match(r"FIGURE (\w+) (\d+)$", line):
        figures[match.group(1)] = int(match.group(2))
        print(line)
    elif line.startswith("FAIL: "):
        failures += 1
        print(line)
    elif re.match(rf"PASS: scan shift through {CHAINS} chains$", line):
        passed = True
    elif re.match(r".*: \$finish called at \d+", line):
        continue
    else:
        fail(f"unparsed line from the bench: {line}")

if not passed or failures or figures.get("scan_chains_passing") != CHAINS:
    print(f"PENDING: scan_shift  {figures.get('scan_chains_passing', 0)} of {CHAINS} chains shift correctly "
          f"in {os.path.basename(args.odb)}")
    fail("scan shift simulation")
print(f"PASS: scan shift through {CHAINS} chains of {min(lengths)} to {max(lengths)} flops")
