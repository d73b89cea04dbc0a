#!/usr/bin/env python3
"""Withdrawn memory check"""
import gzip
import os
import sys

WITHDRAWN = b"fakeram_256x64"
SUFFIXES = (".v", ".sv", ".vg", ".def", ".lef", ".lib", ".gds", ".gds2", ".oas",
            ".odb", ".mk", ".tcl", ".cfg", ".json", ".lyt", ".f", ".sdc", ".spef")
CHUNK = 1 << 20


def wanted(path):
    name = path[:-3] if path.endswith(".gz") else path
    return name.endswith(SUFFIXES) or "/platform/" in path


def names_withdrawn(path):
    opener = gzip.open if path.endswith(".gz") else open
    tail = b""
    with opener(path, "rb") as stream:
        while True:
            block = stream.read(CHUNK)
            if not block:
                return False
            if WITHDRAWN in tail + block:
                return True
            tail = block[-len(WITHDRAWN):]


def main(folders):
    if not folders:
        print("usage: check_withdrawn.py FOLDER..", file=sys.stderr)
        return 2
    scanned = 0
    found = []
    for folder in folders:
        if not os.path.isdir(folder):
            print(f"check_withdrawn: FAIL, {folder} is not a folder")
            return 1
        print(f"check_withdrawn: scanning {folder}")
        for root, _, files in os.walk(folder, followlinks=True):
            for name in sorted(files):
                path = os.path.join(root, name)
                if not os.path.isfile(path) or not wanted(path):
                    continue
                scanned += 1
                try:
                    if names_withdrawn(path):
                        found.append(path)
                        print(f"check_withdrawn: {path} names {WITHDRAWN.decode()}")
                except OSError as error:
                    print(f"check_withdrawn: FAIL, cannot read {path}: {error}")
                    return 1
    if scanned == 0:
        print("check_withdrawn: FAIL, no netlist, layout or library file found")
        return 1
    if found:
        print(f"check_withdrawn: FAIL, {len(found)} of {scanned} files name {WITHDRAWN.decode()}")
        return 1
    print(f"check_withdrawn: PASS, {scanned} files scanned")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
