#!/usr/bin/env python3
"""Metal-only edits that turn a routed layout into the patched RTL, built from spare cells.

Registers whose D differs between the base and the patched synthesis are found by random
simulation, with clock-gate enables, macro pins and ports compared too. We rewire pins of
the layout's own logic, greedily by the wrong patterns each rewiring fixes, to signals of
the patched netlist or to one new gate on the pin's own net, build them from free spare
cells near their loads, and check the edited layout against the patched netlist by the
same simulation before the edit list is written.
"""

import argparse
import itertools
import os
import random
import re
import sys
from collections import defaultdict

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
CONSTANT_INPUTS = {"scan_en": 0}
GATE_FANOUT = 8
BUFFER_FANOUT = 16
REPEAT_DISTANCE = 150
SEARCH_DEPTH = 5
CONE_DEPTH = 12


class EditError(Exception):
    pass


# Liberty

def python_function(text):
    text = text.replace("'", "_n")
    text = re.sub(r"\b(\w+)_n\b", r"!\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            start = match.end()
            end = text.find("\n  cell", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(3))
                if direction is None or pin.group(2) in pins:
                    continue
                pins[pin.group(2)] = {"direction": direction.group(1)}
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(3))
                if function:
                    pins[pin.group(2)]["function"] = function.group(1)
            kind = "logic"
            if "clock_gating_integrated_cell" in body:
                kind = "clock_gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif not any(p["direction"] == "output" for p in pins.values()):
                kind = "physical"
            elif match.group(1) not in cells and not any("function" in p for p in pins.values()):
                kind = "macro"
            cell = {"kind": kind, "pins": pins, "outputs": {}, "inputs": []}
            for name, pin in pins.items():
                if pin["direction"] == "output":
                    function = pin.get("function")
                    if kind == "logic" and function is not None:
                        cell["outputs"][name] = compile(python_function(function), name, "eval")
                    else:
                        cell["outputs"][name] = None
                elif pin["direction"] == "input":
                    cell["inputs"].append(name)
            cells.setdefault(match.group(1), cell)
    return cells


# Netlists

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+|[^\s,{}]+", text[1:-1])
        return [clean(part) for part in parts]
    return [clean(text)] if text else []


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.insts = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path, cells)

    def read(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.find(");", text.find("module")) + 2:text.rfind("endmodule")]
        statements = re.split(r";(?=\s*(?:$|\w|\\))", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                names = [clean(n) for n in re.findall(r"\\\S+|[^\s,]+", match.group(5))]
                bits = []
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = 1 if high >= low else -1
                        bits += [f"{name}[{i}]" for i in range(low, high + step, step)]
                    else:
                        bits.append(name)
                if head == "input":
                    self.inputs += bits
                elif head == "output":
                    self.outputs += bits
                continue
            if head == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
                if not match:
                    raise EditError(f"{path}: unparsed assign: {statement[:80]}")
                self.add_inst(f"assign:{clean(match.group(1))}", "assign", {"A": clean(match.group(2)), "X": clean(match.group(1))}, cells)
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise EditError(f"{path}: unparsed statement: {statement[:80]}")
            master, name, ports = match.group(1), clean(match.group(2)), match.group(3)
            if master not in cells:
                raise EditError(f"{path}: no library cell {master} (instance {name})")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|\\\S+\s*|[^()\s]*)\s*\)", ports):
                bits = split_bits(pin.group(2))
                if len(bits) == 1:
                    pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = bit
            self.add_inst(name, master, pins, cells)

    def add_inst(self, name, master, pins, cells):
        if master == "assign":
            cell = {"kind": "logic", "outputs": {"X": compile("A", "X", "eval")}, "inputs": ["A"], "pins": {}}
        else:
            cell = cells[master]
        self.insts[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            base = pin.split("[")[0]
            if base in cell["outputs"]:
                if net in self.driver:
                    raise EditError(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def cell(self, cells, name):
        master = self.insts[name][0]
        if master == "assign":
            return {"kind": "logic", "outputs": {"X": compile("A", "X", "eval")}, "inputs": ["A"]}
        return cells[master]


# Simulation

class Simulation:
    """Bit-parallel values of every net, with registers, inputs and macro outputs free."""

    def __init__(self, netlist, cells, variables):
        self.netlist = netlist
        self.cells = cells
        self.variables = variables
        self.value = {}
        self.registers = {}
        self.gated = set()
        self.order = []
        self.build()

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random.getrandbits(PATTERNS)
        return self.variables[key]

    def build(self):
        netlist = self.netlist
        for net in netlist.inputs:
            self.value[net] = CONSTANT_INPUTS[net] * MASK if net in CONSTANT_INPUTS else self.variable(f"port:{net}")
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK
        pending = {}
        for name, (master, pins) in netlist.insts.items():
            cell = netlist.cell(self.cells, name)
            kind = cell["kind"]
            if kind in ("flop", "latch"):
                for pin, net in pins.items():
                    if pin in cell["outputs"] and net:
                        self.value[net] = self.variable(f"reg:{name}") if pin == "Q" else self.variable(f"reg:{name}:{pin}")
                if kind == "flop":
                    self.registers[name] = pins
            elif kind == "macro":
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell["outputs"] and net:
                        self.value[net] = self.variable(f"macro:{name}:{pin}")
            elif kind == "clock_gate":
                for pin, net in pins.items():
                    if pin in cell["outputs"] and net:
                        self.value[net] = 0
            elif kind == "logic":
                pending[name] = [net for pin, net in pins.items() if pin in cell["inputs"] and net]
        # Topological order
        waiting = defaultdict(list)
        count = {}
        ready = []
        for name, nets in pending.items():
            missing = {net for net in nets if net not in self.value}
            count[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                ready.append(name)
        while ready:
            name = ready.pop()
            self.order.append(name)
            for net in self.evaluate(name):
                for other in waiting.pop(net, []):
                    count[other] -= 1
                    if count[other] == 0:
                        ready.append(other)
        if len(self.order) != len(pending):
            stuck = [name for name in pending if count[name] > 0]
            undriven = sorted({net for name in stuck for net in pending[name] if net not in netlist.driver and net not in self.value})
            if undriven:
                raise EditError(f"{netlist.path}: {len(undriven)} undriven nets, such as {undriven[0]}")
            raise EditError(f"{netlist.path}: a combinational loop through {len(stuck)} cells, such as {stuck[0]}")

    def evaluate(self, name, override=None):
        master, pins = self.netlist.insts[name]
        cell = self.netlist.cell(self.cells, name)
        values = {}
        for pin in cell["inputs"]:
            net = pins.get(pin)
            if override and (name, pin) in override:
                values[pin] = override[(name, pin)]
            elif not net:
                raise EditError(f"{self.netlist.path}: input {pin} of {name} is open")
            else:
                values[pin] = self.value[net]
        written = []
        for pin, code in cell["outputs"].items():
            net = pins.get(pin)
            if net and code is not None:
                self.value[net] = eval(code, {}, values) & MASK
                written.append(net)
        return written

    def clock_enable(self, name):
        """Enable of a register's clock, through clock gates, buffers and inverters."""
        net = self.netlist.insts[name][1].get("CLK")
        enable = MASK
        seen = set()
        while net in self.netlist.driver and net not in seen:
            seen.add(net)
            source, pin = self.netlist.driver[net]
            cell = self.netlist.cell(self.cells, source)
            pins = self.netlist.insts[source][1]
            if cell["kind"] == "clock_gate":
                gate = self.value[pins["GATE"]]
                scan = self.value.get(pins.get("SCE"), 0)
                enable &= gate | scan
                net = pins["CLK"]
            elif cell["kind"] == "logic" and len(cell["inputs"]) == 1:
                net = pins[cell["inputs"][0]]
            else:
                break
        return enable

    def enable_of(self, name):
        """Registers are compared on their D, but for those that the layout builds on an
        ungated spare flop, which are compared on the state that the clock gate lets in."""
        return self.clock_enable(name) if name in self.gated else MASK

    def clock_root(self, name):
        net = self.netlist.insts[name][1].get("CLK")
        seen = set()
        while net in self.netlist.driver and net not in seen:
            seen.add(net)
            source, pin = self.netlist.driver[net]
            cell = self.netlist.cell(self.cells, source)
            pins = self.netlist.insts[source][1]
            if cell["kind"] == "clock_gate":
                net = pins["CLK"]
            elif cell["kind"] == "logic" and len(cell["inputs"]) == 1:
                net = pins[cell["inputs"][0]]
            else:
                break
        return net

    def points(self):
        """Every compare point: each register's next state, macro inputs and outputs."""
        points = {}
        for name, pins in self.registers.items():
            enable = self.enable_of(name)
            data = self.value[pins["D"]]
            held = self.variable(f"reg:{name}")
            points[f"reg:{name}"] = (enable & data) | (~enable & held & MASK)
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.netlist.cell(self.cells, name)
            if cell["kind"] == "clock_gate":
                points[f"gate:{name}"] = self.value[pins["GATE"]] | self.value.get(pins.get("SCE"), 0)
            if cell["kind"] == "macro":
                for pin, net in pins.items():
                    if pin.split("[")[0] not in cell["outputs"] and net:
                        points[f"macro:{name}:{pin}"] = self.value[net]
        for net in self.netlist.outputs:
            if net.startswith("scan_out"):
                continue
            points[f"port:{net}"] = self.value.get(net, 0)
        return points


# Small resynthesis onto the spare masters

# Wider spare gates that serve as simple ones: the simple gate's pins on theirs, the rest tied
SUBSTITUTES = {
    "nand2": [("o21ai", {"A": "A1", "B": "B1"}, {"A2": "1'b0"}), ("a21oi", {"A": "A1", "B": "A2"}, {"B1": "1'b0"}),
              ("a22oi", {"A": "A1", "B": "A2"}, {"B1": "1'b0", "B2": "1'b0"})],
    "nor2": [("a21oi", {"A": "A1", "B": "B1"}, {"A2": "1'b1"}), ("o21ai", {"A": "A1", "B": "A2"}, {"B1": "1'b1"})],
    "inv": [("nand2", {"A": "A"}, {"B": "1'b1"}), ("nor2", {"A": "A"}, {"B": "1'b0"})],
}
SUBSTITUTE_PENALTY = 40
SPARE_KINDS = {
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1", "a22oi": "sg13g2_a22oi_1", "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1", "inv": "sg13g2_inv_1", "buf4": "sg13g2_buf_4",
}
MAPPED_KINDS = ["inv", "nand2", "nor2", "xor2", "a21oi", "o21ai", "mux2", "a22oi"]


def truth_table(code, inputs, width):
    table = 0
    for row in range(1 << width):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}
        if eval(code, {}, values) & 1:
            table |= 1 << row
    return table


def spare_library(cells):
    library = {}
    for kind in MAPPED_KINDS:
        cell = cells[SPARE_KINDS[kind]]
        (output, code), = cell["outputs"].items()
        library[kind] = (cell["inputs"], output, code)
    return library


def map_function(table, width, library):
    """Cheapest circuit of spare gates (at most two) for a truth table over width inputs."""
    full = (1 << (1 << width)) - 1
    leaves = {}
    for index in range(width):
        leaves[sum(1 << row for row in range(1 << width) if (row >> index) & 1)] = ("in", index)
    leaves[0] = ("const", 0)
    leaves[full] = ("const", 1)
    if table in leaves and leaves[table][0] == "in":
        return leaves[table]

    def gate_tables(sources):
        found = {}
        for kind, (inputs, output, code) in library.items():
            for choice in itertools.product(sources.keys(), repeat=len(inputs)):
                values = dict(zip(inputs, choice))
                result = eval(code, {}, values) & full
                if result not in found:
                    found[result] = (kind, [sources[c] for c in choice])
        return found

    first = gate_tables(leaves)
    if table in first:
        return ("gate",) + first[table]
    sources = dict(leaves)
    for result, circuit in first.items():
        sources.setdefault(result, ("gate",) + circuit)
    for kind, (inputs, output, code) in library.items():
        for slot in range(len(inputs)):
            for inner, circuit in first.items():
                if inner in leaves:
                    continue
                for choice in itertools.product(leaves.keys(), repeat=len(inputs) - 1):
                    chosen = list(choice[:slot]) + [inner] + list(choice[slot:])
                    values = dict(zip(inputs, chosen))
                    if eval(code, {}, values) & full == table:
                        return ("gate", kind, [sources[c] if c != inner else ("gate",) + circuit for c in chosen])
    return None


# Spares

def read_spares(path):
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if not lines:
        raise EditError(f"{path}: empty spare list")
    header = lines[0].split("\t")
    needed = ["name", "master", "group", "x_um", "y_um", "clock"]
    for column in needed:
        if column not in header:
            raise EditError(f"{path}: no column {column}")
    spares = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise EditError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(header, fields))
        match = re.match(r"spare_(\d{2,})_(\w+?)(?:_(\d+))?$", row["name"])
        if not match:
            raise EditError(f"{path}:{number}: not a spare name: {row['name']}")
        try:
            row["x"] = float(row["x_um"])
            row["y"] = float(row["y_um"])
        except ValueError:
            raise EditError(f"{path}:{number}: unparsed location: {line}")
        row["kind"] = match.group(2)
        spares.append(row)
    if not spares:
        raise EditError(f"{path}: no spares listed")
    return spares


def read_locations(path):
    locations = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.search(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not locations:
        raise EditError(f"{path}: no placed components")
    return locations


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="base synthesis netlist")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for locations")
    parser.add_argument("--spares", required=True, help="spare list (spares.tsv)")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--edits", help="edit list to write")
    parser.add_argument("--check", help="edit list to check instead")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="rev_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exclude", help="spares not to use, one name a line (read when the file exists)")
    arguments = parser.parse_args()
    if not arguments.edits and not arguments.check:
        parser.error("either --edits or --check is needed")
    report = []
    status = 0
    try:
        run(arguments, report)
    except (EditError, OSError) as error:
        report.append(f"Edits: FAIL {error}")
        status = 1
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if line.startswith("Edits:")))
    return status


def cone_inputs(netlist, cells, net, depth):
    """Pins of the combinational fan-in of net, up to depth cells back."""
    pins = []
    frontier = [net]
    seen = set()
    for level in range(depth):
        following = []
        for current in frontier:
            if current in seen or current not in netlist.driver:
                continue
            seen.add(current)
            name, pin = netlist.driver[current]
            cell = netlist.cell(cells, name)
            if cell["kind"] != "logic":
                continue
            for input_pin in cell["inputs"]:
                pins.append((name, input_pin))
                following.append(netlist.insts[name][1][input_pin])
        frontier = following
    return pins, seen


def run(arguments, report):
    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    patched = Netlist(arguments.patched, cells)
    layout = Netlist(arguments.layout, cells)
    spares = read_spares(arguments.spares)
    locations = read_locations(arguments.def_file)

    # Registers by name
    def flops(netlist):
        return {name for name in netlist.insts if netlist.cell(cells, name)["kind"] == "flop"}
    lost = sorted(flops(base) - flops(patched))
    if lost:
        raise EditError(f"{len(lost)} registers of the base are missing from the patched netlist, such as {lost[0]}")

    # Simulation of the three netlists
    variables = {}
    base_sim = Simulation(base, cells, variables)
    patched_sim = Simulation(patched, cells, variables)
    layout_sim = Simulation(layout, cells, variables)
    patched_sim.gated = flops(patched) - flops(base)
    base_points = base_sim.points()
    patched_points = patched_sim.points()
    layout_points = layout_sim.points()

    # Changed registers
    missing = sorted(point for point in base_points if point not in patched_points)
    if missing:
        raise EditError(f"{len(missing)} compare points of the base are missing from the patched netlist, such as {missing[0][4:]}")
    new_registers = sorted(point for point in patched_points if point not in base_points)
    if any(not point.startswith("reg:") for point in new_registers):
        raise EditError(f"the patched netlist has new points that are not registers, such as {new_registers[0]}")
    changed = sorted(point for point in base_points if base_points[point] != patched_points[point])
    unmatched = sorted(point for point in base_points if point not in layout_points or base_points[point] != layout_points[point])
    spare_names = {spare["name"] for spare in spares}
    unmatched = [point for point in unmatched if point.split(":")[1] not in spare_names]
    if unmatched:
        raise EditError(f"the layout differs from the base synthesis at {len(unmatched)} points, such as {unmatched[0]}")
    if not changed and not new_registers:
        raise EditError("the patched netlist changes no register")
    report.append(f"Edits: {len(changed)} changed points and {len(new_registers)} new registers")
    for point in changed:
        wrong = bin(patched_points[point] ^ base_points[point]).count("1")
        report.append(f"  changed {point[4:]} ({wrong} of {PATTERNS} patterns differ)")
    for point in new_registers:
        report.append(f"  new {point[4:]}")

    # An edit list of its own is only checked
    if arguments.check:
        edits = read_edits(arguments.check)
        # New registers pair with the spare flops whose D the edits connect, in name order.
        flops = sorted({edit[1] for edit in edits if edit[0] == "connect" and edit[2] == "D" and edit[1] in spare_names})
        if len(flops) != len(new_registers):
            raise EditError(f"{arguments.check}: {len(flops)} spare flops take a D for {len(new_registers)} new registers")
        new_flops = {point[4:]: flop for point, flop in zip(new_registers, flops)}
        check_edits(layout, cells, edits, variables, patched_points, new_flops)
        report.append(f"Edits: the {len(edits)} edits of {arguments.check} make the layout match the patched netlist "
                      f"at all {len(patched_points)} compare points on {PATTERNS} random patterns (seed {arguments.seed})")
        return

    # Nets of the layout by signature
    layout_by_value = {}
    for net, value in layout_sim.value.items():
        if net in layout.driver or net in layout.inputs:
            layout_by_value.setdefault(value, net)

    # New registers on spare flops
    free = {spare["name"]: spare for spare in spares}
    for spare in spares:
        pins = layout.insts.get(spare["name"])
        if spare["master"] in cells and cells[spare["master"]]["kind"] == "physical":
            del free[spare["name"]]
            continue
        if pins is None:
            raise EditError(f"spare {spare['name']} is not in the layout netlist")
        if pins[0] != spare["master"]:
            raise EditError(f"spare {spare['name']} is a {pins[0]} in the layout, not a {spare['master']}")
        # A spare flop stays on the scan chain, so it is free while its D is on a tie.
        if spare["kind"] == "flop":
            data = pins[1].get("D")
            if data not in layout.driver or layout.cell(cells, layout.driver[data][0])["inputs"]:
                del free[spare["name"]]
            continue
        output = [net for pin, net in pins[1].items() if pin in layout.cell(cells, spare["name"])["outputs"] and net]
        if any(layout.loads.get(net) for net in output):
            del free[spare["name"]]
    # Spares whose pins the held wires shut in, from an earlier route of this change
    if arguments.exclude and os.path.exists(arguments.exclude):
        for line in open(arguments.exclude):
            name = line.strip()
            if name and not name.startswith("#"):
                if name not in {spare["name"] for spare in spares}:
                    raise EditError(f"{arguments.exclude}: {name} is not a spare")
                if free.pop(name, None) is not None:
                    report.append(f"  {name} left out, its pins are shut in by held wires")
    signals = {}
    new_flops = []
    for point in new_registers:
        name = point[4:]
        root = patched_sim.clock_root(name)
        flops = [s for s in free.values() if s["kind"] == "flop" and s["clock"] == root]
        if not flops:
            raise EditError(f"no free spare flop on clock {root} for {name}")
        near = [locations[p[4:]] for p in changed if p[4:] in locations] or [(0.0, 0.0)]
        centre = (sum(x for x, y in near) / len(near), sum(y for x, y in near) / len(near))
        flop = min(flops, key=lambda s: abs(s["x"] - centre[0]) + abs(s["y"] - centre[1]))
        del free[flop["name"]]
        variables[f"reg:{flop['name']}"] = variables[f"reg:{name}"]
        q_net = layout.insts[flop["name"]][1].get("Q") or register_net(arguments.prefix, name)
        signals[variables[f"reg:{name}"]] = q_net
        new_flops.append((name, flop, q_net))
    layout_sim = Simulation(layout, cells, variables)
    for name, flop, q_net in new_flops:
        layout_sim.value[q_net] = variables[f"reg:{name}"]
        report.append(f"  {name} is built on {flop['name']} (clock {flop['clock']}), output net {q_net}")

    layout_sim_values = dict(layout_sim.value)

    # Targets at each changed point
    targets = {point: patched_points[point] for point in changed}
    plans = []

    # New register data: the patched D where the patched clock gate is open, else hold
    for name, flop, q_net in new_flops:
        enable = patched_sim.clock_enable(name)
        data = patched_sim.value[patched.insts[name][1]["D"]]
        plans.append(("flop", flop, q_net, enable, data, name))

    # Rewiring of existing pins, greedily by wrong patterns fixed
    layout_points = layout_sim.points()
    candidate_pins = []
    for point in changed:
        kind, name = point.split(":", 1)
        if kind != "reg":
            raise EditError(f"changed point {point} is not a register")
        if name not in layout.insts:
            raise EditError(f"changed register {name} is not in the layout")
        d_net = layout.insts[name][1]["D"]
        candidate_pins.append((name, "D"))
        pins, nets = cone_inputs(layout, cells, d_net, SEARCH_DEPTH)
        candidate_pins += pins
    candidate_pins = list(dict.fromkeys(candidate_pins))
    candidates = {}
    for point in changed + new_registers:
        name = point[4:]
        d_net = patched.insts[name][1]["D"]
        pins, nets = cone_inputs(patched, cells, d_net, SEARCH_DEPTH)
        for net in nets | {d_net}:
            value = patched_sim.value[net]
            candidates.setdefault(value, net)
            candidates.setdefault(~value & MASK, "!" + net)

    reach = {}
    for pin in candidate_pins:
        reach[pin] = forward_points(layout, cells, layout_sim, pin)

    def wrong_bits(points):
        return sum(bin(points[p] ^ targets[p]).count("1") for p in targets)

    library = spare_library(cells)
    patched_by_value = {}
    for net, value in patched_sim.value.items():
        if net in patched.driver:
            patched_by_value.setdefault(value, net)

    def gates_needed(value, seen, depth=0):
        if value in layout_by_value or value in signals or value in seen or value in (0, MASK):
            return 0
        net = patched_by_value.get(value)
        if net is None or depth > CONE_DEPTH:
            return 100
        seen.add(value)
        name, pin = patched.driver[net]
        pins = patched.insts[name][1]
        if patched.cell(cells, name)["kind"] != "logic":
            return 100
        return 1 + sum(gates_needed(patched_sim.value[pins[p]], seen, depth + 1)
                       for p in patched.cell(cells, name)["inputs"])

    cone_nets = sorted({layout_by_value[v] for v in candidates if v in layout_by_value})

    rewires = []
    current = wrong_bits(layout_points)
    while current:
        best = None
        rewired = {pin for pin, value, recipe in rewires}
        applied = [(pin, value) for pin, value, recipe in rewires]
        for pin in candidate_pins:
            reached = reach[pin]
            if len(reached) > 200 or pin in rewired:
                continue
            old = layout_sim.value[layout.insts[pin[0]][1][pin[1]]]
            wanted = {p: targets.get(p, layout_points.get(p)) for p in reached}
            before = sum(bin(layout_points[p] ^ targets[p]).count("1") for p in reached if p in targets)
            if before == 0:
                continue

            # Signals of the patched netlist
            for value, source in candidates.items():
                if value == old:
                    continue
                points = trial(layout, cells, layout_sim, pin, value, reached, applied)
                if any(points[p] != wanted[p] for p in points if p not in targets):
                    continue
                gain = before - sum(bin(points[p] ^ targets[p]).count("1") for p in points if p in targets)
                if gain <= 0:
                    continue
                score = (gain, -gates_needed(value, set()), -len(reached))
                if best is None or score > best[0]:
                    best = (score, pin, value, None, f"{source} of the patched netlist")

            # One spare gate on the pin's own net, a new register and a net of the cone
            found = compose(layout, cells, layout_sim, pin, old, reached, applied, wanted, signals, library,
                            [(net, layout_sim_values[net]) for net in cone_nets])
            if found is not None:
                cost, value, recipe = found
                score = (before, -cost, -len(reached))
                if best is None or score > best[0]:
                    best = (score, pin, value, recipe, f"a new {recipe[0]} on its own net ({cost} gates)")
        if best is None:
            left = sorted(p[4:] for p in targets if layout_points[p] != targets[p])
            raise EditError(f"no rewiring fixes {len(left)} changed registers, such as {left[0]}")
        score, pin, value, recipe, source = best
        rewires.append((pin, value, recipe))
        layout_points = apply_rewires(layout, cells, layout_sim, [(p, v) for p, v, r in rewires], variables)
        current = wrong_bits(layout_points)
        report.append(f"  rewire {pin[0]}/{pin[1]} to {source} ({score[0]} wrong patterns fixed)")

    # Signals to build
    # Nets behind a rewired pin change their function, so none of them may feed a new signal.
    changed_nets = set()
    for pin, value, recipe in rewires:
        for name in ordered_fanout(layout, cells, layout_sim, pin[0]):
            pins = layout.insts[name][1]
            changed_nets.update(pins.get(output) for output in layout.cell(cells, name)["outputs"])
    layout_by_value = {}
    for net, value in layout_sim_values.items():
        if (net in layout.driver or net in layout.inputs) and net not in changed_nets:
            layout_by_value.setdefault(value, net)
    layout_sim_values_after = dict(layout_sim.value)
    builder = Builder(patched, cells, patched_sim, layout_by_value, signals, library, arguments.prefix)
    for pin, value, recipe in rewires:
        if recipe is None:
            builder.signal(value)
            continue
        kind, sources = recipe
        old_net = layout.insts[pin[0]][1][pin[1]]
        inputs = {}
        for input_pin, source in zip(library[kind][0], sources):
            if source[0] == "old":
                inputs[input_pin] = old_net
            elif source[0] == "not_old":
                inverse = ~layout_sim_values_after[old_net] & MASK
                inputs[input_pin] = builder.net_of(inverse) if builder.known(inverse) else \
                    builder.add_gate("inv", {"A": old_net}, inverse)
            elif source[0] == "net":
                inputs[input_pin] = source[1]
            elif source[0] == "signal":
                inputs[input_pin] = signals[source[1]]
            else:
                inputs[input_pin] = "1'b1" if source[1] else "1'b0"
        builder.add_gate(kind, inputs, value)
    for kind, flop, q_net, enable, data, name in plans:
        enable_net = builder.signal(enable)
        data_net = builder.signal(data)
        builder.gates.append({"kind": "mux2", "inputs": {"A0": q_net, "A1": data_net, "S": enable_net}, "output": None,
                              "flop": flop, "q_net": q_net})

    # Gates whose nets no rewiring came to use
    wanted_nets = {builder.net_of(value) for pin, value, recipe in rewires}
    wanted_nets.update(gate["q_net"] for gate in builder.gates if gate.get("flop"))
    while True:
        used_nets = set(wanted_nets)
        for gate in builder.gates:
            used_nets.update(gate["inputs"].values())
        kept = [gate for gate in builder.gates if gate.get("flop") or gate["output"] in used_nets]
        if len(kept) == len(builder.gates):
            break
        builder.gates = kept
    builder.created = {gate["output"] for gate in builder.gates if gate["output"]}
    builder.created_order = [net for net in builder.created_order if net in builder.created]

    loads = defaultdict(list)
    for pin, value, recipe in rewires:
        loads[builder.net_of(value)].append(("cell", pin))
    for index, gate in enumerate(builder.gates):
        for pin, net in gate["inputs"].items():
            if net in builder.created:
                loads[net].append(("gate", index))

    # Placement on spares, from the loads back
    edits = []
    used = []
    placed = {}
    for index in reversed(range(len(builder.gates))):
        gate = builder.gates[index]
        if gate.get("flop"):
            flop = gate["flop"]
            target = (flop["x"], flop["y"])
        else:
            points = []
            for kind, item in loads[gate["output"]]:
                if kind == "cell":
                    if item[0] not in locations:
                        raise EditError(f"no location of {item[0]} in the DEF")
                    points.append(locations[item[0]])
                elif item in placed:
                    points.append(placed[item])
            if not points:
                raise EditError(f"new net {gate['output']} has no loads")
            # The drivers of the gate's inputs count as much as its loads, so that neither
            # side gets the long wire alone.
            load_count = len(points)
            for pin, net in gate["inputs"].items():
                if net in layout.driver and layout.driver[net][0] in locations:
                    points.extend([locations[layout.driver[net][0]]] * load_count)
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        # A wider gate with its extra inputs tied serves as a simple one where that is nearer
        # by more than SUBSTITUTE_PENALTY microns.
        candidates = []
        for kind, pin_map, ties in [(gate["kind"], None, {})] + SUBSTITUTES.get(gate["kind"], []) * (not gate.get("flop")):
            for s in free.values():
                if s["kind"] == kind and s["master"] == SPARE_KINDS[kind]:
                    cost = abs(s["x"] - target[0]) + abs(s["y"] - target[1]) + (SUBSTITUTE_PENALTY if pin_map else 0)
                    candidates.append((cost, s["name"], s, kind, pin_map, ties))
        if not candidates:
            raise EditError(f"no free spare {SPARE_KINDS[gate['kind']]} for net {gate['output'] or gate['q_net']}")
        cost, _, spare, kind, pin_map, ties = min(candidates, key=lambda c: (c[0], c[1]))
        if pin_map:
            report.append(f"  {spare['name']} serves as a {gate['kind']} for net {gate['output']}")
            gate["kind"] = kind
            gate["inputs"] = dict({pin_map[pin]: net for pin, net in gate["inputs"].items()}, **ties)
        del free[spare["name"]]
        gate["spare"] = spare
        placed[index] = (spare["x"], spare["y"])
        used.append((gate, spare, abs(spare["x"] - target[0]) + abs(spare["y"] - target[1])))

    # Ties of each group and their loads
    tie_loads = defaultdict(int)
    for net, items in layout.loads.items():
        tie_loads[net] = len(items)
    group_ties = defaultdict(lambda: {"0": [], "1": []})
    for spare in spares:
        if spare["kind"] in ("tielo", "tiehi"):
            pins = layout.insts[spare["name"]][1]
            net = pins.get("L_LO") or pins.get("L_HI")
            group_ties[spare["group"]]["0" if spare["kind"] == "tielo" else "1"].append(net)

    def tie(group, level):
        for net in group_ties[group][level]:
            if net and tie_loads[net] < GATE_FANOUT:
                tie_loads[net] += 1
                return net
        raise EditError(f"no tie{'hi' if level == '1' else 'lo'} with a free load in group {group}")

    for net in builder.created_order:
        edits.append(("net_create", net))
    for gate, spare, distance in used:
        name = spare["name"]
        pins = layout.insts[name][1]
        cell = layout.cell(cells, name)
        output_pin = next(iter(cell["outputs"]))
        for pin, net in gate["inputs"].items():
            if net in ("1'b0", "1'b1"):
                level = net[-1]
                old = pins.get(pin)
                if old in group_ties[spare["group"]][level]:
                    continue
                net = tie(spare["group"], level)
            old = pins.get(pin)
            if old:
                edits.append(("disconnect", name, pin))
                tie_loads[old] -= 1
            edits.append(("connect", name, pin, net))
        for pin in cell["inputs"]:
            if pin not in gate["inputs"] and not pins.get(pin):
                edits.append(("connect", name, pin, tie(spare["group"], "0")))
        if pins.get(output_pin):
            edits.append(("disconnect", name, output_pin))
        if gate.get("flop"):
            mux_net = builder.new_net()
            edits.insert(0, ("net_create", mux_net))
            edits.append(("connect", name, output_pin, mux_net))
            flop = gate["flop"]
            flop_pins = layout.insts[flop["name"]][1]
            edits.append(("disconnect", flop["name"], "D"))
            tie_loads[flop_pins["D"]] -= 1
            edits.append(("connect", flop["name"], "D", mux_net))
            if not flop_pins.get("Q"):
                edits.insert(0, ("net_create", gate["q_net"]))
                edits.append(("connect", flop["name"], "Q", gate["q_net"]))
        else:
            edits.append(("connect", name, output_pin, gate["output"]))
    for pin, value, recipe in rewires:
        edits.append(("disconnect", pin[0], pin[1]))
        edits.append(("connect", pin[0], pin[1], builder.net_of(value)))

    spare_places = {spare["name"]: (spare["x"], spare["y"]) for spare in spares}
    buffered = []

    # Spare buffers near the drivers of existing nets that gain far loads
    # A layout net that now reaches a spare gate more than REPEAT_DISTANCE microns from
    # its driver takes the far loads through the free spare buffer nearest the driver.
    # Spare gates drive their new nets from their own places, which can be far from the
    # loads too.
    created_driver = {gate["output"]: spare["name"] for gate, spare, distance in used if gate.get("output")}

    def driver_place(net):
        if net in created_driver:
            return spare_places[created_driver[net]]
        if net in builder.created or net not in layout.driver:
            return None
        return locations.get(layout.driver[net][0])

    def load_place(name):
        return spare_places.get(name) or locations.get(name)

    far = defaultdict(list)
    for position, edit in enumerate(edits):
        if edit[0] != "connect" or edit[2] in layout.cell(cells, edit[1])["outputs"]:
            continue
        if edit[3] not in created_driver and edit[1] not in spare_places:
            continue
        start = driver_place(edit[3])
        load = load_place(edit[1])
        if start is None or load is None:
            continue
        if abs(load[0] - start[0]) + abs(load[1] - start[1]) > REPEAT_DISTANCE:
            far[edit[3]].append(position)
    # The nets whose far loads lie farthest take the buffers near their drivers first.
    def reach(item):
        net, positions = item
        start = driver_place(net)
        return max(abs(load_place(edits[p][1])[0] - start[0]) + abs(load_place(edits[p][1])[1] - start[1]) for p in positions)

    for net, positions in sorted(far.items(), key=reach, reverse=True):
        start = driver_place(net)
        choices = [s for s in free.values() if s["kind"] == "buf4" and s["master"] == SPARE_KINDS["buf4"]]
        if not choices:
            raise EditError(f"no free spare {SPARE_KINDS['buf4']} for the far loads of {net}")
        spare = min(choices, key=lambda s: abs(s["x"] - start[0]) + abs(s["y"] - start[1]))
        nearest_load = min(abs(load_place(edits[p][1])[0] - start[0]) + abs(load_place(edits[p][1])[1] - start[1])
                           for p in positions)
        if abs(spare["x"] - start[0]) + abs(spare["y"] - start[1]) > nearest_load * 0.75:
            # Two free inverters of one group near the driver serve as the buffer instead.
            pairs = defaultdict(list)
            for candidate in free.values():
                if candidate["kind"] == "inv" and candidate["master"] == SPARE_KINDS["inv"]:
                    pairs[candidate["group"]].append(candidate)
            pairs = [sorted(items, key=lambda c: c["name"])[:2] for items in pairs.values() if len(items) >= 2]
            pair = min(pairs, key=lambda p: abs(p[0]["x"] - start[0]) + abs(p[0]["y"] - start[1]), default=None)
            if pair is None or abs(pair[0]["x"] - start[0]) + abs(pair[0]["y"] - start[1]) > nearest_load * 0.75:
                report.append(f"  net {net} reaches {len(positions)} far loads, and no free spare buffer is near its driver")
                continue
            middle = builder.new_net()
            branch = builder.new_net()
            for position in positions:
                kind, name, pin, _ = edits[position]
                edits[position] = (kind, name, pin, branch)
            buffer_edits = []
            for inverter, source, target in ((pair[0], net, middle), (pair[1], middle, branch)):
                del free[inverter["name"]]
                pins = layout.insts[inverter["name"]][1]
                if pins.get("A"):
                    buffer_edits.append(("disconnect", inverter["name"], "A"))
                    tie_loads[pins["A"]] -= 1
                buffer_edits.append(("connect", inverter["name"], "A", source))
                buffer_edits.append(("connect", inverter["name"], "Y", target))
                used.append(({"kind": "inv", "output": target, "inputs": {"A": source}}, inverter,
                             abs(inverter["x"] - start[0]) + abs(inverter["y"] - start[1])))
                builder.created.add(target)
            buffered.append((middle, []))
            buffered.append((branch, buffer_edits))
            report.append(f"  net {net} reaches {len(positions)} far loads through {pair[0]['name']} and {pair[1]['name']}")
            continue
        del free[spare["name"]]
        branch = builder.new_net()
        for position in positions:
            kind, name, pin, _ = edits[position]
            edits[position] = (kind, name, pin, branch)
        pins = layout.insts[spare["name"]][1]
        buffer_edits = []
        if pins.get("A"):
            buffer_edits.append(("disconnect", spare["name"], "A"))
            tie_loads[pins["A"]] -= 1
        buffer_edits.append(("connect", spare["name"], "A", net))
        buffer_edits.append(("connect", spare["name"], "X", branch))
        buffered.append((branch, buffer_edits))
        used.append(({"kind": "buf4", "output": branch, "inputs": {"A": net}}, spare,
                     abs(spare["x"] - start[0]) + abs(spare["y"] - start[1])))
        builder.created.add(branch)
        report.append(f"  net {net} reaches {len(positions)} far loads through {spare['name']}")
    # Spare buffers on new nets over the fanout limit
    # The loads past the first GATE_FANOUT - 1 move to a new net behind the nearest free
    # spare buf_4, which takes the last load of the first net.
    load_positions = defaultdict(list)
    for position, edit in enumerate(edits):
        if edit[0] == "connect" and edit[2] not in layout.cell(cells, edit[1])["outputs"]:
            load_positions[edit[3]].append(position)
    for net in list(builder.created_order):
        positions = load_positions.get(net, [])
        if len(positions) <= GATE_FANOUT:
            continue
        moved = positions[GATE_FANOUT - 1:]
        if len(moved) > BUFFER_FANOUT:
            raise EditError(f"new net {net} has {len(positions)} loads, more than one spare buffer serves")
        points = []
        for position in moved:
            name = edits[position][1]
            place = spare_places.get(name) or locations.get(name)
            if place is None:
                raise EditError(f"no location of {name} in the DEF")
            points.append(place)
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        choices = [s for s in free.values() if s["kind"] == "buf4" and s["master"] == SPARE_KINDS["buf4"]]
        if not choices:
            raise EditError(f"no free spare {SPARE_KINDS['buf4']} for net {net}")
        spare = min(choices, key=lambda s: abs(s["x"] - target[0]) + abs(s["y"] - target[1]))
        del free[spare["name"]]
        branch = builder.new_net()
        for position in moved:
            kind, name, pin, _ = edits[position]
            edits[position] = (kind, name, pin, branch)
        pins = layout.insts[spare["name"]][1]
        buffer_edits = []
        if pins.get("A"):
            buffer_edits.append(("disconnect", spare["name"], "A"))
            tie_loads[pins["A"]] -= 1
        buffer_edits.append(("connect", spare["name"], "A", net))
        buffer_edits.append(("connect", spare["name"], "X", branch))
        buffered.append((branch, buffer_edits))
        used.append(({"kind": "buf4", "output": branch, "inputs": {"A": net}}, spare,
                     abs(spare["x"] - target[0]) + abs(spare["y"] - target[1])))
        builder.created.add(branch)
        report.append(f"  new net {net} had {len(positions)} loads: {len(moved)} moved behind {spare['name']}")
    for branch, buffer_edits in buffered:
        edits.insert(0, ("net_create", branch))
        edits.extend(buffer_edits)

    # Fanout of the new nets
    fanout = defaultdict(int)
    for edit in edits:
        if edit[0] == "connect" and not edit[2] in layout.cell(cells, edit[1])["outputs"]:
            fanout[edit[3]] += 1
    for gate, spare, distance in used:
        net = gate["output"] or None
        if net and fanout[net] > (BUFFER_FANOUT if gate["kind"] == "buf4" else GATE_FANOUT):
            raise EditError(f"new net {net} has {fanout[net]} loads, over the limit")
    for edit in edits:
        if edit[0] == "disconnect" and edit[2] not in layout.cell(cells, edit[1])["outputs"]:
            fanout[layout.insts[edit[1]][1][edit[2]]] -= 1
    grown = sorted(net for net, added in fanout.items()
                   if added > 0 and net not in builder.created and len(layout.loads.get(net, [])) + added > GATE_FANOUT)
    for net in grown:
        report.append(f"  layout net {net} gains {fanout[net]} loads and drives {len(layout.loads[net]) + fanout[net]}")

    # Check of the edited layout
    check_edits(layout, cells, edits, variables, patched_points, {n: f["name"] for n, f, q in new_flops})
    for net in {n for n in tie_loads if n in {t for g in group_ties.values() for l in g.values() for t in l}}:
        if tie_loads[net] > GATE_FANOUT:
            raise EditError(f"tie net {net} drives {tie_loads[net]} loads")

    # Outputs
    with open(arguments.edits, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")
    report.append(f"Edits: {len(rewires)} pins rewired, {len(used)} spare gates and {len(new_flops)} spare flops used, "
                  f"{len(edits)} edits")
    report.append("  spare\tmaster\tgroup\tdistance_um\toutput")
    for gate, spare, distance in used:
        report.append(f"  {spare['name']}\t{spare['master']}\t{spare['group']}\t{distance:.1f}\t{gate['output'] or gate['q_net'] + ' (data)'}")
    report.append(f"Edits: the edited layout matches the patched netlist at all {len(patched_points)} compare points "
                  f"on {PATTERNS} random patterns (seed {arguments.seed})")


def forward_points(netlist, cells, sim, pin):
    """Compare points that a pin reaches through logic."""
    points = set()
    frontier = [pin[0]]
    seen = set()
    while frontier:
        name = frontier.pop()
        if name in seen:
            continue
        seen.add(name)
        cell = netlist.cell(cells, name)
        pins = netlist.insts[name][1]
        if cell["kind"] == "flop":
            points.add(f"reg:{name}")
            continue
        if cell["kind"] == "macro":
            points.add(f"macro:{name}")
            continue
        if cell["kind"] == "clock_gate":
            points.add(f"gate:{name}")
            points.update(f"reg:{flop}" for flop in clocked_flops(netlist, cells, pins.get("GCLK")) if flop in sim.gated)
            continue
        if cell["kind"] != "logic":
            continue
        for output in cell["outputs"]:
            net = pins.get(output)
            if net in netlist.outputs:
                points.add(f"port:{net}")
            for load, load_pin in netlist.loads.get(net, []):
                frontier.append(load)
        if len(seen) > 2000:
            points.update(f"many:{i}" for i in range(1000))
            break
    return points


def register_net(prefix, name):
    return prefix + name.split("$")[0].replace(".", "_").replace("[", "_").replace("]", "")


def check_edits(layout, cells, edits, variables, patched_points, new_flops):
    """The edited layout against the patched netlist, on the same random patterns."""
    edited = apply_edits(layout, cells, edits)
    check_variables = dict(variables)
    for name, flop in new_flops.items():
        check_variables[f"reg:{flop}"] = variables[f"reg:{name}"]
    edited_points = Simulation(edited, cells, check_variables).points()
    wrong = []
    for point, value in patched_points.items():
        key = f"reg:{new_flops[point[4:]]}" if point[4:] in new_flops else point
        if key not in edited_points or edited_points[key] != value:
            wrong.append(point)
    if wrong:
        raise EditError(f"the edited layout differs from the patched netlist at {len(wrong)} points, such as {wrong[0]}")


def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net_create" and len(fields) == 2 or fields[0] == "disconnect" and len(fields) == 3 \
                or fields[0] == "connect" and len(fields) == 4:
            edits.append(tuple(fields))
        else:
            raise EditError(f"{path}:{number}: unparsed edit: {line.strip()}")
    if not edits:
        raise EditError(f"{path}: no edits")
    return edits


def compose(netlist, cells, sim, pin, old, reached, rewires, wanted, signals, library, cone_nets):
    """Cheapest single spare gate that fixes every point a pin reaches, or None.

    The pin's value is first forced to 0 and to 1, which gives the patterns where it must
    be one or the other. The gate's inputs come from the pin's own net (or its inverse),
    the new registers and at most one net of the cone, which is solved for.
    """
    forced = []
    for level in (0, MASK):
        points = trial(netlist, cells, sim, pin, level, reached, rewires)
        good = MASK
        for point, value in wanted.items():
            if point in points:
                good &= ~(points[point] ^ value) & MASK
        forced.append(good)
    ok0, ok1 = forced
    if ok0 | ok1 != MASK:
        return None
    care = ok0 ^ ok1
    need = ok1 & care
    ahead = set()
    for name in ordered_fanout(netlist, cells, sim, pin[0]):
        ahead.update(netlist.insts[name][1].get(output) for output in netlist.cell(cells, name)["outputs"])
    nets = [(net, value) for net, value in cone_nets if net not in ahead]
    pool = [(("old",), old, 0), (("not_old",), ~old & MASK, 1), (("const", 0), 0, 0), (("const", 1), MASK, 0)]
    pool += [(("signal", value), value, 0) for value in signals]
    best = None
    for kind, (inputs, output, code) in library.items():
        if kind == "inv":
            continue
        for slot in range(-1, len(inputs)):
            others = [i for i in range(len(inputs)) if i != slot]
            for choice in itertools.product(pool, repeat=len(others)):
                if not any(c[0][0] in ("old", "not_old") for c in choice):
                    continue
                cost = 1 + max(c[2] for c in choice)
                if best is not None and cost >= best[0]:
                    continue
                values = {inputs[i]: c[1] for i, c in zip(others, choice)}
                if slot < 0:
                    result = eval(code, {}, values) & MASK
                    if (result ^ need) & care == 0:
                        sources = [c[0] for c in choice]
                        best = (cost, result, (kind, sources))
                    continue
                values[inputs[slot]] = 0
                low = eval(code, {}, values) & MASK
                values[inputs[slot]] = MASK
                high = eval(code, {}, values) & MASK
                fits_low = ~(low ^ need) & care
                fits_high = ~(high ^ need) & care
                if (fits_low | fits_high) & care != care:
                    continue
                mask = (fits_low ^ fits_high) & care
                required = fits_high & mask
                for net, value in nets:
                    if (value ^ required) & mask == 0:
                        values[inputs[slot]] = value
                        result = eval(code, {}, values) & MASK
                        sources = [c[0] for c in choice]
                        sources.insert(slot, ("net", net))
                        best = (cost, result, (kind, sources))
                        break
    return best


def clocked_flops(netlist, cells, net):
    """Flops on a clock net, through its buffers, inverters and further clock gates."""
    flops = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            cell = netlist.cell(cells, load)
            pins = netlist.insts[load][1]
            if cell["kind"] == "flop" and pin == "CLK":
                flops.append(load)
            elif cell["kind"] == "clock_gate" and pin == "CLK":
                nets.append(pins.get("GCLK"))
            elif cell["kind"] == "logic" and len(cell["inputs"]) == 1:
                nets.extend(pins.get(output) for output in cell["outputs"])
    return flops


def trial(netlist, cells, sim, pin, value, reached, rewires):
    """Compare points of the reached registers with one more pin rewired."""
    override = {p: v for p, v in rewires}
    override[pin] = value
    saved = {}
    order = ordered_fanout(netlist, cells, sim, pin[0])
    for name in order:
        master, pins = netlist.insts[name]
        for output in netlist.cell(cells, name)["outputs"]:
            net = pins.get(output)
            if net:
                saved.setdefault(net, sim.value[net])
        sim.evaluate(name, override)
    points = {}
    for point in reached:
        kind, name = point.split(":", 1)
        if kind == "gate":
            pins = netlist.insts[name][1]
            points[point] = sim.value[pins["GATE"]] | sim.value.get(pins.get("SCE"), 0)
        if kind == "reg" and name in sim.registers:
            pins = sim.registers[name]
            enable = sim.enable_of(name)
            data = override.get((name, "D"), sim.value[pins["D"]])
            points[point] = (enable & data) | (~enable & sim.variable(point) & MASK)
    for net, old in saved.items():
        sim.value[net] = old
    return points


_fanout_cache = {}


def ordered_fanout(netlist, cells, sim, start):
    key = (id(netlist), start)
    if key in _fanout_cache:
        return _fanout_cache[key]
    position = {name: index for index, name in enumerate(sim.order)} if id(sim) not in _fanout_cache else _fanout_cache[id(sim)]
    _fanout_cache[id(sim)] = position
    names = set()
    frontier = [start]
    while frontier:
        name = frontier.pop()
        if name in names or name not in position:
            continue
        names.add(name)
        pins = netlist.insts[name][1]
        for output in netlist.cell(cells, name)["outputs"]:
            for load, load_pin in netlist.loads.get(pins.get(output), []):
                frontier.append(load)
    order = sorted(names, key=position.get)
    _fanout_cache[key] = order
    return order


def apply_rewires(netlist, cells, sim, rewires, variables):
    override = {p: v for p, v in rewires}
    for name in sim.order:
        sim.evaluate(name, override)
    points = sim.points()
    for (name, pin), value in rewires:
        if pin == "D" and name in sim.registers:
            enable = sim.enable_of(name)
            points[f"reg:{name}"] = (enable & value) | (~enable & sim.variable(f"reg:{name}") & MASK)
    return points


def apply_edits(netlist, cells, edits):
    edited = Netlist.__new__(Netlist)
    edited.path = netlist.path + " (edited)"
    edited.inputs = netlist.inputs
    edited.outputs = netlist.outputs
    edited.insts = {name: (master, dict(pins)) for name, (master, pins) in netlist.insts.items()}
    nets = set(netlist.driver) | set(netlist.loads)
    for edit in edits:
        if edit[0] == "net_create":
            if edit[1] in nets:
                raise EditError(f"net {edit[1]} exists already")
            nets.add(edit[1])
        elif edit[0] == "disconnect":
            if edit[1] not in edited.insts or edit[2] not in edited.insts[edit[1]][1]:
                raise EditError(f"disconnect of an open pin {edit[1]}/{edit[2]}")
            del edited.insts[edit[1]][1][edit[2]]
        elif edit[0] == "connect":
            if edit[3] not in nets:
                raise EditError(f"connect to an unknown net {edit[3]}")
            if edit[2] in edited.insts[edit[1]][1]:
                raise EditError(f"connect of a connected pin {edit[1]}/{edit[2]}")
            edited.insts[edit[1]][1][edit[2]] = edit[3]
    edited.driver = {}
    edited.loads = defaultdict(list)
    for name, (master, pins) in edited.insts.items():
        cell = netlist.cell(cells, name)
        for pin, net in pins.items():
            if pin.split("[")[0] in cell["outputs"]:
                if net in edited.driver:
                    raise EditError(f"net {net} has two drivers after the edits")
                edited.driver[net] = (name, pin)
            else:
                edited.loads[net].append((name, pin))
    edited.cell = lambda cells, name: netlist.cell(cells, name)
    return edited


class Builder:
    """Gates of the patched netlist between layout nets and a wanted signal, on spare masters."""

    def __init__(self, patched, cells, sim, layout_by_value, signals, library, prefix):
        self.patched = patched
        self.cells = cells
        self.sim = sim
        self.available = layout_by_value
        self.signals = signals
        self.library = library
        self.prefix = prefix
        self.gates = []
        self.created = set()
        self.created_order = []
        self.count = 0
        self.by_value = {}
        self.patched_by_value = {}
        for net, value in sim.value.items():
            if net in patched.driver:
                self.patched_by_value.setdefault(value, net)

    def new_net(self):
        self.count += 1
        return f"{self.prefix}net_{self.count}"

    def net_of(self, value):
        if value in self.signals:
            return self.signals[value]
        if value in self.available:
            return self.available[value]
        if value == 0:
            return "1'b0"
        if value == MASK:
            return "1'b1"
        return self.by_value[value]

    def known(self, value):
        return value in self.signals or value in self.available or value in self.by_value or value in (0, MASK)

    def signal(self, value, depth=0):
        if self.known(value):
            return self.net_of(value)
        if depth > CONE_DEPTH:
            raise EditError("a new signal's cone reaches no net of the layout")
        complement = ~value & MASK
        net = self.patched_by_value.get(value)
        if net is None:
            if complement in self.patched_by_value or self.known(complement):
                inner = self.signal(complement, depth + 1)
                return self.add_gate("inv", {"A": inner}, value)
            raise EditError("a wanted signal is not a net of the patched netlist")
        name, pin = self.patched.driver[net]
        cell = self.patched.cell(self.cells, name)
        pins = self.patched.insts[name][1]
        if cell["kind"] != "logic":
            raise EditError(f"the patched net {net} comes from {name}, which the layout does not have")
        inputs = cell["inputs"]
        nets = [self.signal(self.sim.value[pins[p]], depth + 1) for p in inputs]
        code = cell["outputs"][pin]
        table = truth_table(code, inputs, len(inputs))
        circuit = map_function(table, len(inputs), self.library)
        if circuit is None:
            raise EditError(f"no circuit of at most two spare gates for {self.patched.insts[name][0]} ({name})")
        values = [self.sim.value[pins[p]] for p in inputs]
        return self.emit(circuit, nets, values, value)

    def emit(self, circuit, nets, values, value=None):
        if circuit[0] == "in":
            return nets[circuit[1]]
        if circuit[0] == "const":
            return "1'b1" if circuit[1] else "1'b0"
        kind, sources = circuit[1], circuit[2]
        inputs, output, code = self.library[kind]
        input_nets = {}
        input_values = {}
        for pin, source in zip(inputs, sources):
            input_nets[pin] = self.emit(source, nets, values)
            input_values[pin] = self.value_of(source, values)
        result = eval(code, {}, input_values) & MASK
        if value is not None and result != value:
            raise EditError("a mapped circuit does not give its net's values")
        if self.known(result):
            return self.net_of(result)
        return self.add_gate(kind, input_nets, result)

    def value_of(self, source, values):
        if source[0] == "in":
            return values[source[1]]
        if source[0] == "const":
            return MASK if source[1] else 0
        inputs, output, code = self.library[source[1]]
        return eval(code, {}, {pin: self.value_of(s, values) for pin, s in zip(inputs, source[2])}) & MASK

    def add_gate(self, kind, inputs, value):
        net = self.new_net()
        self.created.add(net)
        self.created_order.append(net)
        self.by_value[value] = net
        self.gates.append({"kind": kind, "inputs": inputs, "output": net})
        return net


if __name__ == "__main__":
    sys.exit(main())
