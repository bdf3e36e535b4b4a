#!/usr/bin/env python3
"""Bench logs of every run of design.json against a reference set, line for line."""
import argparse
import json
import sys
from pathlib import Path


class LogError(Exception):
    pass


def run_names(design):
    plusargs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    if not plusargs:
        raise LogError(f"{design}: no bench runs")
    return [args.replace("+", "").replace(" ", ",") for args in plusargs]


# The simulator's own lines (paths, wall times) are left out, and every line that the
# bench prints is kept.
def bench_lines(path, skip):
    if not path.is_file():
        raise LogError(f"{path}: no log")
    lines = path.read_text().splitlines()
    lines = [line for line in lines if not any(line.startswith(prefix) for prefix in skip)]
    if "BENCH PASS" not in lines:
        raise LogError(f"{path}: no BENCH PASS line")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "compare"])
    parser.add_argument("logs", help="folder of the run's logs")
    parser.add_argument("reference", help="folder of the reference logs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--name", default="{}.log", help="log file name, {} for the run")
    parser.add_argument("--skip", action="append", default=[], help="prefix of the simulator's own lines")
    args = parser.parse_args()

    pattern = args.name
    reference = Path(args.reference)
    differ = 0
    try:
        names = run_names(args.design)
        for name in names:
            lines = bench_lines(Path(args.logs) / pattern.format(name), args.skip)
            if args.action == "write":
                reference.mkdir(parents=True, exist_ok=True)
                (reference / f"{name}.log").write_text("\n".join(lines) + "\n")
                continue
            reference_path = reference / f"{name}.log"
            if not reference_path.is_file():
                raise LogError(f"{reference_path}: no reference log")
            expected = reference_path.read_text().splitlines()
            if lines == expected:
                print(f"same {name} ({len(lines)} lines)")
                continue
            differ += 1
            for number, (got, want) in enumerate(zip(lines + [""] * len(expected), expected + [""] * len(lines)), 1):
                if got != want:
                    print(f"DIFFERS {name} line {number}: '{got}' against '{want}'")
                    break
    except LogError as error:
        print(f"bench logs: FAIL {error}")
        return 1

    if args.action == "write":
        print(f"bench logs: {len(names)} logs written to {reference}")
        return 0
    print(f"bench logs: {len(names) - differ} of {len(names)} logs equal the reference in {reference}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
