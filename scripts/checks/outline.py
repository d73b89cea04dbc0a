#!/usr/bin/env python3
# Tile outline and channels

import argparse
import os
import sys

from layout_files import Verdicts, footprint, read_def, read_lef

RATIO_LOW = 1.8
RATIO_HIGH = 2.2
CHANNEL_MAX_UM = 12.0
SLICES = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", default="dcp_slice")
    parser.add_argument("--lef", required=True, help="LEF of the block")
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("defs", nargs="+", help="DEF files, the first that exists is read")
    arguments = parser.parse_args()
    verdicts = Verdicts("outline")

    # Take the first DEF of the list that exists
    path = next((candidate for candidate in arguments.defs if os.path.isfile(candidate)), None)
    if path is None:
        verdicts.stop(f"none of {' '.join(arguments.defs)} exists")
    print(f"outline: reading {path}", flush=True)
    if path != arguments.defs[0]:
        verdicts.note(f"{arguments.defs[0]} is missing, so the outline is read from {path}")
    layout = read_def(path)
    print(f"outline: reading {arguments.lef}", flush=True)
    blocks = read_lef([verdicts.need(arguments.lef)])
    if arguments.block not in blocks:
        verdicts.stop(f"{arguments.lef} has no SIZE for {arguments.block}")
    units = layout.units

    # Judge the die's width to height
    x0, y0, x1, y1 = layout.die
    width, height = (x1 - x0) / units, (y1 - y0) / units
    ratio = width / height
    verdicts.note(f"the specification asks for about 2:1 and gives no tolerance, so {RATIO_LOW} to {RATIO_HIGH} is used")
    verdicts.judge(RATIO_LOW <= ratio <= RATIO_HIGH,
                   f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1 ({RATIO_LOW} to {RATIO_HIGH})")

    # Sort the slices into rows by their y
    slices = [component for component in layout.components if component.master == arguments.block]
    placed = [component for component in slices if component.x is not None]
    verdicts.judge(len(placed) == SLICES, f"{len(placed)} placed copies of {arguments.block} ({SLICES})")
    rows = {}
    for component in placed:
        rows.setdefault(component.y, []).append(component)

    # Judge each channel between neighbours in a row
    channels = []
    for y in sorted(rows):
        row = sorted(rows[y], key=lambda component: component.x)
        for left, right in zip(row, row[1:]):
            left_width, left_height = footprint(left, blocks, units)
            channel = (right.x - left.x - left_width) / units
            verdicts.judge(0 <= channel <= CHANNEL_MAX_UM,
                           f"channel {left.name} to {right.name}: {channel:.3f} um (at most {CHANNEL_MAX_UM:.0f})")
            channels.append((left.x + left_width, y, right.x, y + left_height))

    # Count cells standing in a channel
    cells = read_lef([verdicts.need(lef) for lef in arguments.cell_lefs])
    inside = []
    for component in layout.components:
        if component.x is None or component.master == arguments.block:
            continue
        if component.master not in cells:
            verdicts.stop(f"{component.master} of {component.name} is in none of the cell LEF files")
        width, height = footprint(component, cells, units)
        for left, bottom, right, top in channels:
            if component.x < right and component.x + width > left and component.y < top and component.y + height > bottom:
                inside.append(component.name)
                break
    verdicts.judge(not inside, f"cells in the channels: {len(inside)} (0) {' '.join(inside[:5])}")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
