"""Registers that read the link of the control reset into clk, against the committed list."""
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Pin roles of Yosys's register cells after proc
FLOP_PINS = {
    "$dff": {"CLK": "clock", "D": "D"},
    "$dffe": {"CLK": "clock", "D": "D", "EN": "enable"},
    "$adff": {"CLK": "clock", "D": "D", "ARST": "async reset"},
    "$adffe": {"CLK": "clock", "D": "D", "EN": "enable", "ARST": "async reset"},
    "$aldff": {"CLK": "clock", "D": "D", "ALOAD": "async reset", "AD": "async reset"},
    "$aldffe": {"CLK": "clock", "D": "D", "EN": "enable", "ALOAD": "async reset", "AD": "async reset"},
    "$sdff": {"CLK": "clock", "D": "D", "SRST": "sync reset"},
    "$sdffe": {"CLK": "clock", "D": "D", "EN": "enable", "SRST": "sync reset"},
    "$sdffce": {"CLK": "clock", "D": "D", "EN": "enable", "SRST": "sync reset"},
    "$dffsr": {"CLK": "clock", "D": "D", "SET": "async reset", "CLR": "async reset"},
    "$dffsre": {"CLK": "clock", "D": "D", "EN": "enable", "SET": "async reset", "CLR": "async reset"},
    "$dlatch": {"EN": "clock", "D": "D"},
    "$adlatch": {"EN": "clock", "D": "D", "ARST": "async reset"},
    "$dlatchsr": {"EN": "clock", "D": "D", "SET": "async reset", "CLR": "async reset"},
}
IGNORED = {"$scopeinfo", "$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos"}


def fail(text):
    print(f"reset crossings: FAIL, {text}")
    sys.exit(1)


def read_list(path):
    allowed = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {error.filename}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            fail(f"unparsed line {number} of {path} (register, clock and reason, split by tabs)")
        name, clock, reason = (field.strip() for field in fields)
        if name in allowed:
            fail(f"{name} stands twice in {path}")
        allowed[name] = (clock, reason)
    if not allowed:
        fail(f"no registers in {path}")
    return allowed


def elaborate(arguments):
    design = json.loads(Path(arguments.design).read_text())
    files = [Path(arguments.root) / name for name in design["files"]]
    for name in files + [Path(name) for name in arguments.liberty]:
        if not name.is_file():
            fail(f"no {name}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "netlist.json"
    netlist.unlink(missing_ok=True)

    # The wrappers stay cells of their own, so that each gate and synchronizer is one
    # cell with named ports in the flat netlist.
    script = [f"read_liberty -lib {name}" for name in arguments.liberty]
    script += [
        f"read_slang --keep-hierarchy --top {design['top']} {' '.join(str(name) for name in files)}",
        f"hierarchy -top {design['top']}",
        f"setattr -mod -set keep_hierarchy 1 {arguments.gate}$* {arguments.synchronizer_module}$*",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    (out / "elaborate.ys").write_text("\n".join(script) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), str(out / "elaborate.ys")],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"Yosys did not finish in {arguments.timeout} s")
    if result.returncode != 0 or not netlist.is_file():
        for line in (out / "yosys.log").read_text(errors="replace").splitlines()[-10:]:
            print(line)
        fail(f"Yosys stopped with exit {result.returncode} (see {out / 'yosys.log'})")
    return design["top"], json.loads(netlist.read_text())["modules"]


class Netlist:
    def __init__(self, module, gate):
        self.cells = module["cells"]
        self.ports = {}
        self.drivers = {}
        self.readers = defaultdict(list)
        self.gate_prefix = gate + "$"
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drivers[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind.startswith("$") and (kind.startswith("$_") or kind.startswith("$mem") or kind in ("$ff", "$specify2")):
                fail(f"cell {name} of type {kind} is not handled")
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"cell {name} of type {kind} has no direction for pin {pin}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.drivers[bit] = ("cell", name, pin, index)
                    else:
                        self.readers[bit].append((name, pin, index))
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if not net["hide_name"]:
                for bit in net["bits"]:
                    if not isinstance(bit, str):
                        self.names[bit].append(name)
        self.clock_memo = {}

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in FLOP_PINS:
            return "flop"
        if kind.startswith(self.gate_prefix):
            return "gate"
        if not kind.startswith("$"):
            return "instance"
        return "logic"

    def register_name(self, name):
        # A register is named by its variable, which the frontend puts into the cell's
        # name ($flatten\SCOPE.$driver$VARIABLE), else by the shortest public net on its outputs
        if self.kind(name) != "flop":
            return name
        scope, marker, variable = name.removeprefix("$flatten\\").rpartition("$driver$")
        if marker:
            variable = re.sub(r"\[\d+:\d+\]$", "", variable)
            return scope.replace("\\", "") + variable
        outputs = self.cells[name]["connections"]["Q"]
        candidates = sorted({net for bit in outputs for net in self.names.get(bit, [])}, key=lambda net: (len(net), net))
        return candidates[0] if candidates else name

    def clock_pins(self, name):
        cell = self.cells[name]
        kind = self.kind(name)
        if kind == "flop":
            return [pin for pin, role in FLOP_PINS[cell["type"]].items() if role == "clock"]
        return [pin for pin, direction in cell["port_directions"].items()
                if direction == "input" and (pin == "clk" or pin.endswith("CLK"))]

    def clock_of(self, bit, depth=0):
        # Each root (a clock port, or a register whose output clocks) with the gates on the way
        if isinstance(bit, str):
            return frozenset()
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        if depth > 200:
            fail("clock trace deeper than 200 cells")
        driver = self.drivers.get(bit)
        roots = set()
        if driver is None:
            roots.add(("undriven", ()))
        elif driver[0] == "port":
            roots.add((driver[1], ()))
        else:
            name = driver[1]
            kind = self.kind(name)
            if kind == "gate":
                for clock_pin in self.clock_pins(name):
                    for clock_bit in self.cells[name]["connections"][clock_pin]:
                        for root, gates in self.clock_of(clock_bit, depth + 1):
                            roots.add((root, gates + (name,)))
            elif kind == "logic":
                cell = self.cells[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for input_bit in bits:
                            roots |= self.clock_of(input_bit, depth + 1)
            else:
                roots.add((self.register_name(name), ()))
        self.clock_memo[bit] = frozenset(roots)
        return self.clock_memo[bit]

    def clocks(self, name):
        roots = set()
        for pin in self.clock_pins(name):
            for bit in self.cells[name]["connections"][pin]:
                roots |= self.clock_of(bit)
        return roots

    def fanout(self, name, pin, index):
        # Output bits of a combinational cell that an input bit reaches
        cell = self.cells[name]
        kind = cell["type"]
        outputs = [(output, bits) for output, bits in cell["connections"].items()
                   if cell["port_directions"][output] == "output"]
        width = len(cell["connections"]["Y"]) if "Y" in cell["connections"] else None
        exact = (kind in BITWISE and len(cell["connections"][pin]) == width) or \
                (kind in ("$mux", "$pmux") and pin != "S") or kind == "$bwmux"
        if exact:
            return [cell["connections"]["Y"][index % width]]
        return [bit for _, bits in outputs for bit in bits]

    def reach(self, start):
        # Register and instance pins that the start bits reach through logic alone
        seen = set()
        pending = [bit for bit in start if not isinstance(bit, str)]
        ends = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin, index in self.readers.get(bit, []):
                if self.kind(name) == "logic":
                    pending.extend(bit for bit in self.fanout(name, pin, index) if not isinstance(bit, str))
                else:
                    ends.add((name, pin))
        return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="committed registers that may read the link")
    parser.add_argument("--root", default=".", help="folder that holds the RTL files of design.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--liberty", nargs="+", default=[], help="views of the kit cells and macros")
    parser.add_argument("--synchronizer", required=True, help="instance of the control reset's synchronizer into clk")
    parser.add_argument("--synchronizer-module", default="dmc_reset_sync")
    parser.add_argument("--gate", default="dmc_clock_gate", help="clock gate wrapper")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    allowed = read_list(arguments.list)
    top, modules = elaborate(arguments)
    if top not in modules:
        fail(f"no module {top} in the netlist")
    netlist = Netlist(modules[top], arguments.gate)

    # Synchronizer and its domain
    synchronizer = netlist.cells.get(arguments.synchronizer)
    if synchronizer is None or not synchronizer["type"].startswith(arguments.synchronizer_module + "$"):
        fail(f"no instance {arguments.synchronizer} of {arguments.synchronizer_module}")
    outputs = [bit for pin, bits in synchronizer["connections"].items()
               if synchronizer["port_directions"][pin] == "output" for bit in bits]
    domain = {root for root, _ in netlist.clocks(arguments.synchronizer)}
    if len(domain) != 1:
        fail(f"{arguments.synchronizer} has no single clock ({', '.join(sorted(domain)) or 'none'})")
    domain = domain.pop()

    # Registers of that domain reset from it
    links = []
    for name, pin in sorted(netlist.reach(outputs)):
        role = FLOP_PINS.get(netlist.cells[name]["type"], {}).get(pin)
        roots = {root for root, _ in netlist.clocks(name)}
        if role == "async reset" and roots == {domain}:
            links.append(name)
        else:
            print(f"reset crossings: note, {arguments.synchronizer} also reaches {netlist.register_name(name)} ({pin}), not followed")
    if not links:
        fail(f"no register of {domain} is reset from {arguments.synchronizer}")
    link_names = sorted({netlist.register_name(name) for name in links})
    print(f"reset crossings: {arguments.synchronizer} ({domain}) resets {', '.join(link_names)}")

    # Gates and what they clock
    behind = defaultdict(set)
    for name in netlist.cells:
        if netlist.kind(name) in ("flop", "instance", "gate"):
            for _, gates in netlist.clocks(name):
                for gate in gates:
                    behind[gate].add(name)

    # Readers of the link
    readers = defaultdict(lambda: {"clocks": set(), "through": set()})

    def add(name, through):
        entry = readers[netlist.register_name(name)]
        entry["through"].add(through)
        for root, gates in netlist.clocks(name):
            entry["clocks"].add(root if not gates else f"{root} via {' '.join(gates)}")

    start = [bit for name in links for bit in netlist.cells[name]["connections"]["Q"]]
    for name, pin in sorted(netlist.reach(start)):
        kind = netlist.kind(name)
        if kind == "flop":
            add(name, FLOP_PINS[netlist.cells[name]["type"]][pin])
        elif kind == "gate":
            for register in behind[name]:
                if netlist.kind(register) != "gate":
                    add(register, f"{'clock' if pin in netlist.clock_pins(name) else 'enable'} of {name}")
        else:
            add(name, pin)

    rows = [(name, ", ".join(sorted(readers[name]["clocks"])), ", ".join(sorted(readers[name]["through"])))
            for name in sorted(readers)]
    widths = [max((len(row[column]) for row in rows), default=0) for column in range(2)]
    print(f"reset crossings: {len(readers)} registers read the link")
    for name, clocks, through in rows:
        print(f"  {name:{widths[0]}}  {clocks:{widths[1]}}  {through}")

    # Judgement
    problems = 0
    for name in sorted(readers):
        roots = sorted({clock.split(" via ")[0] for clock in readers[name]["clocks"]})
        if name not in allowed:
            print(f"reset crossings: {name} ({', '.join(roots)}) reads the link and is not listed in {arguments.list}")
            problems += 1
        elif roots != [allowed[name][0]]:
            print(f"reset crossings: {name} is clocked by {', '.join(roots)}, listed on {allowed[name][0]}")
            problems += 1
    for name in sorted(set(allowed) - set(readers)):
        print(f"reset crossings: {name} is listed in {arguments.list} and does not read the link")
        problems += 1
    if problems:
        fail(f"{problems} differences from {arguments.list}")
    print(f"reset crossings: PASS, {len(readers)} registers read {', '.join(link_names)}, each listed in {arguments.list}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        fail(f"{type(error).__name__}: {error}")
