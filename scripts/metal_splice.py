#!/usr/bin/env python3
"""Splice the touched nets' new wiring into the patched DEF and check the rest against the start."""
import argparse
import re
import sys
from pathlib import Path

NET_START = re.compile(r"^    - (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


class SpliceError(Exception):
    pass


def read_def(path):
    """The DEF's lines up to NETS, its net blocks by name in order, and its lines from END NETS on."""
    if not path.is_file():
        raise SpliceError(f"{path}: no such file")
    lines = path.read_text().splitlines(keepends=True)
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        raise SpliceError(f"{path}: no NETS section") from None
    nets = {}
    name = None
    for number in range(first + 1, last):
        line = lines[number]
        match = NET_START.match(line)
        if match:
            if name is not None:
                raise SpliceError(f"{path}:{number + 1}: net {name} has no end")
            name = match.group(1)
            if name in nets:
                raise SpliceError(f"{path}:{number + 1}: net {name} twice")
            nets[name] = []
        elif name is None:
            raise SpliceError(f"{path}:{number + 1}: unparsed line: {line.rstrip()}")
        nets[name].append(line)
        if line.rstrip().endswith(" ;"):
            name = None
    if name is not None:
        raise SpliceError(f"{path}: net {name} has no end")
    declared = int(lines[first].split()[1])
    if declared != len(nets):
        raise SpliceError(f"{path}: NETS declares {declared} nets and holds {len(nets)}")
    return lines[:first + 1], nets, lines[last:]


def uncommented(lines):
    return [line for line in lines if not line.startswith("#")]


def pins(block):
    # Connections stand before the first '+' of the block
    text = "".join(block)
    return sorted(PIN.findall(text.split(" + ", 1)[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="the base layout's DEF")
    parser.add_argument("--patched", type=Path, required=True, help="the edited DEF, touched nets without wires")
    parser.add_argument("--routed", type=Path, required=True, help="the scratch layout after routing")
    parser.add_argument("--touched", type=Path, required=True, help="the touched nets, one a line")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        if not args.touched.is_file():
            raise SpliceError(f"{args.touched}: no such file")
        touched = [name for name in args.touched.read_text().split("\n") if name]
        if not touched:
            raise SpliceError(f"{args.touched}: no touched nets")
        start_head, start_nets, start_tail = read_def(args.start)
        head, nets, tail = read_def(args.patched)
        _, routed_nets, _ = read_def(args.routed)

        # The flow's final DEF carries a comment line of its writer, which is no design data.
        if uncommented(head[:-1]) != uncommented(start_head[:-1]) or tail != start_tail:
            raise SpliceError(f"{args.patched} differs from {args.start} outside its nets")

        for name in touched:
            if name not in nets:
                raise SpliceError(f"touched net {name} is not in {args.patched}")
            if name not in routed_nets:
                raise SpliceError(f"touched net {name} is not in {args.routed}")
            block = routed_nets[name]
            if not any("+ ROUTED" in line for line in block):
                raise SpliceError(f"touched net {name} has no wires in {args.routed}")
            if pins(block) != pins(nets[name]):
                raise SpliceError(f"touched net {name} has other pins in {args.routed} than in {args.patched}")
            nets[name] = block

        # Every net that the edits left alone keeps its start's text, wires included.
        rerouted = []
        kept = 0
        for name, block in nets.items():
            if name not in start_nets or block != start_nets[name]:
                rerouted.append(name)
            else:
                kept += 1
        removed = [name for name in start_nets if name not in nets]
        if sorted(rerouted) != sorted(touched):
            extra = sorted(set(rerouted) - set(touched))
            missing = sorted(set(touched) - set(rerouted))
            raise SpliceError(f"{len(rerouted)} nets changed against {len(touched)} touched "
                              f"(changed and not touched: {extra[:5]}, touched and unchanged: {missing[:5]})")

        with args.out.open("w") as output:
            output.writelines(head[:-1])
            output.write(f"NETS {len(nets)} ;\n")
            for block in nets.values():
                output.writelines(block)
            output.writelines(tail)
        print(f"Splice: {len(rerouted)} nets rerouted, {len(touched)} touched, {kept} kept byte-equal to the start, "
              f"{len(removed)} removed")
        return 0
    except SpliceError as error:
        print(f"Splice: ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
