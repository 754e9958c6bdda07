import argparse
import ast
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
POWER_CHECK = os.path.join(ROOT, "scripts/checks/power_ratio.py")
BUMP_SCRIPT = os.path.join(ROOT, "scripts/flow/bump_sources.py")
LOADS = {"workload": "full", "quarter": "25%", "idle": "idle"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
KINDS = ["internal", "switching", "leakage", "total"]
RAILS = ["VDD", "VSS"]
TOP = "dasyure_eq"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as file:
        return file.read()


def constants(path, names):
    found = {}
    for node in ast.parse(read(path)).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if node.targets[0].id in names:
                found[node.targets[0].id] = ast.literal_eval(node.value)
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path} no longer sets {', '.join(missing)}")
    return found


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{what}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{what}: {text}")
    return value


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="the routed database that the power and IR runs measured")
parser.add_argument("--power", default="build/checks/power", help="work folder of scripts/checks/power_ratio.py")
parser.add_argument("--signoff", default=f"build/signoff/{TOP}", help="output folder of the sign-off run")
parser.add_argument("--config", default=f"signoff/{TOP}.toml")
parser.add_argument("--swapped-signoff", default=f"build/signoff/{TOP}_swapped",
                    help="output folder of the sign-off run with the bumps at the other phase")
parser.add_argument("--swapped-config", default=f"signoff/{TOP}_swapped.toml")
parser.add_argument("--out", required=True)
args = parser.parse_args()

check = constants(POWER_CHECK, ["RUNS", "CORNERS", "SRAM_LIBERTY", "ANNOTATED_MIN_PCT"])
if sorted(check["RUNS"]) != sorted(LOADS):
    fail(f"the power check runs {check['RUNS']}, not {list(LOADS)}")
if not os.path.isfile(args.odb):
    fail(f"no file {args.odb}")
odb_time = os.path.getmtime(args.odb)
with open(args.odb, "rb") as file:
    odb_hash = hashlib.sha256(file.read()).hexdigest()

# POWER REPORTS
# A report older than the database belongs to another database. Reports made
# with placement parasitics are refused, because the table quotes extracted ones.
power = {}
for corner in check["CORNERS"]:
    for run in check["RUNS"]:
        stem = os.path.join(args.power, f"power_{corner}_{run}")
        log = read(stem + ".log")
        if not re.search(r"^power written to ", log, re.M) or re.search(r"^FAIL", log, re.M):
            fail(f"{stem}.log does not end in a written report")
        if "parasitics estimated from placement" in log:
            fail(f"{stem}.log used placement parasitics")
        annotated = re.search(r"^saif\s+(\d+)$", log, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)$", log, re.M)
        if not annotated or not unannotated:
            fail(f"no activity annotation counts in {stem}.log")
        pins = int(annotated.group(1)) + int(unannotated.group(1))
        annotated_pct = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
        if annotated_pct < check["ANNOTATED_MIN_PCT"]:
            fail(f"{stem}.log annotates only {annotated_pct:.1f}% of the pins")
        try:
            groups = json.loads(read(stem + ".json"))
        except json.JSONDecodeError as error:
            fail(f"{stem}.json: {error}")
        if os.path.getmtime(stem + ".json") < odb_time:
            fail(f"{stem}.json is older than {args.odb}")
        figures = {}
        for group in GROUPS:
            if group not in groups:
                fail(f"{stem}.json has no {group} group")
            values = {kind: number(groups[group].get(kind), f"{stem}.json {group} {kind}") * 1e3 for kind in KINDS}
            parts = values["internal"] + values["switching"] + values["leakage"]
            if min(values.values()) < 0 or abs(parts - values["total"]) > 1e-4 * max(values["total"], 1e-3):
                fail(f"{stem}.json {group}: parts {parts:.6f} mW against a total of {values['total']:.6f} mW")
            figures[group] = values
        figures["annotated_pct"] = annotated_pct
        power[(corner, run)] = figures

# SRAM VIEWS
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
sram_views = []
for name in check["SRAM_LIBERTY"]:
    text = read(os.path.join(lib_dir, name))
    fields = {}
    for field in ("nom_voltage", "nom_temperature", "cell_leakage_power"):
        match = re.search(rf"^\s*{field}\s*:\s*([-\d.eE]+)\s*;", text, re.M)
        if not match:
            fail(f"{name} gives no {field}")
        fields[field] = number(match.group(1), f"{name} {field}")
    sram_views.append((name, fields))
conditions = {(fields["nom_voltage"], fields["nom_temperature"]) for _, fields in sram_views}
if len(conditions) != 1:
    fail(f"the SRAM Liberty files differ in their conditions: {sorted(conditions)}")
sram_volts, sram_celsius = conditions.pop()

# SIGN-OFF REPORT
def load_report(signoff_dir):
    report_path = os.path.join(signoff_dir, "report.json")
    try:
        report = json.loads(read(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    inputs = [key for key in report.get("inputs", {})
              if os.path.realpath(os.path.join(ROOT, key)) == os.path.realpath(args.odb)]
    if len(inputs) != 1:
        fail(f"{report_path} was not made from {args.odb}")
    if report["inputs"][inputs[0]] != odb_hash:
        fail(f"{args.odb} has changed since {report_path} was made")
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        fail(f"{report_path} has no ir or power check")
    return report_path, checks


report_path, checks = load_report(args.signoff)
power_check = {item["name"]: item for item in checks["power"].get("items", [])}
total_text = power_check.get("total", {}).get("text", "")
total_match = re.fullmatch(r"([\d.]+) mW on the run test=(\w+), mode (\w+), corner (\w+)", total_text)
if not total_match:
    fail(f"{report_path}: power total '{total_text}' not understood")
signoff_mw = number(total_match.group(1), "sign-off power")
signoff_macro_mw = number(checks["power"].get("figures", {}).get("macro_power_mw", {}).get("value"),
                          "sign-off macro power")
config = tomllib.loads(read(args.config))
includes = config.get("include", [])
macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
for include in [includes] if isinstance(includes, str) else includes:
    macro_mw.update(tomllib.loads(read(os.path.join(ROOT, include))).get("power", {}).get("macro_mw", {}))
if not macro_mw:
    fail(f"{args.config} and its includes give no power.macro_mw, so the basis of the IR drop is unknown")

# IR DROP
# Each bump phase has its own sign-off run and configuration, whose feed points
# are held against what the bump script places for that phase.
def phase_drops(signoff_dir, config_path, bump_args):
    report_path, checks = load_report(signoff_dir)
    config = tomllib.loads(read(config_path))
    ir_items = {item["name"]: item for item in checks["ir"].get("items", [])}
    ir_notes = " ".join(checks["ir"].get("notes", []))
    sources = config.get("power", {}).get("sources", {})
    drops = {}
    for rail in RAILS:
        item = ir_items.get(f"drop/{rail}")
        if item is None:
            fail(f"{report_path} has no item drop/{rail} in its ir check")
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                             item["text"])
        if not match or item.get("status") not in ("pass", "fail"):
            fail(f"{report_path}: drop/{rail} '{item.get('text')}' ({item.get('status')}) not understood")
        pct, limit, millivolts = (number(match.group(index), f"drop/{rail}") for index in (1, 2, 3))
        count = re.search(rf"{rail} at the (\d+) points of power\.sources", ir_notes)
        if not count:
            fail(f"{report_path}: the ir check does not say where {rail} is fed")

        # The run's own script gives the supply and the feed boxes it used, so the
        # configuration's points are held against what was solved.
        script = read(os.path.join(signoff_dir, "ir", f"{rail}.tcl"))
        volts = re.search(r'^set ::so::volts "([\d.]+)"$', script, re.M)
        boxes = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
        if not volts or not boxes:
            fail(f"{signoff_dir}/ir/{rail}.tcl gives no supply or sources")
        volts = number(volts.group(1), f"{rail} supply")
        if abs(millivolts / (10.0 * pct) - volts) > 0.01 * volts:
            fail(f"drop/{rail}: {millivolts} mV is not {pct}% of {volts} V")
        solved = [(layer, (int(x0) + int(x1)) / 2, (int(y0) + int(y1)) / 2) for layer, x0, y0, x1, y1 in
                  re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', boxes.group(1))]
        points = sources.get(rail, [])
        if not points or len(points) != int(count.group(1)) or len(points) != len(solved):
            fail(f"{rail}: {len(points)} points in {config_path}, {count.group(1)} in the report, "
                 f"{len(solved)} in {rail}.tcl")
        units = solved[0][1] / points[0][1]
        for (layer, x, y), (solved_layer, solved_x, solved_y) in zip(points, solved):
            if layer != solved_layer or abs(x * units - solved_x) > 1 or abs(y * units - solved_y) > 1:
                fail(f"{rail}: {config_path} feeds {layer} ({x}, {y}) where the run fed {solved_layer} "
                     f"({solved_x / units}, {solved_y / units})")
        for name in ("voltage", "current"):
            if not os.path.isfile(os.path.join(signoff_dir, "ir", f"{rail}.{name}.csv")):
                fail(f"the ir check left no {rail}.{name}.csv in {signoff_dir}/ir")
        drops[rail] = dict(volts=volts, millivolts=millivolts, pct=pct, limit=limit, status=item["status"],
                           at=match.group(4), x=match.group(5), y=match.group(6), points=len(points))

    # The points must still be what the bump script places.
    result = subprocess.run([sys.executable, BUMP_SCRIPT, *bump_args], stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, cwd=ROOT, timeout=60)
    if result.returncode != 0:
        fail(f"bump_sources.py exited with {result.returncode}: {result.stdout[-500:]}")
    if tomllib.loads(result.stdout).get("sources") != sources:
        fail(f"the [power] sources of {config_path} are not those that bump_sources.py places")
    return drops, sources


PHASES = {"standard": (args.signoff, args.config, []),
          "swapped": (args.swapped_signoff, args.swapped_config, ["--swapped"])}
phases = {phase: phase_drops(*where) for phase, where in PHASES.items()}
bumps = constants(BUMP_SCRIPT, ["PITCH", "FIRST_BUMP"])
sources = phases["standard"][1]
spacing = sources["VDD"][1][2] - sources["VDD"][0][2]

# TABLES
odb_name = relative(args.odb)
sram_names = ", ".join(name for name, _ in sram_views)
header = [
    f"# generated by scripts/views/power_table.py from {odb_name} (sha256 {odb_hash[:16]}); do not edit",
]
power_header = header + [
    f"# power: {relative(args.power)}/power_<corner>_<run>.json, written by scripts/checks/power_ratio.py with "
    f"extracted parasitics and the activity of the bench's workload (full), quarter (25%) and idle runs",
    f"# SRAM power: {sram_names}, characterized at {sram_volts:g} V {sram_celsius:g} C only and read at both "
    f"corners, so it does not follow the SS corner's voltage or temperature",
    "# estimate (SRAM power inside): total_mw internal_mw switching_mw leakage_mw sram_mw sram_leakage_mw "
    "sram_share_pct",
    "# measured (standard cells only): cells_mw cells_leakage_mw",
    "corner,load,total_mw,internal_mw,switching_mw,leakage_mw,cells_mw,cells_leakage_mw,sram_mw,sram_leakage_mw,"
    "sram_share_pct,annotated_pct",
]
power_rows = []
for corner, label in check["CORNERS"].items():
    for run, load in LOADS.items():
        figures = power[(corner, run)]
        block, macro, pad = figures["Total"], figures["Macro"], figures["Pad"]
        cells = block["total"] - macro["total"] - pad["total"]
        cells_leakage = block["leakage"] - macro["leakage"] - pad["leakage"]
        power_rows.append(
            f"{label},{load},{block['total']:.3f},{block['internal']:.3f},{block['switching']:.3f},"
            f"{block['leakage']:.3f},{cells:.3f},{cells_leakage:.3f},{macro['total']:.3f},{macro['leakage']:.3f},"
            f"{100.0 * macro['total'] / block['total']:.1f},{figures['annotated_pct']:.1f}")

macro_text = " and ".join(f"{value:g} mW for each {name}" for name, value in sorted(macro_mw.items()))
ir_header = header + [
    f"# IR drop: {relative(report_path)} (phase standard) and "
    f"{relative(os.path.join(args.swapped_signoff, 'report.json'))} (phase swapped), items drop/<rail> of the sign-off ir check, quoted as reported",
    f"# static, mode {total_match.group(3)}, corner {total_match.group(4)}, {signoff_mw:.2f} mW in the run "
    f"test={total_match.group(2)} of which {signoff_macro_mw:.2f} mW in the SRAMs",
    f"# estimate: the SRAM power is their Liberty's plus the specification's {macro_text} (power.macro_mw)",
    f"# feed: the supply points of dasyure_eq_supply_points.csv, ideal supplies",
    "phase,rail,supply_v,worst_drop_mv,worst_drop_pct,limit_pct,status,worst_at,x_um,y_um,supply_points",
]
ir_rows = [f"{phase},{rail},{drop['volts']:g},{drop['millivolts']:g},{drop['pct']:g},{drop['limit']:g},"
           f"{drop['status']},{drop['at']},{drop['x']},{drop['y']},{drop['points']}"
           for phase, (drops, _) in phases.items() for rail, drop in drops.items()]

first = ", ".join(f"{rail} at ({x:g}, {y:g}) um" for rail, (x, y) in bumps["FIRST_BUMP"].items())
points_header = header + [
    f"# supply points of the sign-off IR drop: [power] sources of {args.config} (phase standard) and "
    f"{args.swapped_config} (phase swapped), as scripts/flow/bump_sources.py places them",
    f"# one bump each {bumps['PITCH']:g} um in x and y for each net, first bumps {first} in the standard phase "
    f"and the other way round in the swapped one, each fed on the nearest M9 strap of its net at three points "
    f"{spacing:g} um apart",
    "phase,rail,layer,x_um,y_um",
]
points_rows = [f"{phase},{rail},{layer},{x:.2f},{y:.2f}"
               for phase, (_, sources) in phases.items() for rail in RAILS for layer, x, y in sources[rail]]

# OUTPUT
# Every file is written beside its final name first, so a failure leaves none.
os.makedirs(args.out, exist_ok=True)
files = {f"{TOP}_power.csv": power_header + power_rows, f"{TOP}_ir.csv": ir_header + ir_rows,
         f"{TOP}_supply_points.csv": points_header + points_rows}
for name, lines in files.items():
    with open(os.path.join(args.out, name + ".new"), "w") as file:
        file.write("\n".join(lines) + "\n")
for name in files:
    os.replace(os.path.join(args.out, name + ".new"), os.path.join(args.out, name))

for line in power_header[-1:] + power_rows + ir_header[-1:] + ir_rows:
    print(line)
print(f"wrote {', '.join(files)} to {args.out}")
