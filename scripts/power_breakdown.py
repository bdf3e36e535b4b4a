#!/usr/bin/env python3
"""Sign-off's power table broken down by cell class, unit and register group.

Each flop's class (behind a clock gate or clocked from the tree) comes from its clock
pin's net, traced upstream in the routed layout through buffers and inverters to a
clock gate's GCLK or a clock port; power and activity never decide it."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = {"tree": "clock-tree buffers and inverters", "gate": "clock gates",
           "gated": "flops behind a gate", "ungated": "flops from the tree",
           "lockup": "lockup latches", "sram": "SRAMs", "buffer": "other buffers and inverters",
           "logic": "logic", "physical": "physical cells"}
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
GATE = re.compile(r"sg13g2_slgcp_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
SRAM = re.compile(r"RM_IHPSG13_")
BUFFER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*$")
SEQUENTIAL = re.compile(r"sg13g2_\w*(df|dl[lh]|lgc)")  # any other kit register or gate
CLOCK_PINS = {"ungated": ["CLK"], "gate": ["CLK"], "lockup": ["GATE_N"], "sram": ["A_CLK", "B_CLK"]}
BUFFER_INPUT = "A"
# The loop that applies the activity, written after the settings (whitespace aside)
ACTIVITY_LOOP = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    r"set name [string map {\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}", "}"]
ACTIVITY_SET = re.compile(r'set "::so::activity\(((?:[^\\"]|\\.)+)\)" \{(\S+) (\S+)\}$')
ESCAPE = re.compile(r"\\(.)")
INDEX = re.compile(r"\[\d+\]")
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class CheckError(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


# Power table
def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in HEADER if column not in header]
        if missing:
            raise CheckError(f"{path}: missing column {', '.join(missing)} (header: {' '.join(header)})")
        if header != HEADER:
            raise CheckError(f"{path}: header is not {' '.join(HEADER)}")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [number(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{line_number}: unparsed line: {line.strip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-12:
                raise CheckError(f"{path}:{line_number}: total is not the sum of its parts: {line.strip()}")
            if fields[0] in rows:
                raise CheckError(f"{path}:{line_number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


# Activity: {pin or port: transitions per second}
def read_activity(path):
    activity = {}
    with open(path) as tcl:
        lines = [line.strip() for line in tcl]
    index = 0
    while index < len(lines):
        line = lines[index]
        if lines[index:index + len(ACTIVITY_LOOP)] == ACTIVITY_LOOP:
            index += len(ACTIVITY_LOOP)
            continue
        match = ACTIVITY_SET.match(line)
        try:
            if not match:
                raise ValueError
            activity[unescape(match.group(1))] = number(match.group(2))
            number(match.group(3))
        except ValueError:
            raise CheckError(f"{path}:{index + 1}: unparsed line: {line}")
        index += 1
    if not activity:
        raise CheckError(f"{path}: no activity settings")
    return activity


# Liberty: {cell: {pin or bus: direction}}
def read_liberty(paths):
    directions = defaultdict(dict)
    group = re.compile(r'\s*(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\[]+)')
    direction = re.compile(r'\s*direction\s*:\s*"?(\w+)')
    for path in paths:
        cell = pin = None
        with open(path) as lib:
            for line in lib:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell, pin = name.strip(), None
                    else:
                        pin = name.strip() if kind != "pg_pin" else None
                    continue
                found = direction.match(line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
    if not directions:
        raise CheckError(f"no cells in the Liberty files {' '.join(paths)}")
    return directions


# Layout: components, port directions and the connections of each net
def read_def(path):
    cells, ports, nets, pin_net = {}, {}, {}, {}
    section, statement, net, connecting = None, [], None, False
    with open(path) as layout:
        for line in layout:
            if section is None:
                section = {"COMPONENTS": "components", "PINS": "pins", "NETS": "nets"}.get(line.split(" ", 1)[0])
                continue
            if line.startswith("END "):
                section = None
                continue
            text = line.lstrip()
            if section == "components" and text.startswith("- "):
                words = text.split()
                cells[unescape(words[1])] = words[2]
            elif section == "pins":
                statement += text.split()
                if statement and statement[-1] == ";":
                    if "DIRECTION" in statement:
                        ports[unescape(statement[1])] = statement[statement.index("DIRECTION") + 1]
                    statement = []
            elif section == "nets" and (connecting or text.startswith("- ")):
                words = text.split()
                if words[0] == "-":
                    net, connecting = unescape(words[1]), True
                    nets[net] = []
                    words = words[2:]
                while words and connecting:
                    if words[0] == "(" and len(words) >= 4 and words[3] == ")":
                        inst, pin = unescape(words[1]), words[2]
                        nets[net].append((None, pin) if inst == "PIN" else (inst, pin))
                        pin_net[(None, pin) if inst == "PIN" else (inst, pin)] = net
                        words = words[4:]
                    elif words[0].startswith("+") or words[0] == ";":
                        connecting = False
                    else:
                        raise CheckError(f"{path}: unparsed connection of net {net}: {text.strip()}")
    if not cells or not nets:
        raise CheckError(f"{path}: no COMPONENTS or no NETS")
    return cells, ports, nets, pin_net


class Tracer:
    """Clock pins traced upstream to a clock gate's GCLK or a clock port."""

    def __init__(self, cells, ports, nets, pin_net, directions, clock_ports):
        self.cells, self.ports, self.nets, self.pin_net = cells, ports, nets, pin_net
        self.directions, self.clock_ports = directions, clock_ports
        self.root = {}      # net: ("gate", instance) or ("port", name)
        self.tree = {}      # buffers and inverters on a clock path: their output pin

    def driver(self, net):
        drivers = []
        for inst, pin in self.nets[net]:
            if inst is None:
                if pin not in self.ports:
                    raise CheckError(f"port {pin} of net {net} has no DIRECTION in the PINS section")
                if self.ports[pin] == "INPUT":
                    drivers.append((None, pin))
                continue
            cell = self.cells[inst]
            direction = self.directions.get(cell, {}).get(pin.split("[")[0])
            if direction not in ("input", "output"):
                raise CheckError(f"pin {pin} of {inst} ({cell}) on net {net} is no input or output "
                                 "in the Liberty files")
            if direction == "output":
                drivers.append((inst, pin))
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {'no driver' if not drivers else f'{len(drivers)} drivers'}")
        return drivers[0]

    def trace(self, inst, pin):
        try:
            return self.follow(self.pin_net.get((inst, pin)))
        except CheckError as error:
            raise CheckError(f"clock of {inst} ({pin}): {error}")

    def follow(self, net):
        if net is None:
            raise CheckError("the pin is on no net")
        path, onpath = [], set()
        while net not in self.root:
            if net in onpath:
                raise CheckError(f"runs in a loop through net {net}")
            path.append(net)
            onpath.add(net)
            source, out = self.driver(net)
            if source is None:
                if out not in self.clock_ports:
                    raise CheckError(f"ends at port {out}, not a clock port")
                self.root[net] = ("port", out)
                break
            cell = self.cells[source]
            if GATE.match(cell) and out == "GCLK":
                self.root[net] = ("gate", source)
                break
            if not BUFFER.match(cell):
                raise CheckError(f"ends at {source} ({cell} pin {out}) on net {net}, "
                                 "not a buffer, inverter, clock gate or port")
            self.tree[source] = out
            net = self.pin_net.get((source, BUFFER_INPUT))
            if net is None:
                raise CheckError(f"ends at {source} ({cell}), whose input is on no net")
        for upstream in path:
            self.root[upstream] = self.root[net]
        return self.root[net]


def kind_of(cell):
    for kind, pattern in (("ungated", FLOP), ("gate", GATE), ("lockup", LOCKUP), ("sram", SRAM),
                          ("buffer", BUFFER), ("physical", PHYSICAL)):
        if pattern.match(cell):
            return kind
    if SEQUENTIAL.match(cell):
        raise CheckError(f"cell {cell} is a register or gate of no known class")
    return "logic"


def unit_and_group(name):
    # g_bank[3].u_read_queue.g_entry[0].passed_q[2]$_DFF_PP0_ -> u_read_queue, u_read_queue.g_entry.passed_q
    parts = INDEX.sub("", FLOP_SUFFIX.sub("", name)).split(".")
    if len(parts) == 1:
        return "top", parts[0]
    while len(parts) > 2 and parts[0].startswith("g_"):
        parts = parts[1:]
    return parts[0], ".".join(parts)


def mean(values):
    return sum(values) / len(values) if values else 0.0


def print_table(title, header, rows, formats):
    print(f"\n{title}")
    cells = [header] + [[format(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for row in cells:
        print("  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                        for column in range(len(row))).rstrip())


def classify(rows, tracer):
    """Each instance's class, the gate in front of each clocked instance and its clock port."""
    kind = {name: kind_of(cell) for name, (cell, _) in rows.items()}
    gate_of = {}
    for name in rows:
        for pin in CLOCK_PINS.get(kind[name], []):
            root = tracer.trace(name, pin)
            gate_of[name] = root[1] if root[0] == "gate" else None
    clock_of = {}
    for start in gate_of:
        name, seen = start, set()
        while gate_of[name]:
            if name in seen:
                raise CheckError(f"clock of {start}: clock gates in a loop at {name}")
            seen.add(name)
            name = gate_of[name]
        clock_of[start] = tracer.root[tracer.pin_net[(name, CLOCK_PINS[kind[name]][0])]][1]
    for name in gate_of:
        if kind[name] == "ungated" and gate_of[name]:
            kind[name] = "gated"
    for name in tracer.tree:
        kind[name] = "tree"
    return kind, gate_of, clock_of


def breakdown(args):
    # Cheap inputs first, so a bad table or activity fails before the layout is read
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    cycles = 1e9 / args.period_ns  # a bit that changes once a clk cycle has this many transitions/s
    clock = args.clock_ports[0]
    if clock in activity and abs(activity[clock] / (2 * cycles) - 1) > 0.01:
        raise CheckError(f"{clock} has {activity[clock]:.6g} transitions/s in the activity, "
                         f"not two a period of {args.period_ns} ns")
    directions = read_liberty(args.liberty)
    cells, ports, nets, pin_net = read_def(args.layout)
    missing = [name for name in rows if name not in cells]
    extra = [name for name in cells if name not in rows]
    other = [name for name, (cell, _) in rows.items() if name in cells and cells[name] != cell]
    for problem, names in (("not in the layout", missing), ("in the layout, not in the table", extra),
                           ("of another cell in the layout", other)):
        if names:
            raise CheckError(f"{len(names)} instances {problem}, e.g. {names[0]}")
    tracer = Tracer(cells, ports, nets, pin_net, directions, set(args.clock_ports))
    kind, gate_of, clock_of = classify(rows, tracer)
    unit_of, group_of = {}, {}
    for name in rows:
        unit_of[name], group_of[name] = unit_and_group(name)
        if kind[name] == "tree":
            unit_of[name] = "clock tree"

    def mw(names):
        return math.fsum(rows[name][1][3] for name in names) * 1e3

    def share(pin, per_second):
        if pin not in activity:
            raise CheckError(f"no activity for {pin}")
        if not per_second:
            raise CheckError(f"no transitions to compare {pin} with")
        return activity[pin] / per_second

    # Power by class
    total = math.fsum(values[3] for _, values in rows.values())
    members = defaultdict(list)
    for name in rows:
        members[kind[name]].append(name)
    table = [[label, len(members[key])] + [math.fsum(rows[n][1][i] for n in members[key]) * 1e3 for i in range(4)]
             for key, label in CLASSES.items()]
    table.append(["total", sum(row[1] for row in table)] + [math.fsum(row[i] for row in table) for i in range(2, 6)])
    for row in table:
        row.append(f"{100 * row[5] / (total * 1e3):.1f}%" if total else "-")
    print(f"Power breakdown of {args.instances}: {len(rows)} instances, {total * 1e3:.3f} mW")
    print_table("Power by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total", "share"],
                table, ["", "d", ".3f", ".3f", ".3f", ".3f", ""])
    tree_cells = defaultdict(int)
    for name in tracer.tree:
        tree_cells[rows[name][0]] += 1
    print("clock-tree cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(tree_cells.items())))

    # Tree cells by the loads on their output net. A cell that drives one other tree
    # cell only is a repeater or a balance delay, the most that a shorter tree could drop.
    by_load = defaultdict(list)
    for name in tracer.tree:
        output = (name, tracer.tree[name])
        loads = [load for load in nets[pin_net[output]] if load != output]
        chain = len(loads) == 1 and loads[0][0] in tracer.tree
        by_load[("1, a tree cell" if chain else str(len(loads)), rows[name][0])].append(name)
    print_table("Clock-tree cells by loads on their output (mW)", ["loads", "cell", "cells", "mW"],
                sorted([[loads, cell, len(names), mw(names)] for (loads, cell), names in by_load.items()],
                       key=lambda row: (len(row[0]), row[0], row[1])),
                ["", "", "d", ".3f"])
    if abs(table[-1][5] - total * 1e3) > 1e-6 * abs(total * 1e3) + 1e-9 or table[-1][1] != len(rows):
        raise CheckError(f"classes add up to {table[-1][5]:.6f} mW in {table[-1][1]} cells, "
                         f"the table to {total * 1e3:.6f} mW in {len(rows)}")

    # Power by unit
    units = defaultdict(lambda: defaultdict(list))
    for name in rows:
        units[unit_of[name]]["cells"].append(name)
        if kind[name] in ("gated", "ungated"):
            units[unit_of[name]]["flops"].append(name)
            units[unit_of[name]][kind[name]].append(name)
    print_table("Power by unit (mW)", ["unit", "cells", "mW", "flops", "flops mW", "gated", "gated mW",
                                       "ungated", "ungated mW"],
                sorted(([unit] + [value for key in ("cells", "flops", "gated", "ungated")
                                  for value in (len(entry[key]), mw(entry[key]))]
                        for unit, entry in units.items()), key=lambda row: -row[2]),
                ["", "d", ".3f", "d", ".3f", "d", ".3f", "d", ".3f"])

    # Register groups clocked from the tree
    groups = defaultdict(list)
    for name in members["ungated"]:
        groups[(group_of[name], clock_of[name])].append(name)
    listing = []
    for (group, port), names in groups.items():
        shares = [share(f"{name}.Q", cycles) for name in names]
        listing.append([group, port, len(names), mw(names), 100 * mean(shares), 100 * max(shares)])
    listing.sort(key=lambda row: -row[3])
    print_table(f"Ungated register groups, top {min(args.groups, len(listing))} of {len(listing)} by mW "
                f"(Q change: % of {clock} cycles in which a bit changes)",
                ["register group", "clock", "flops", "mW", "Q mean %", "Q max %"], listing[:args.groups],
                ["", "", "d", ".3f", ".2f", ".2f"])

    # Gated groups: the gates folded like registers, with the flops behind them
    gated = defaultdict(lambda: defaultdict(list))
    for name in members["gated"]:
        gated[group_of[gate_of[name]]][gate_of[name]].append(name)
    listing = []
    for group, gates in gated.items():
        flops = [name for names in gates.values() for name in names]
        enabled = [share(f"{gate}.GCLK", share(clock_of[gate], 1.0)) for gate in gates]
        registers = sorted({group_of[name].split(".")[-1] for name in flops})
        listing.append([group, clock_of[flops[0]], len(gates), len(flops), mw(gates), mw(flops),
                        100 * mean([share(f"{name}.Q", cycles) for name in flops]),
                        100 * mean(enabled), 100 * max(enabled), f"{len(registers)}: {', '.join(registers)}"])
    listing.sort(key=lambda row: -(row[4] + row[5]))
    print_table(f"Gated groups, top {min(args.groups, len(listing))} of {len(listing)} by mW of gates and flops "
                "(enabled: GCLK transitions over the clock port's)",
                ["gate group", "clock", "gates", "flops", "gates mW", "flops mW", "Q mean %",
                 "enabled mean %", "enabled max %", "registers"], listing[:args.groups],
                ["", "", "d", "d", ".3f", ".3f", ".2f", ".2f", ".2f", ""])

    flops = len(members["gated"]) + len(members["ungated"])
    print(f"\nGating coverage: {len(members['gated'])} of {flops} flops behind {len(members['gate'])} gates "
          f"({100 * len(members['gated']) / flops if flops else 0:.1f}%), {len(members['ungated'])} from the tree")

    print_table("SRAMs (mW)", ["macro", "cell", "clocks", "internal", "switching", "leakage", "total"],
                [[name, rows[name][0], "/".join(tracer.root[pin_net[(name, pin)]][1] for pin in CLOCK_PINS["sram"])]
                 + [value * 1e3 for value in rows[name][1]] for name in sorted(members["sram"])],
                ["", "", "", ".3f", ".3f", ".3f", ".3f"])

    if args.out:
        with open(args.out, "w") as out:
            out.write("instance\tcell\tclass\tunit\tgroup\tgate\tclock\ttotal_w\tq_change\n")
            for name, (cell, values) in rows.items():
                change = f"{share(name + '.Q', cycles):.6g}" if kind[name] in ("gated", "ungated") else ""
                out.write("\t".join([name, cell, kind[name], unit_of[name], group_of[name], gate_of.get(name) or "",
                                     clock_of.get(name, ""), repr(values[3]), change]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout sign-off measured")
    parser.add_argument("--period-ns", type=float, default=7.299, help="clk period")
    parser.add_argument("--groups", type=int, default=40, help="rows of the group tables")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "clk_ctl"])
    parser.add_argument("--liberty", nargs="+", help="Liberty files for pin directions (default: the kit's "
                        "typical library and the macro*.lib next to the power table)")
    parser.add_argument("--out", help="also write one row per instance to this TSV")
    args = parser.parse_args()
    try:
        if not args.liberty:
            platform = os.environ.get("PLATFORM_DIR") or os.environ.get("FLOW_HOME", "") + "/platforms/ihp-sg13g2"
            if platform.startswith("/platforms"):
                raise CheckError("no --liberty, and neither PLATFORM_DIR nor FLOW_HOME is set")
            args.liberty = [f"{platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"] + sorted(
                str(path) for path in Path(args.instances).parent.glob("macro*.lib"))
        breakdown(args)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    print("\nPower breakdown: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
