#!/usr/bin/env python3
# Hand-off folder and its manifest

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

COLUMNS = ["file", "level", "kind", "corner_or_mode", "target", "source", "bytes", "sha256", "commit"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--entry", nargs=6, action="append", required=True,
                        metavar=("LEVEL", "KIND", "CORNER_OR_MODE", "TARGET", "SOURCE", "NAME"))
    arguments = parser.parse_args()

    # Every source must be a real file before anything is linked
    missing = [entry[4] for entry in arguments.entry if not os.path.isfile(entry[4])]
    for path in missing:
        print(f"handoff: FAIL  {path} is missing")
    if missing:
        return 1
    revision = commit()
    print(f"handoff: {len(arguments.entry)} files at {revision}", flush=True)

    # Remove the files of an earlier hand-off that this one no longer lists
    wanted = {}
    for entry in arguments.entry:
        wanted.setdefault(entry[0], set()).add(entry[5])
    for level, names in sorted(wanted.items()):
        folder = os.path.join(arguments.out, level)
        if not os.path.isdir(folder):
            continue
        for name in sorted(set(os.listdir(folder)) - names):
            path = os.path.join(folder, name)
            if os.path.islink(path) or os.path.isfile(path):
                os.remove(path)
                print(f"handoff: {level}/{name} removed, no longer handed off", flush=True)

    # Link each file of the build folder under its level, copy the others, and list it
    # Links are relative, so that they hold wherever the build folder is mounted.
    build = os.path.realpath(os.path.dirname(os.path.abspath(arguments.out)))
    rows = []
    for level, kind, where, target, source, name in arguments.entry:
        folder = os.path.join(arguments.out, level)
        os.makedirs(folder, exist_ok=True)
        placed = os.path.join(folder, name)
        if os.path.lexists(placed):
            os.remove(placed)
        real = os.path.realpath(source)
        if os.path.commonpath([real, build]) == build:
            os.symlink(os.path.relpath(real, os.path.realpath(folder)), placed)
        else:
            shutil.copyfile(source, placed)
        size = os.path.getsize(source)
        rows.append([os.path.join(level, name), level, kind, where, target, os.path.normpath(source), str(size),
                     digest(source), revision])
        print(f"handoff: {level}/{name} from {os.path.normpath(source)}, {size / 1e6:.1f} MB", flush=True)

    # Write the manifest whole, in a fixed order
    rows.sort(key=lambda row: (row[1], row[2], row[3], row[0]))
    manifest = os.path.join(arguments.out, "manifest.tsv")
    with open(manifest + ".new", "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    os.replace(manifest + ".new", manifest)
    print(f"handoff: wrote {manifest}, {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
