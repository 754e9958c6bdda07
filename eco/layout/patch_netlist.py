#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

# LIBERTY
# Pin directions and functions by cell family, without threshold flavour.
def family(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def function_of(master):
    match = re.match(r"^(.*?)x(p?\d+)f?$", family(master))
    return match.group(1) if match else family(master)


def read_liberty(lib_dir):
    cells = {}
    files = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
    if not files:
        sys.exit(f"patch_netlist: no RVT typical Liberty in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(family(match.group(1)), {})
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = cell.setdefault(match.group(1), {"direction": None, "function": None})
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    pin["function"] = match.group(1)
    return cells


# VERILOG
# Enough of Verilog for a Yosys netlist: modules, declarations, assigns and
# instances with named connections.
TOKEN = re.compile(r"""
    (?P<skip>\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\s+)
  | \\(?P<escaped>\S+)
  | (?P<constant>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>.)
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.ahead = next(self.stream, (None, None))

    def peek(self):
        return self.ahead[1]

    def take(self, expected=None):
        kind, value = self.ahead
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected}, found {value}")
        self.ahead = next(self.stream, (None, None))
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.ports.append(name)
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.item(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def item(self, module):
        word = self.take()
        if word in ("input", "output", "inout", "wire", "reg"):
            bits = None
            if self.peek() == "[":
                self.take("[")
                msb = int(self.take())
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                bits = (msb, lsb)
            while True:
                name = self.take()
                if bits is not None:
                    module.ranges[name] = bits
                if word != "wire":
                    module.directions[name] = word
                if self.take() == ";":
                    break
        elif word == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            module.assigns.append((left, right))
        else:
            name = self.take()
            self.take("(")
            connections = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = self.expression() if self.peek() != ")" else ("concat", [])
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append((word, name, connections))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        value = self.take()
        if re.match(r"\d+'", value):
            return ("constant", value)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            return ("select", value, msb, lsb)
        return ("wire", value)


def constant_bits(text):
    width, value = text.split("'")
    width = int(width)
    base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
    digits = value[value.lower().index(base) + 1:].replace("_", "")
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * step if digit in "xXzZ" else bin(int(digit, 16))[2:].zfill(step)
    bits = bits.zfill(width)[-width:]
    return ["x" if bit in "xXzZ" else bit for bit in bits]


def bit_names(module, expression):
    """Bits of an expression, most significant first, as local keys or constants."""
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bit_names(module, part)]
    if kind == "constant":
        return [("const", bit) for bit in constant_bits(expression[1])]
    if kind == "select":
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    name = expression[1]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    return [(name, None)]


# FLAT DESIGN
class Design:
    """The netlist flattened to cells and single-bit nets."""

    def __init__(self, path, liberty):
        with open(path) as file:
            modules = Parser(file.read()).modules()
        tops = set(modules) - {instance[0] for module in modules.values() for instance in module.instances}
        if len(tops) != 1:
            sys.exit(f"patch_netlist: {path} has {len(tops)} top modules")
        self.top = modules[tops.pop()]
        self.liberty = liberty
        self.ids = {}
        self.parent = []
        self.cells = []
        self.ports = {}
        self.walk(modules, self.top, "")
        self.connect()

    def node(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.ids[key]

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def local(self, prefix, bit):
        if bit[0] == "const":
            return self.node(("const", bit[1]))
        return self.node((prefix, bit[0], bit[1]))

    def walk(self, modules, module, prefix):
        for left, right in module.assigns:
            for first, second in zip(reversed(bit_names(module, left)), reversed(bit_names(module, right))):
                self.union(self.local(prefix, first), self.local(prefix, second))
        for master, name, connections in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for pin, expression in connections.items():
                    outer = bit_names(module, expression)
                    inner = bit_names(child, ("wire", pin))
                    for first, second in zip(reversed(outer), reversed(inner)):
                        self.union(self.local(prefix, first), self.local(path + "/", second))
                self.walk(modules, child, path + "/")
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = [self.local(prefix, bit) for bit in bit_names(module, expression)]
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells.append((path, master, pins))
        if prefix == "":
            for name in module.ports:
                bits = bit_names(module, ("wire", name))
                for bit in bits:
                    label = name if bit[1] is None else f"{name}[{bit[1]}]"
                    self.ports[label] = (module.directions[name], self.local("", bit))

    def direction(self, master, pin):
        pins = self.liberty.get(family(master))
        if pins is None:
            return "output" if pin.split("[")[0].endswith("_out") else "input"
        return pins[pin.split("[")[0]]["direction"]

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cell_index = {}
        for value in "01x":
            if ("const", value) in self.ids:
                self.driver[self.find(self.ids[("const", value)])] = ("const", value)
        for label, (direction, node) in self.ports.items():
            net = self.find(node)
            if direction == "input":
                self.driver[net] = ("port", label)
            else:
                self.loads[net].append(("port", label))
        for index, (path, master, pins) in enumerate(self.cells):
            self.cell_index[path] = index
            resolved = {}
            for pin, node in pins.items():
                net = self.find(node)
                resolved[pin] = net
                if self.direction(master, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"patch_netlist: net of {path}/{pin} has two drivers")
                    self.driver[net] = ("cell", index, pin)
                else:
                    self.loads[net].append(("cell", index, pin))
            self.cells[index] = (path, master, resolved)

    def kind(self, index):
        master = self.cells[index][1]
        if master.startswith(("DFF", "SDFH")):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fakeram"):
            return "sram"
        if master.startswith("DLL"):
            return "latch"
        return "logic"

    def inputs(self, index):
        path, master, pins = self.cells[index]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) != "output")


def register_name(path):
    """A register keeps its name between builds, less the suffix that tells its Yosys cell."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", path)


# SIGNATURES
# A net's signature is its structure down to registers, ports, SRAM outputs
# and clock gates, with buffers passed through. Equal signatures in the two
# netlists are the same logic.
class Signatures:
    def __init__(self, design, table):
        self.design = design
        self.table = table
        self.memo = {}

    def leaf(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return ("undriven", id(self.design), net)
        if driver[0] == "const":
            return ("const", driver[1])
        if driver[0] == "port":
            return ("port", driver[1])
        index, pin = driver[1], driver[2]
        kind = self.design.kind(index)
        path = self.design.cells[index][0]
        if kind == "flop":
            return ("flop", register_name(path), pin)
        if kind == "gate":
            return ("gate", path)
        if kind == "sram":
            return ("sram", path, pin)
        if kind == "latch":
            return ("latch", path)
        return None

    def leaf_through_buffers(self, net):
        while True:
            leaf = self.leaf(net)
            if leaf is not None:
                return leaf
            _, index, _ = self.design.driver[net]
            if function_of(self.design.cells[index][1]) != "BUF":
                return ("cell", self.design.cells[index][0])
            net = self.design.inputs(index)[0][1]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.table.setdefault(leaf, len(self.table))
                stack.pop()
                continue
            _, index, pin = self.design.driver[current]
            inputs = self.design.inputs(index)
            waiting = [input_net for _, input_net in inputs if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            master = self.design.cells[index][1]
            if function_of(master) == "BUF":
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                key = (function_of(master), pin, tuple(self.memo[input_net] for _, input_net in inputs))
                self.memo[current] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return self.memo[net]


def endpoints(design):
    """Each point whose function the RTL sets: register and gate inputs, SRAM inputs, output ports."""
    points = {}
    for index, (path, master, pins) in enumerate(design.cells):
        kind = design.kind(index)
        if kind == "flop":
            points[("flop", register_name(path))] = pins["D"]
        elif kind == "gate":
            points[("gate", path, "ENA")] = pins["ENA"]
            points[("gate", path, "SE")] = pins["SE"]
        elif kind == "sram":
            for pin, net in pins.items():
                if design.direction(master, pin) != "output" and not pin.startswith("clk"):
                    points[("sram", path, pin)] = net
    for label, (direction, node) in design.ports.items():
        if direction == "output":
            points[("port", label)] = design.find(node)
    return points


def clock_source(design, net):
    """The clock gate or port behind a clock pin, through buffers."""
    while True:
        driver = design.driver.get(net)
        if driver is None or driver[0] != "cell":
            return driver
        index = driver[1]
        if design.kind(index) == "gate":
            return ("gate", design.cells[index][0])
        if function_of(design.cells[index][1]) not in ("BUF", "INV"):
            return ("cell", design.cells[index][0])
        net = design.inputs(index)[0][1]


# SIMULATION
# Both netlists see the same random values at registers, ports and SRAM
# outputs, so an endpoint whose values differ has changed function.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    if not names:
        return names, (lambda: MASK) if text.strip() == "1" else (lambda: 0)
    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return names, eval(f"lambda {', '.join(names)}: ({body})")


class Simulation:
    def __init__(self, design, leaves):
        self.design = design
        self.leaves = leaves
        self.signatures = Signatures(design, {})
        self.memo = {}
        self.functions = {}

    def leaf_value(self, key):
        if key[0] == "const":
            return MASK if key[1] == "1" else 0
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(WIDTH)
        return self.leaves[key]

    def function(self, master, pin):
        key = (family(master), pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.design.liberty[family(master)][pin]["function"])
        return self.functions[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.signatures.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            _, index, pin = self.design.driver[current]
            inputs = dict(self.design.inputs(index))
            waiting = [input_net for input_net in inputs.values() if input_net not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            names, function = self.function(self.design.cells[index][1], pin)
            self.memo[current] = function(*[self.memo[inputs[name]] for name in names]) & MASK
            stack.pop()
        return self.memo[net]


def pair_unnamed_registers(base, new):
    """Registers that Yosys numbers get other numbers in each build. Those of
    one module are paired in order, and the new netlist takes the old names."""
    base_names = {register_name(path) for index, (path, _, _) in enumerate(base.cells) if base.kind(index) == "flop"}
    new_names = {register_name(path) for index, (path, _, _) in enumerate(new.cells) if new.kind(index) == "flop"}
    def by_module(names):
        groups = collections.defaultdict(list)
        for name in names:
            match = re.match(r"^(.*/)_(\d+)_$", name)
            if match:
                groups[match.group(1)].append((int(match.group(2)), name))
        return {module: [name for _, name in sorted(group)] for module, group in groups.items()}
    old = by_module(base_names - new_names)
    added = by_module(new_names - base_names)
    renamed = {}
    for module, names in added.items():
        if len(old.get(module, [])) == len(names):
            renamed.update(zip(names, old[module]))
    for index, (path, master, pins) in enumerate(new.cells):
        if path in renamed:
            new.cells[index] = (renamed[path], master, pins)
            new.cell_index[renamed[path]] = index
    return renamed


# PROOF
# Endpoints that simulation cannot tell apart are proved equal by SAT sweeping
# in ABC. A miter output that the sweep does not reduce to 0 counts as changed.
def blif_name(key):
    return "l_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):x}_", "_".join(map(str, key)))


def write_cones(file, design, tag, nets, leaves_seen):
    simulation = Simulation(design, {})
    signatures = Signatures(design, {})
    written = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in written:
            continue
        written.add(net)
        name = f"{tag}{net}"
        leaf = signatures.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                file.write(f".names {name}\n" + ("1\n" if leaf[1] == "1" else ""))
            else:
                leaves_seen.add(blif_name(leaf))
                file.write(f".names {blif_name(leaf)} {name}\n1 1\n")
            continue
        _, index, pin = design.driver[net]
        inputs = dict(design.inputs(index))
        names, function = simulation.function(design.cells[index][1], pin)
        file.write(".names " + " ".join(f"{tag}{inputs[input_name]}" for input_name in names) + f" {name}\n")
        if not names:
            file.write("1\n" if function() & 1 else "")
            continue
        for row in range(1 << len(names)):
            values = [-1 if row >> (len(names) - 1 - position) & 1 else 0 for position in range(len(names))]
            if function(*values) & 1:
                file.write(format(row, f"0{len(names)}b") + " 1\n")
        stack.extend(inputs[input_name] for input_name in names)


def prove_equal(base, new, pairs, work, name):
    """The keys of pairs (key, old net, new net) that ABC proves equal."""
    path = os.path.join(work, f"{name}.blif")
    body = os.path.join(work, f"{name}_body.blif")
    leaves = set()
    with open(body, "w") as file:
        write_cones(file, base, "b", [pair[1] for pair in pairs], leaves)
        write_cones(file, new, "n", [pair[2] for pair in pairs], leaves)
        for number, (_, base_net, new_net) in enumerate(pairs):
            file.write(f".names b{base_net} n{new_net} o{number}\n10 1\n01 1\n")
    with open(path, "w") as file:
        file.write(".model miter\n.inputs " + " ".join(sorted(leaves)) + "\n")
        file.write(".outputs " + " ".join(f"o{number}" for number in range(len(pairs))) + "\n")
        with open(body) as part:
            file.write(part.read())
        file.write(".end\n")
    result = os.path.join(work, f"{name}_swept.blif")
    if os.path.exists(result):
        os.remove(result)
    command = f"read {path}; strash; &get; &fraig -C 100000; &put; write_blif {result}"
    log = os.path.join(work, f"{name}.log")
    status = os.system(f"yosys-abc -c '{command}' > {log} 2>&1")
    if status or not os.path.exists(result):
        sys.exit(f"patch_netlist: ABC failed, see {log}")
    # ABC names the outputs po0000 and on, in the miter's order.
    zero = set()
    with open(result) as file:
        lines = file.read().replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 2 and fields[0] == ".names" and re.match(r"^po\d+$", fields[1]):
            following = lines[number + 1].strip() if number + 1 < len(lines) else ""
            if following in ("", "0") or following.startswith("."):
                zero.add(int(fields[1][2:]))
    return {pairs[number][0] for number in zero}


# CHANGED ENDPOINTS
def classify(base, new, work):
    leaves = {}
    base_values = Simulation(base, leaves)
    new_values = Simulation(new, leaves)
    table = {}
    base_shapes = Signatures(base, table)
    new_shapes = Signatures(new, table)
    base_points = endpoints(base)
    new_points = endpoints(new)
    added, differ, unsure = [], [], []
    for point, net in sorted(new_points.items()):
        if point not in base_points:
            added.append(point)
        elif base_values.of(base_points[point]) != new_values.of(net):
            differ.append(point)
        elif base_shapes.of(base_points[point]) != new_shapes.of(net):
            unsure.append((point, base_points[point], net))
    proved = prove_equal(base, new, unsure, work, "endpoints")
    unproved = [point for point, _, _ in unsure if point not in proved]
    dropped = sorted(point for point in base_points if point not in new_points)
    return {"added": added, "differ": differ, "unproved": unproved, "proved": len(proved),
            "dropped": dropped, "values": (base_values, new_values)}


# DATABASE NAMES
# The database keeps Yosys's names with the hierarchy joined by slashes and
# brackets escaped.
def database_name(path):
    return path.replace("[", "\\[").replace("]", "\\]")


def scan_master(master):
    match = re.match(r"^DFFHQNx(\d)_(ASAP7_75t_[A-Z]+)$", master)
    if not match:
        sys.exit(f"patch_netlist: no scan twin for {master}")
    return f"SDFHx{match.group(1)}_{match.group(2)}"


# CONE COPY
# The cone of each changed endpoint is copied from the new netlist, down to
# registers, ports, SRAM outputs and nets that the old netlist already holds
# (proved equal). Buffers are passed through.
class Patch:
    def __init__(self, base, new, values, work):
        self.base = base
        self.new = new
        self.base_values, self.new_values = values
        self.new_shapes = Signatures(new, {})
        self.cells = {}
        self.nets = {}
        self.work = work
        self.reused = {}

    def cone_nets(self, nets):
        region = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in region:
                continue
            region.add(net)
            if self.new_shapes.leaf(net) is None:
                stack.extend(input_net for _, input_net in self.new.inputs(self.new.driver[net][1]))
        return region

    # Up to four old nets of equal value are proved for each new net, so that
    # the database can lose some of them to buffering and repair.
    def find_reuse(self, nets):
        by_value = collections.defaultdict(list)
        for net in self.base.driver:
            if self.base.driver[net][0] == "cell" and self.base.kind(self.base.driver[net][1]) != "gate":
                matches = by_value[self.base_values.of(net)]
                if len(matches) < 4:
                    matches.append(net)
        candidates = []
        for net in self.cone_nets(nets):
            if self.new_shapes.leaf(net) is None:
                for number, base_net in enumerate(by_value.get(self.new_values.of(net), [])):
                    candidates.append(((net, number), base_net, net))
        proved = prove_equal(self.base, self.new, candidates, self.work, "reuse")
        self.reused = collections.defaultdict(list)
        for key, base_net, _ in candidates:
            if key in proved:
                self.reused[key[0]].append(base_net)

    def base_pins(self, nets):
        """Driver pins of old nets, back through buffers, which the flow may have removed."""
        pins = []
        for net in nets:
            while self.base.driver.get(net, ("",))[0] == "cell":
                _, index, pin = self.base.driver[net]
                pins.append(f"{database_name(self.base.cells[index][0])} {pin}")
                if function_of(self.base.cells[index][1]) != "BUF":
                    break
                net = self.base.inputs(index)[0][1]
        return " ".join(pins)

    def signal(self, net):
        """The edit file's reference to the database net that carries this new net."""
        leaf = self.new_shapes.leaf(net)
        if leaf is not None:
            if leaf[0] == "flop":
                index = self.new.driver[net][1]
                path = self.new.cells[index][0]
                if path in self.cells:
                    return f"net {self.nets[net]}"
                return f"flop {database_name(path)}"
            if leaf == ("port", "scan_en"):
                return "enable"
            if leaf[0] == "port":
                return f"port {database_name(leaf[1])}"
            if leaf[0] == "sram":
                return f"pin {database_name(leaf[1])} {leaf[2]}"
            if leaf[0] == "gate":
                return f"net {self.nets[net]}"
            sys.exit(f"patch_netlist: no database signal for {leaf}")
        if net in self.reused:
            return f"reuse {self.base_pins(self.reused[net])}"
        _, index, pin = self.new.driver[net]
        if function_of(self.new.cells[index][1]) == "BUF":
            return self.signal(self.new.inputs(index)[0][1])
        return f"net {self.nets[net]}"

    def copy(self, nets):
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in self.reused or self.new_shapes.leaf(net) is not None:
                continue
            seen.add(net)
            index = self.new.driver[net][1]
            if function_of(self.new.cells[index][1]) != "BUF":
                self.add_cell(index)
            stack.extend(input_net for _, input_net in self.new.inputs(index))

    def add_cell(self, index):
        path, master, pins = self.new.cells[index]
        if path in self.cells:
            return
        kind = self.new.kind(index)
        if kind == "logic":
            module, local = path.rsplit("/", 1) if "/" in path else ("", path)
            name = f"{module}/guard_{local.strip('_')}" if module else f"guard_{local.strip('_')}"
        else:
            name = path
        self.cells[path] = (database_name(name), scan_master(master) if kind == "flop" else master, index)
        for pin, net in pins.items():
            if self.new.direction(master, pin) == "output":
                self.nets[net] = database_name(f"{register_name(name)}_{pin}" if kind == "logic" else f"{register_name(name)}_{pin.lower()}")

    def clock(self, index):
        """The clock of a new register or gate: a new gate's output, or the
        branch of the nearest old cell on the same source."""
        net = self.new.cells[index][2]["CLK"]
        source = clock_source(self.new, net)
        if source[0] == "gate" and source[1] in self.cells:
            return f"net {self.nets[self.new.cells[self.cells[source[1]][2]][2]['GCLK']]}"
        kind = self.new.kind(index)
        module = self.new.cells[index][0].rsplit("/", 2 if kind == "gate" else 1)[0]
        same = []
        for other, (path, master, pins) in enumerate(self.base.cells):
            if self.base.kind(other) in ("flop", "gate") and "CLK" in pins and clock_source(self.base, pins["CLK"]) == source:
                same.append((self.base.kind(other) == kind, path.startswith(module + "/"), path))
        best = max((entry[:2] for entry in same), default=None)
        near = [entry[2] for entry in same if entry[:2] == best]
        if not near:
            sys.exit(f"patch_netlist: no old cell is clocked from {source}")
        return "clock " + " ".join(database_name(path) for path in sorted(near))

    def write(self, points, path):
        lines = ["# CELLS"]
        for source, (name, master, index) in sorted(self.cells.items()):
            lines.append(f"cell {name} {master}")
        lines.append("# CONNECTIONS")
        for source, (name, master, index) in sorted(self.cells.items()):
            kind = self.new.kind(index)
            for pin, net in sorted(self.new.cells[index][2].items()):
                if self.new.direction(self.new.cells[index][1], pin) == "output":
                    lines.append(f"pin {name} {pin} net {self.nets[net]}")
                elif pin == "CLK" and kind != "logic":
                    lines.append(f"pin {name} {pin} {self.clock(index)}")
                else:
                    lines.append(f"pin {name} {pin} {self.signal(net)}")
        lines.append("# CHANGED INPUTS")
        for point, net in points:
            if point[0] == "flop":
                lines.append(f"rewire {database_name(self.base_register(point[1]))} D {self.signal(net)}")
            elif point[0] == "gate" or point[0] == "sram":
                lines.append(f"rewire {database_name(point[1])} {point[2]} {self.signal(net)}")
            else:
                lines.append(f"port {database_name(point[1])} {self.signal(net)}")
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")

    def base_register(self, name):
        if not hasattr(self, "registers"):
            self.registers = {register_name(path): path for index, (path, _, _) in enumerate(self.base.cells)
                              if self.base.kind(index) == "flop"}
        if name not in self.registers:
            sys.exit(f"patch_netlist: register {name} is not in the old netlist")
        return self.registers[name]


# REPORT
def write_report(path, changes, patch, renamed):
    counts = collections.Counter(family(master) for name, master, index in patch.cells.values())
    with open(path, "w") as file:
        file.write(f"Cells added: {len(patch.cells)}\n")
        file.write(f"New nets carried by old ones: {len(patch.reused)}\n")
        file.write(f"Endpoints proved unchanged by ABC: {changes['proved']}\n\n")
        for label, key in (("New", "added"), ("Changed in simulation", "differ"),
                           ("Changed, not proved equal", "unproved"), ("Dropped", "dropped")):
            file.write(f"{label}: {len(changes[key])}\n")
            for point in changes[key]:
                file.write("  " + " ".join(point) + "\n")
        file.write("\nRegisters paired by order:\n")
        for new_name, old_name in sorted(renamed.items()):
            file.write(f"  {new_name} is {old_name}\n")
        file.write("\nCells by master:\n")
        for master, count in sorted(counts.items()):
            file.write(f"  {master:12s} {count}\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the layout edit from two synthesized netlists.")
    parser.add_argument("--old", required=True, help="netlist of the layout's release")
    parser.add_argument("--new", required=True, help="netlist of the new release")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--work", required=True, help="folder for the edit, the report and ABC's files")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    os.makedirs(arguments.work, exist_ok=True)

    liberty = read_liberty(arguments.liberty)
    base = Design(arguments.old, liberty)
    new = Design(arguments.new, liberty)
    renamed = pair_unnamed_registers(base, new)
    changes = classify(base, new, arguments.work)
    if changes["dropped"]:
        sys.exit(f"patch_netlist: the new netlist drops {len(changes['dropped'])} endpoints, see the report")

    new_points = endpoints(new)
    changed = [(point, new_points[point]) for point in changes["differ"] + changes["unproved"]]
    added = [(point, new_points[point]) for point in changes["added"]]
    patch = Patch(base, new, changes["values"], arguments.work)
    patch.find_reuse([net for _, net in changed + added])
    for point, _ in added:
        path = point[1]
        if point[0] == "flop":
            path = next(cell for cell in new.cells if register_name(cell[0]) == path)[0]
        patch.add_cell(new.cell_index[path])
    patch.copy([net for _, net in changed + added])
    patch.write(changed, os.path.join(arguments.work, "guard_edit.txt"))
    write_report(os.path.join(arguments.work, "guard_report.txt"), changes, patch, renamed)
    print(f"patch_netlist: {len(patch.cells)} cells added, {len(changed)} endpoints rewired, "
          f"{len(added)} new endpoints")


if __name__ == "__main__":
    main()
