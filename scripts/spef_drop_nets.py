#!/usr/bin/env python3
"""Copy of a SPEF without the parasitics of the nets listed, so that those nets get estimates."""
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print("usage: spef_drop_nets.py SPEF NETS OUT")
        return 1
    spef, nets_file, out = (Path(name) for name in sys.argv[1:])
    for path in (spef, nets_file):
        if not path.is_file():
            print(f"spef_drop_nets: ERROR {path}: no such file")
            return 1
    wanted = {plain(name) for name in nets_file.read_text().split("\n") if name}
    if not wanted:
        print(f"spef_drop_nets: ERROR {nets_file}: no nets")
        return 1
    indices = set()
    dropped = set()
    section = None
    skipping = False
    with spef.open() as source, out.open("w") as output:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                if len(words) < 3:
                    print(f"spef_drop_nets: ERROR {spef}: unparsed line: {line.strip()}")
                    return 1
                name = words[1]
                skipping = name in indices or plain(name) in wanted
                if skipping:
                    dropped.add(name)
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                if plain(name) in wanted:
                    indices.add(index)
            if not skipping:
                output.write(line)
            elif line.startswith("*END"):
                skipping = False
    if len(dropped) != len(indices) or len(indices) > len(wanted):
        print(f"spef_drop_nets: ERROR {len(indices)} of the nets named in {spef}, {len(dropped)} dropped")
        return 1
    print(f"spef_drop_nets: {len(dropped)} of {len(wanted)} nets dropped from {spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
