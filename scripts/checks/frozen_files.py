#!/usr/bin/env python3
"""Frozen files check: each file against the checksum that a release recorded"""

import argparse
import hashlib
import pathlib
import struct
import sys

# GDS records that carry a date: BGNLIB and BGNSTR
GDS_DATED = {0x0102, 0x0502}


def gds_digest(path):
    """sha256 of a GDS stream with its modification and access dates set to 0"""
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} runs past the end")
        record = data[offset:offset + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, type=pathlib.Path, help="lines of: sha256 path")
    parser.add_argument("--root", default=".", type=pathlib.Path)
    parser.add_argument("--write", nargs="+", metavar="PATH", help="write the list for these files under --root")
    arguments = parser.parse_args()

    if arguments.write:
        with arguments.list.open("w") as stream:
            stream.write(f"# Written by scripts/checks/frozen_files.py --write from {arguments.root}; GDS dates set to 0\n")
            for name in arguments.write:
                stream.write(f"{file_digest(arguments.root / name)} {name}\n")
        print(f"frozen_files: wrote {len(arguments.write)} checksums to {arguments.list}")
        return 0

    failed = 0
    lines = [line for line in arguments.list.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        print(f"frozen_files: FAIL, {arguments.list} lists no file")
        return 1
    for line in lines:
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"frozen_files: FAIL, cannot read the line '{line}'")
            failed += 1
            continue
        expected, name = fields
        path = arguments.root / name
        if not path.is_file():
            print(f"frozen_files: FAIL  {name}: missing")
            failed += 1
            continue
        try:
            found = file_digest(path)
        except ValueError as error:
            print(f"frozen_files: FAIL  {name}: {error}")
            failed += 1
            continue
        if found == expected:
            print(f"frozen_files: same  {name}")
        else:
            print(f"frozen_files: FAIL  {name}: sha256 {found[:16]}..., recorded {expected[:16]}...")
            failed += 1
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"frozen_files: {verdict}, {len(lines) - failed} of {len(lines)} files as recorded")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
