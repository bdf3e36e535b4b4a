#!/usr/bin/env python3
"""Coupling share of the clock, reset and scan_en trees and the worst setup paths in sign-off's extraction."""
import argparse
import math
import re
import sys
from pathlib import Path

PASS = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"sg13g2_\w*(df|dl[lh])\w*$")
DIODE = re.compile(r"sg13g2_antenna\w*$")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "B_CLK"}
OUTPUTS = ("X", "Y")
ESCAPE = re.compile(r"\\(.)")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s()\\{}]*)\s*\)\s*(,|$)")
CONSTANT = re.compile(r"\d*'[bhd][0-9a-fA-FxXzZ]+$")
RANGE = re.compile(r"\[(\d+):(\d+)\]\s*")
PIN_LINE = re.compile(r"(?:(\d+)\s+)?(?:-?[\d.]+\s+){2,3}-?[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
OTHER_LINE = re.compile(r"(?:-?[\d.]+\s+){1,3}[\^v]?\s*(clock \S+ \((rise|fall) edge\)|clock source latency|"
                        r"clock network delay \(\w+\)|input external delay|time borrowed from endpoint|"
                        r"time given to startpoint)$")
SETUP_CHECKS = ("library setup time", "clock gating setup time", "output external delay")
SLACK = re.compile(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")


class CheckError(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        raise CheckError(f"{path}: no such file ({what})")


# Setup report: paths of setup checks, each with its slack and the pins after its startpoint
def read_report(path, count):
    text = read_text(path, "setup report")
    paths, path_info, section = [], None, None
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if line.startswith("Startpoint: "):
            path_info = {"start": line.split()[1], "end": None, "line": number, "pins": [], "setup": False,
                         "slack": None, "launched": False, "type": None}
            section = "head"
            continue
        if path_info is None or not line:
            continue
        if section == "head":
            if line.startswith("Endpoint: "):
                path_info["end"] = line.split()[1]
            elif line.startswith("Path Type: "):
                path_info["type"] = line.split()[2]
            elif line.startswith("Fanout") and line.split()[-1] == "Description":
                section = "header"
        elif section == "header":
            if not set(line) <= {"-"}:
                raise CheckError(f"{path}:{number}: unparsed line under the path header: {line}")
            section = "arrival"
        elif section == "arrival":
            if line.endswith("data arrival time"):
                section = "required"
                continue
            found = PIN_LINE.match(line)
            if found:
                fanout, pin, cell = found.groups()
                if not path_info["launched"]:
                    path_info["launched"] = pin == path_info["start"] or pin.rsplit("/", 1)[0] == path_info["start"]
                if path_info["launched"] and fanout:
                    path_info["pins"].append((pin, cell))
            elif not OTHER_LINE.match(line):
                raise CheckError(f"{path}:{number}: unparsed line in the path from {path_info['start']}: {line}")
        elif section == "required":
            if line.endswith(SETUP_CHECKS):
                path_info["setup"] = True
            found = SLACK.match(line)
            if found:
                path_info["slack"] = float(found.group(1))
                if path_info["type"] != "max" or path_info["end"] is None:
                    raise CheckError(f"{path}:{path_info['line']}: path from {path_info['start']} is no max path "
                                     "with an endpoint")
                if not path_info["pins"]:
                    raise CheckError(f"{path}:{path_info['line']}: no pins after the startpoint "
                                     f"{path_info['start']} in its path")
                if path_info["setup"]:
                    paths.append(path_info)
                path_info, section = None, None
    if path_info is not None:
        raise CheckError(f"{path}:{path_info['line']}: path from {path_info['start']} ends before its slack")
    if not paths:
        raise CheckError(f"{path}: no setup path in the report")
    paths.sort(key=lambda entry: entry["slack"])
    return paths[:count]


# Netlist: ports, cells, the pins of each instance and the connections of each net
class Netlist:
    def __init__(self, path):
        text = read_text(path, "netlist")
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.ports, self.cells, self.pins, self.nets = {}, {}, {}, {}
        self.port_net = {}
        self.modules = 0
        offset = 0
        for statement in text.split(";"):
            start = offset
            offset += len(statement) + 1
            body = statement.strip()
            if not body:
                continue
            try:
                self.statement(body)
            except CheckError as error:
                line = text.count("\n", 0, start + len(statement) - len(statement.lstrip())) + 1
                raise CheckError(f"{path}:{line}: {error}: {' '.join(body.split())[:120]}")
        if not self.cells:
            raise CheckError(f"{path}: no instances")
        for port in self.ports:
            net = self.port_net.setdefault(port, port)
            self.nets.setdefault(net, []).append((None, port))

    def statement(self, body):
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        keyword = body.split(None, 1)[0] if body else None
        if keyword == "module":
            if self.modules:
                raise CheckError("a second module, where the netlist must be flat")
            self.modules += 1
            return
        if keyword is None:
            return
        if keyword in ("input", "output", "inout", "wire"):
            rest = body[len(keyword):].strip()
            bits = None
            found = RANGE.match(rest)
            if found:
                high, low = int(found.group(1)), int(found.group(2))
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[found.end():]
            if keyword != "wire":
                for name in rest.split(","):
                    name = unescape(name.strip()).rstrip()
                    if not name:
                        raise CheckError("unparsed declaration")
                    for bit in ([f"{name}[{index}]" for index in bits] if bits else [name]):
                        self.ports[bit] = keyword
            return
        if keyword == "assign":
            left, equals, right = body[len(keyword):].partition("=")
            left, right = unescape(left.strip()), unescape(right.strip())
            if not equals or not left or not right or " " in left or " " in right:
                raise CheckError("unparsed assign")
            self.port_net[left] = right
            return
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", body, re.S)
        if not found:
            raise CheckError("unparsed statement")
        cell, inst, connections = found.group(1), unescape(found.group(2)), found.group(3)
        if inst in self.cells:
            raise CheckError(f"instance {inst} listed twice")
        pins = {}
        position = 0
        while position < len(connections.rstrip()):
            match = CONNECTION.match(connections, position)
            if not match:
                raise CheckError(f"unparsed connection of {inst}")
            pin, value = match.group(1), match.group(2)
            if value.startswith("{"):
                items = [item.strip() for item in value[1:-1].split(",")]
                for index, item in enumerate(items):
                    if item and not CONSTANT.match(item):
                        pins[f"{pin}[{len(items) - 1 - index}]"] = unescape(item)
            elif value and not CONSTANT.match(value):
                pins[pin] = unescape(value)
            position = match.end()
        self.cells[inst] = cell
        self.pins[inst] = pins
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((inst, pin))

    def output_of(self, inst):
        outputs = [pin for pin in OUTPUTS if pin in self.pins[inst]]
        if len(outputs) != 1:
            raise CheckError(f"{inst} ({self.cells[inst]}) has {len(outputs)} of the outputs {'/'.join(OUTPUTS)}")
        return outputs[0]

    def net_of(self, inst, pin):
        net = self.pins.get(inst, {}).get(pin)
        if net is None:
            raise CheckError(f"pin {inst}/{pin} is on no net in {self.path}")
        return net

    def walk(self, net, driver, through, sink_ok=None):
        """Nets from a driver down through the cells that `through` passes, each with
        the count of its loads that are tree cells."""
        found, seen, pending = [], set(), [(net, driver)]
        while pending:
            net, driver = pending.pop()
            if net in seen:
                raise CheckError(f"net {net} is reached twice")
            seen.add(net)
            tree_loads = 0
            for inst, pin in self.nets.get(net, []):
                if (inst, pin) == driver:
                    continue
                output = through(self, inst, pin) if inst else None
                if output:
                    pending.append((self.net_of(inst, output), (inst, output)))
                    tree_loads += 1
                elif sink_ok and not sink_ok(self, inst, pin):
                    where = f"port {pin}" if inst is None else f"{inst}/{pin} ({self.cells[inst]})"
                    raise CheckError(f"net {net} reaches {where}, which is no tree cell, clock pin or diode")
            found.append((net, tree_loads))
        return found


def through_buffers(netlist, inst, pin):
    if PASS.match(netlist.cells[inst]) and pin == "A":
        return netlist.output_of(inst)
    return None


def through_clock_tree(netlist, inst, pin):
    if CLOCK_GATE.match(netlist.cells[inst]) and pin == "CLK":
        return "GCLK"
    return through_buffers(netlist, inst, pin)


def clock_sink(netlist, inst, pin):
    if inst is None:
        return False
    cell = netlist.cells[inst]
    if pin in CLOCK_PINS and (REGISTER.match(cell) or cell.startswith("RM_")):
        return True
    return DIODE.match(cell) is not None and pin == "A"


def port_tree(netlist, port, through, sink_ok=None):
    if netlist.ports.get(port) != "input":
        raise CheckError(f"no input port {port} in {netlist.path}")
    return netlist.walk(netlist.port_net[port], (None, port), through, sink_ok)


def clock_groups(netlist, ports):
    trunk, leaf = [], []
    for port in ports:
        try:
            nets = port_tree(netlist, port, through_clock_tree, clock_sink)
        except CheckError as error:
            raise CheckError(f"clock tree of {port}: {error}")
        trunk += [net for net, tree_loads in nets if tree_loads]
        leaf += [net for net, tree_loads in nets if not tree_loads]
    return trunk, leaf


def reset_group(netlist, synchronizer):
    """The synchronizer's flops feed one other gate, the test_mode bypass, through
    buffers at most, and the tree starts at that gate's output."""
    flops = [inst for inst, cell in netlist.cells.items()
             if inst.startswith(synchronizer + ".") and REGISTER.match(cell)]
    if not flops:
        raise CheckError(f"no flops named {synchronizer}.* in {netlist.path}")
    gates, feed = set(), []
    for flop in flops:
        if "Q" not in netlist.pins[flop]:
            continue
        nets = netlist.walk(netlist.net_of(flop, "Q"), (flop, "Q"), through_buffers)
        found = {inst for net, _ in nets for inst, pin in netlist.nets[net]
                 if inst and inst != flop and not REGISTER.match(netlist.cells[inst])
                 and pin != netlist.output_of(inst) and not through_buffers(netlist, inst, pin)}
        if found:
            feed += [net for net, _ in nets]
        gates |= found
    if len(gates) != 1:
        raise CheckError(f"the flops of {synchronizer} feed {len(gates)} gates, where the bypass should be the "
                         "only one")
    bypass = gates.pop()
    output = netlist.output_of(bypass)
    tree = netlist.walk(netlist.net_of(bypass, output), (bypass, output), through_buffers)
    return feed + [net for net, _ in tree]


def path_group(netlist, paths):
    nets = []
    for entry in paths:
        for pin, cell in entry["pins"]:
            if cell in ("in", "out"):
                if pin not in netlist.ports:
                    raise CheckError(f"port {pin} of the path to {entry['end']} is not in {netlist.path}")
                net = netlist.port_net[pin]
            else:
                inst, _, name = pin.rpartition("/")
                if netlist.cells.get(inst) != cell:
                    raise CheckError(f"pin {pin} ({cell}) of the path to {entry['end']} is not in {netlist.path}")
                net = netlist.net_of(inst, name)
            if net not in nets:
                nets.append(net)
    return nets


# Extraction: {net: (coupling, total)} of the nets asked for, in C_UNIT
def read_spef(path, wanted):
    try:
        spef = open(path)
    except FileNotFoundError:
        raise CheckError(f"{path}: no such file (extraction)")
    unit, names, section, net, figures = None, None, None, None, {}
    caps = []
    with spef:
        for number, line in enumerate(spef, start=1):
            if net is not None:
                if line.startswith("*"):
                    keyword = line.split(None, 1)[0]
                    if keyword == "*END":
                        ground = math.fsum(value for value, coupled in caps if not coupled)
                        coupling = math.fsum(value for value, coupled in caps if coupled)
                        if abs(ground + coupling - total) > 1e-4 * total + 1e-8:
                            raise CheckError(f"{path}:{start}: net {net} has {total:g} in its *D_NET line but "
                                             f"{ground + coupling:g} in its *CAP section")
                        figures[net] = (coupling, total)
                        net = None
                    elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                        section = keyword
                    elif section != "*CONN":
                        raise CheckError(f"{path}:{number}: unparsed line in net {net}: {line.strip()}")
                elif section == "*CAP" and line.strip():
                    fields = line.split()
                    try:
                        if len(fields) not in (3, 4):
                            raise ValueError
                        value = float(fields[-1])
                        if not math.isfinite(value) or value < 0:
                            raise ValueError
                    except ValueError:
                        raise CheckError(f"{path}:{number}: unparsed line in the *CAP section of net {net}: "
                                         f"{line.strip()}")
                    caps.append((value, len(fields) == 4))
                continue
            if line.startswith("*D_NET "):
                if names is None:
                    raise CheckError(f"{path}:{number}: no *NAME_MAP before the first *D_NET")
                fields = line.split()
                name = fields[1]
                name = names.get(name) if name.startswith("*") else unescape(name)
                if name is None:
                    raise CheckError(f"{path}:{number}: net {fields[1]} is not in the *NAME_MAP")
                if name in wanted:
                    if name in figures:
                        raise CheckError(f"{path}:{number}: net {name} has a second *D_NET")
                    try:
                        total = float(fields[2])
                        if len(fields) != 3 or not math.isfinite(total) or total < 0:
                            raise ValueError
                    except (ValueError, IndexError):
                        raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                    net, section, caps, start = name, None, [], number
                continue
            if section == "*NAME_MAP" and line.startswith("*") and line[1:2].isdigit():
                fields = line.split(None, 1)
                if len(fields) != 2:
                    raise CheckError(f"{path}:{number}: unparsed line in the *NAME_MAP: {line.strip()}")
                names[fields[0]] = unescape(fields[1].strip())
            elif line.startswith("*C_UNIT"):
                fields = line.split()
                scale = {"PF": 1000.0, "FF": 1.0}.get(fields[2].upper() if len(fields) == 3 else "")
                try:
                    unit = (float(fields[1]) * scale, line.strip())
                except (TypeError, ValueError, IndexError):
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            elif line.startswith("*NAME_MAP"):
                section, names = "*NAME_MAP", {}
            elif line.startswith("*"):
                section = line.split(None, 1)[0]
    if net is not None:
        raise CheckError(f"{path}: net {net} has no *END")
    if names is None:
        raise CheckError(f"{path}: no *NAME_MAP")
    if unit is None:
        raise CheckError(f"{path}: no *C_UNIT")
    return unit, figures


def print_table(header, rows, formats):
    cells = [header] + [[format(value, spec) for value, spec in zip(row, formats)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for row in cells:
        print("  ".join(row[0].ljust(widths[0]) if column == 0 else row[column].rjust(widths[column])
                        for column in range(len(row))).rstrip())


def measure(args):
    paths = read_report(args.report, args.paths)
    netlist = Netlist(args.netlist)
    trunk, leaf = clock_groups(netlist, args.clock_ports)
    groups = [("clock trunk", trunk), ("clock leaf", leaf), ("clock trees", trunk + leaf)]
    for label, find in ((f"{args.synchronizer} tree", lambda: reset_group(netlist, args.synchronizer)),
                        (f"{args.scan_enable} tree", lambda: [net for net, _ in port_tree(
                            netlist, args.scan_enable, through_buffers)]),
                        ("worst setup paths", lambda: path_group(netlist, paths))):
        try:
            groups.append((label, find()))
        except CheckError as error:
            raise CheckError(f"{label}: {error}")
    for label, nets in groups:
        if not nets:
            raise CheckError(f"{label}: no nets")

    wanted = {net for _, nets in groups for net in nets}
    (scale, unit_line), figures = read_spef(args.spef, wanted)
    for label, nets in groups:
        missing = [net for net in nets if net not in figures]
        if missing:
            raise CheckError(f"{label}: {len(missing)} of {len(nets)} nets have no *D_NET in {args.spef}, "
                             f"e.g. {missing[0]}")

    summary, worst = [], []
    for label, nets in groups:
        coupling = math.fsum(figures[net][0] for net in nets) * scale
        total = math.fsum(figures[net][1] for net in nets) * scale
        if total <= 0:
            raise CheckError(f"{label}: its {len(nets)} nets have no capacitance, so it has no share")
        summary.append([label, len(nets), coupling, total, 100 * coupling / total])
        if label != "clock trees":
            ranked = sorted(((net, figures[net][0] * scale, figures[net][1] * scale) for net in nets),
                            key=lambda row: (-(row[1] / row[2] if row[2] else 0), -row[1], row[0]))
            worst.append((label, [[net, coupling, total, f"{100 * coupling / total:.1f}" if total else "-"]
                                  for net, coupling, total in ranked[:args.worst]]))
    print(f"Coupling share (coupling over total capacitance) of the nets in {args.spef} ({unit_line})")
    print(f"Trees traced in {args.netlist}, paths from {args.report}")
    print()
    print_table(["group", "nets", "coupling fF", "total fF", "share %"], summary, ["", "d", ".1f", ".1f", ".1f"])

    print(f"\nWorst setup paths ({len(paths)} setup checks of least slack in the report)")
    print_table(["slack ns", "startpoint", "endpoint", "nets"],
                [[entry["slack"], entry["start"], entry["end"], len(entry["pins"])] for entry in paths],
                [".4f", "", "", "d"])
    for label, rows in worst:
        print(f"\n{label}, nets of the highest coupling share")
        print_table(["net", "coupling fF", "total fF", "share %"], rows, ["", ".2f", ".2f", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", help="sign-off run folder, for the inputs not given")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--spef", help="extraction (default: parasitics/CORNER.spef)")
    parser.add_argument("--netlist", help="layout netlist (default: layout/final.v)")
    parser.add_argument("--report", help="setup report (default: timing/MODE/CORNER/setup.rpt)")
    parser.add_argument("--paths", type=int, default=5, help="setup paths of least slack to take")
    parser.add_argument("--worst", type=int, default=10, help="nets listed per group")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "clk_ctl"])
    parser.add_argument("--synchronizer", default="u_core_reset")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    defaults = {"spef": f"parasitics/{args.corner}.spef", "netlist": "layout/final.v",
                "report": f"timing/{args.mode}/{args.corner}/setup.rpt"}
    try:
        for key, relative in defaults.items():
            if getattr(args, key) is None:
                if not args.signoff:
                    raise CheckError(f"no --{key} and no --signoff folder")
                setattr(args, key, str(Path(args.signoff) / relative))
        measure(args)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
