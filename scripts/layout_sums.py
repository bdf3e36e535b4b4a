#!/usr/bin/env python3
"""SHA-256 sums of the base layouts that a metal revision starts from."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

# GDS record types whose data is the library's or a structure's dates
DATE_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


class SumError(Exception):
    pass


def gds_sum(path):
    # Two builds of one layout differ only in their dates, so those are zeroed first.
    data = bytearray(path.read_bytes())
    offset = 0
    dates = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SumError(f"{path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise SumError(f"{path}: bad record length {length} at byte {offset}")
        if kind in DATE_RECORDS:
            if length != 28:
                raise SumError(f"{path}: {DATE_RECORDS[kind]} of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            dates += 1
        offset += length
        if kind == 0x04:
            # ENDLIB; anything after it is padding
            break
    else:
        raise SumError(f"{path}: no ENDLIB record")
    if dates == 0:
        raise SumError(f"{path}: no BGNLIB or BGNSTR record, not a GDS file")
    return hashlib.sha256(data).hexdigest()


def file_sum(path):
    if not path.is_file():
        raise SumError(f"{path}: no such file")
    if path.suffix == ".gds":
        return gds_sum(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def parse_files(pairs):
    files = {}
    for pair in pairs:
        role, sep, name = pair.partition("=")
        if not sep or not role or not name:
            raise SumError(f"{pair}: give each file as ROLE=PATH")
        files[role] = Path(name)
    return files


def read_sums(path):
    if not path.is_file():
        raise SumError(f"{path}: no such file")
    sums = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = LINE.match(line)
        if not match:
            raise SumError(f"{path}:{number}: unparsed line: {line}")
        sums[match.group(2)] = match.group(1)
    if not sums:
        raise SumError(f"{path}: no sums")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("sums", type=Path)
    parser.add_argument("files", nargs="+", metavar="ROLE=PATH")
    args = parser.parse_args()
    try:
        files = parse_files(args.files)
        if args.action == "write":
            lines = [f"{file_sum(path)}  {role}" for role, path in files.items()]
            args.sums.write_text("\n".join(lines) + "\n")
            print(f"layout-sums: wrote {len(lines)} sums to {args.sums}")
            return 0
        sums = read_sums(args.sums)
        failed = 0
        for role, path in files.items():
            if role not in sums:
                raise SumError(f"{args.sums}: no sum for {role}")
            if file_sum(path) == sums[role]:
                print(f"layout-sums: {role} {path} matches")
            else:
                print(f"layout-sums: FAIL {role} {path} differs from {args.sums}")
                failed += 1
        return 1 if failed else 0
    except SumError as error:
        print(f"layout-sums: ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
