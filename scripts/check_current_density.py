#!/usr/bin/env python3
"""Supply currents of a drop analysis against the technology LEF's DC current limits."""
import csv
import math
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


def read_lef(path):
    layers = []
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = {"name": words[1], "type": None, "width": None, "limit": None}
                continue
            if words == ["END", layer["name"]]:
                layers.append(layer)
                layer = None
            elif words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and words[2:] == [";"]:
                layer["width"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if words[1:2] != ["AVERAGE"] or words[3:] != [";"]:
                    raise CheckError(f"{path}:{number}: unparsed current limit: {line.strip()}")
                layer["limit"] = float(words[2])
    return layers


def limits(lef_path):
    # Wires are judged per um of the layer's minimum width and vias per cut, so each
    # density is an upper bound: a grid wire is at least that wide, and a row of the
    # analysis may stand for several cuts.
    wires = {}
    cuts = {}
    below = None
    pending = None
    for layer in read_lef(lef_path):
        if layer["type"] == "ROUTING":
            wires[layer["name"]] = layer
            if pending:
                cuts[frozenset((below, layer["name"]))] = pending
            below = layer["name"]
            pending = None
        elif layer["type"] == "CUT":
            pending = layer if below else None
    if not wires or not cuts:
        raise CheckError(f"{lef_path}: no routing or cut layers")
    return wires, cuts


def judge(row, wires, cuts):
    if len(row) != len(HEADER):
        raise ValueError
    lower, upper = row[0], row[3]
    if not all(math.isfinite(float(value)) for value in row[1:3] + row[4:7]):
        raise ValueError
    milliamps = abs(float(row[6])) * 1000.0
    if lower == upper:
        if lower not in wires:
            raise ValueError
        layer = wires[lower]
        if layer["limit"] is None or not layer["width"]:
            raise CheckError(f"{layer['name']} has no width or current limit in the LEF")
        return layer["name"], "mA/um", milliamps / layer["width"], layer["limit"]
    pair = frozenset((lower, upper))
    if pair not in cuts:
        raise ValueError
    layer = cuts[pair]
    if layer["limit"] is None:
        raise CheckError(f"{layer['name']} has no current limit in the LEF")
    return layer["name"], "mA/cut", milliamps, layer["limit"]


def check(lef_path, report_paths):
    wires, cuts = limits(lef_path)
    failures = []
    print(f"{'net':6} {'layer':10} {'rows':>7} {'worst':>9} {'limit':>6} {'unit':7} {'share':>7}  place (um)")
    for path in map(Path, report_paths):
        net = path.name.split(".")[0]
        worst = {}
        with open(path, newline="") as report:
            rows = csv.reader(report)
            if next(rows, None) != HEADER:
                raise CheckError(f"{path}: no current report header")
            count = 0
            for row in rows:
                try:
                    layer, unit, density, limit = judge(row, wires, cuts)
                except ValueError:
                    raise CheckError(f"{path}:{rows.line_num}: unparsed line: {','.join(row)}")
                count += 1
                entry = worst.setdefault(layer, [0, 0.0, limit, unit, ""])
                entry[0] += 1
                if density >= entry[1]:
                    entry[1] = density
                    entry[4] = f"{row[1]} {row[2]}"
        if count == 0:
            raise CheckError(f"{path}: no rows")
        for layer, (rows_on_layer, density, limit, unit, place) in sorted(worst.items()):
            share = 100.0 * density / limit
            print(f"{net:6} {layer:10} {rows_on_layer:7d} {density:9.4f} {limit:6g} {unit:7} {share:6.1f}%  {place}")
            if density > limit:
                failures.append(f"{layer} of {net} carries {density:.4f} {unit} at {place}, over its limit of {limit:g}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return not failures


def main():
    if len(sys.argv) < 3:
        print("usage: check_current_density.py TECH_LEF NET.current.csv ...")
        return 2
    try:
        passed = check(sys.argv[1], sys.argv[2:])
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    print("Current density check: " + ("passed" if passed else "failed"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
