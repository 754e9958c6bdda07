import re
import sys

import odb

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
CHANNEL_UM = 14.0
CHAINS = 12
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
SIGNAL_PIN_LAYER = "M5"
CLOCK_PORTS = ("clk", "clk_reg")
BOUNDARY_UM = 2.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return db, db.getChip().getBlock()


def read_flow_vars(path):
    settings = {}
    with open(path) as file:
        for line in file:
            found = re.match(r'set env\((\w+)\) "(.*)"$', line.strip())
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def master_name(inst):
    return inst.getMaster().getName()


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB)", master_name(inst)) is not None


def is_scan_flop(inst):
    return master_name(inst).startswith("SDFH")


def input_iterm(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isInputSignal())


def output_iterm(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


placed_path, synth_path, order_path, vars_path = sys.argv[1:5]
db, block = read_block(placed_path)
synth_db, synth_block = read_block(synth_path)
settings = read_flow_vars(vars_path)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# OUTLINE AND UTILIZATION
if die.dx() != 2 * die.dy():
    fail(f"die is {um(die.dx())} by {um(die.dy())} um, not 2:1 with the long edge south")
if settings.get("FLOORPLAN_UTILIZATION") != "54":
    fail(f"FLOORPLAN_UTILIZATION is {settings.get('FLOORPLAN_UTILIZATION')}, not 54")
synth_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in synth_block.getInsts())
utilization = 100.0 * synth_area / (core.dx() * core.dy())
print(f"utilization at floorplan {utilization:.2f}% of a {um(core.dx()):.3f} x {um(core.dy()):.3f} um core")
if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
    fail(f"utilization at floorplan is {utilization:.2f}%, not {UTILIZATION_PCT}%")

# MACROS
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        found = re.search(r"(u_window|u_pram)(\d+)/u_ram$", inst.getName())
        if not found:
            fail(f"macro {inst.getName()} is outside the SRAM wrappers")
            continue
        macros[found.group(1) + found.group(2)] = inst
track_grid = block.findTrackGrid(db.getTech().findLayer("M4"))
flush = track_grid.getGridY()[1] - track_grid.getGridY()[0]

# name: orientation, side flush with (west or east), south or north
placement = {
    "u_pram0": ("MY", "west", "north"),
    "u_pram1": ("R0", "east", "north"),
    "u_window0": ("MY", "west", "south"),
    "u_window1": ("R0", None, "south"),
    "u_window2": ("MY", None, "south"),
    "u_window3": ("R0", "east", "south"),
}
for name, (orientation, side, edge) in placement.items():
    if name not in macros:
        fail(f"no macro {name}/u_ram")
        continue
    inst = macros[name]
    box = inst.getBBox()
    if inst.getOrient() != orientation:
        fail(f"{name} is {inst.getOrient()}, not {orientation}")
    if side == "west" and box.xMin() != core.xMin() or side == "east" and box.xMax() != core.xMax():
        fail(f"{name} is not flush with the {side} edge of the core")
    if edge == "south" and not 0 <= box.yMin() - core.yMin() < flush:
        fail(f"{name} is not flush with the south edge of the core")
    if edge == "north" and not 0 <= core.yMax() - box.yMax() < flush:
        fail(f"{name} is not flush with the north edge of the core")
if all(f"u_window{index}" in macros for index in range(4)):
    for west, east in (("u_window0", "u_window1"), ("u_window2", "u_window3")):
        channel = um(macros[east].getBBox().xMin() - macros[west].getBBox().xMax())
        if channel < CHANNEL_UM:
            fail(f"channel between {west} and {east} is {channel:.2f} um, under {CHANNEL_UM}")

# KEEP-OUTS
# No row may reach into a macro's halo, and every row must be long enough to get a tap.
halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
taps = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_WELLTAP":
        taps.setdefault(inst.getLocation()[1], []).append(inst.getLocation()[0])
for row in block.getRows():
    box = row.getBBox()
    for inst in macros.values():
        macro = inst.getBBox()
        if (box.xMin() < macro.xMax() + halo_x and macro.xMin() - halo_x < box.xMax()
                and box.yMin() < macro.yMax() + halo_y and macro.yMin() - halo_y < box.yMax()):
            fail(f"row {row.getName()} reaches into the halo of {inst.getName()}")
    if not any(box.xMin() <= x < box.xMax() for x in taps.get(box.yMin(), [])):
        fail(f"row {row.getName()} ({um(box.dx()):.2f} um) has no tap")

# PINS
with open(order_path) as file:
    order = [line.strip() for line in file if line.strip()]
pins = []
for bterm in block.getBTerms():
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if bterm.getSigType() in ("POWER", "GROUND"):
        if layers != {SUPPLY_PIN_LAYER}:
            fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
        continue
    box = bterm.getBBox()
    if layers != {SIGNAL_PIN_LAYER}:
        fail(f"pin {bterm.getName()} is on {sorted(layers)}, not {SIGNAL_PIN_LAYER}")
    if box.yMin() != die.yMin():
        fail(f"pin {bterm.getName()} is not on the south edge")
    if "u_window1" in macros and "u_window2" in macros:
        if not macros["u_window1"].getBBox().xMax() < box.xMin() < macros["u_window2"].getBBox().xMin():
            fail(f"pin {bterm.getName()} lies outside the stretch between the window pairs")
    pins.append((box.xMin(), bterm.getName()))
placed_order = [name for _, name in sorted(pins)]
if placed_order != order:
    for index, (placed, written) in enumerate(zip(placed_order, order)):
        if placed != written:
            fail(f"pin {index} from the west is {placed}, the written order has {written}")
            break
    if len(placed_order) != len(order):
        fail(f"{len(placed_order)} signal pins placed, {len(order)} written")

# PORT BOUNDARY
# Every signal port but the clocks and the unread inputs has one buffer of its
# own, fixed and kept from repair in the rows nearest its pin, and the net
# between them is kept from repair as well.
boundary_fixed = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getSigType() in ("POWER", "GROUND") or bterm.getName() in CLOCK_PORTS or net is None:
        continue
    iterms = [iterm for iterm in net.getITerms() if iterm.getSigType() == "SIGNAL"]
    if bterm.getIoType() == "INPUT" and not iterms:
        continue
    if len(iterms) != 1 or not master_name(iterms[0].getInst()).startswith("BUF"):
        fail(f"port {bterm.getName()} has {len(iterms)} cell pins on its net, not one port buffer")
        continue
    buffer = iterms[0].getInst()
    if iterms[0].isOutputSignal() != (bterm.getIoType() == "OUTPUT"):
        fail(f"port {bterm.getName()} meets {buffer.getName()} on the wrong side")
    pin_x = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2
    box = buffer.getBBox()
    distance = abs((box.xMin() + box.xMax()) / 2 - pin_x) + box.yMin() - core.yMin()
    if distance > BOUNDARY_UM * dbu:
        fail(f"port buffer {buffer.getName()} of {bterm.getName()} lies {um(distance):.2f} um from its pin")
    if buffer.getPlacementStatus() not in ("FIRM", "LOCKED"):
        fail(f"port buffer {buffer.getName()} of {bterm.getName()} is {buffer.getPlacementStatus()}, not fixed")
    if not buffer.isDoNotTouch() or not net.isDoNotTouch():
        fail(f"port buffer {buffer.getName()} of {bterm.getName()} or its net is open to repair")
    boundary_fixed += 1
print(f"port boundary: {boundary_fixed} port buffers checked")

# ROUTING LAYERS
if settings.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
    fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
if "DFFHQx4_*" not in settings.get("DONT_USE_CELLS", "").split():
    fail("DONT_USE_CELLS leaves out DFFHQx4, which has no scan twin")


# SCAN CHAINS
def clock_port(iterm):
    while True:
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if master_name(inst).startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif is_repeater(inst):
            iterm = input_iterm(inst)
        else:
            return None


def source_flops(net, depth):
    """Flops whose outputs reach the net through at most depth gates."""
    source = driver(net) if net is not None else None
    if source is None or source.getInst().getMaster().isBlock():
        return []
    inst = source.getInst()
    if inst.getMaster().isSequential():
        return [inst]
    if depth == 0:
        return []
    found = []
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            found.extend(source_flops(iterm.getNet(), depth - 1))
    return found


def next_links(net, seen=None):
    """Scan inputs, lockup latches and scan outputs that the net reaches through repeaters."""
    links = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            continue
        if is_scan_flop(inst) and pin == "SI":
            links.append(inst)
        elif master_name(inst).startswith("DLL") and pin == "D":
            links.append(inst)
        elif is_repeater(inst) and output_iterm(inst).getNet() is not None:
            links.extend(next_links(output_iterm(inst).getNet()))
    links.extend(bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out"))
    return links


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
unscanned = [inst.getName() for inst in block.getInsts() if master_name(inst).startswith(("DFFHQN", "DFFHQx", "DFFL"))]
if unscanned:
    fail(f"{len(unscanned)} flops are not scan flops, {unscanned[0]} first")
domain = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}
first_stages = set()
for inst in flops:
    for source in source_flops(inst.findITerm("D").getNet(), 3):
        if source.getName() in domain and domain[source.getName()] != domain[inst.getName()]:
            first_stages.add(inst.getName())

lengths = []
chained = set()
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    sequence = []
    while net is not None:
        links = next_links(net)
        if len(links) != 1:
            after = sequence[-1].getName() if sequence else "its input"
            fail(f"chain {chain} branches or breaks after {after}")
            break
        link = links[0]
        if isinstance(link, odb.dbBTerm):
            if link.getName() != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {link.getName()}")
            break
        if link.getName() in chained:
            fail(f"chain {chain} passes {link.getName()} twice")
            break
        chained.add(link.getName())
        sequence.append(link)
        net = link.findITerm("QN" if is_scan_flop(link) else "Q").getNet()

    members = [inst for inst in sequence if is_scan_flop(inst)]
    lengths.append(len(members))
    if members and members[-1].getName() in first_stages:
        fail(f"chain {chain} ends on the synchronizer first stage {members[-1].getName()}")
    # A latch must separate clk flops from the clk_reg flops that follow them.
    for index, inst in enumerate(sequence):
        if is_scan_flop(inst):
            if index and is_scan_flop(sequence[index - 1]):
                if domain[sequence[index - 1].getName()] != domain[inst.getName()]:
                    fail(f"chain {chain} changes clock at {inst.getName()} without a lockup latch")
            continue
        before = domain[sequence[index - 1].getName()] if index else None
        after = domain[sequence[index + 1].getName()] if index + 1 < len(sequence) else None
        if (before, after) != ("clk", "clk_reg"):
            fail(f"lockup latch {inst.getName()} in chain {chain} lies between {before} and {after}")
    domains = [domain[inst.getName()] for inst in members]
    if "clk_reg" in domains and domains[domains.index("clk_reg"):] != ["clk_reg"] * domains.count("clk_reg"):
        fail(f"chain {chain} has clk_reg flops that are not all at its end")

print(f"scan chains: lengths {lengths}, {len(flops)} scan flops")
if len(lengths) == CHAINS and max(lengths) - min(lengths) > 1:
    fail(f"chain lengths range from {min(lengths)} to {max(lengths)}")
unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
if unchained:
    fail(f"{len(unchained)} scan flops are in no chain, {unchained[0]} first")

# VERDICT
if failures:
    raise SystemExit(f"{len(failures)} floorplan and scan checks failed")
print("PASS: floorplan and scan checks")
