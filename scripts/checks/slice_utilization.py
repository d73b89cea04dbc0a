#!/usr/bin/env python3
# Slice utilization, synthesized and final

import argparse
import re
import sys

from layout_files import Verdicts, footprint, is_physical, read_def, read_lef

FREEZE_PCT = 52.0
FREEZE_TOLERANCE_PCT = 1.5
FINAL_MAX_PCT = 65.0
INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the slice")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the cells and macros")
    arguments = parser.parse_args()
    verdicts = Verdicts("slice_utilization")
    masters = read_lef([verdicts.need(lef) for lef in arguments.lefs])

    # Take the core from the rows and the macros
    # The rows are cut around the macros, and the outer macro columns stand
    # flush with the core edge, so together they span the core.
    print(f"slice_utilization: reading {arguments.def_file}", flush=True)
    layout = read_def(verdicts.need(arguments.def_file))
    units = layout.units
    boxes = []
    for row in layout.rows:
        if row.site not in masters:
            verdicts.stop(f"site {row.site} of the rows is in none of the LEF files")
        boxes.append(row.box(masters, units))
    final_area = 0.0
    for component in layout.components:
        if is_physical(component.master):
            continue
        if component.master not in masters:
            verdicts.stop(f"{component.master} of {component.name} is in none of the LEF files")
        width, height = footprint(component, masters, units)
        final_area += width * height / units ** 2
        if masters[component.master].kind == "BLOCK":
            if component.x is None:
                verdicts.stop(f"macro {component.name} is not placed")
            boxes.append((component.x, component.y, component.x + width, component.y + height))
    if not boxes:
        verdicts.stop(f"{arguments.def_file} has no rows")
    core_width = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / units
    core_height = (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / units
    core_area = core_width * core_height
    verdicts.note(f"core {core_width:.2f} x {core_height:.2f} um, {core_area:.1f} um2, from the rows and macros of the DEF")

    # Add up the synthesized cells and macros
    print(f"slice_utilization: reading {arguments.synth}", flush=True)
    synth_area = 0.0
    synth_cells = 0
    modules = 0
    with open(verdicts.need(arguments.synth)) as stream:
        for line in stream:
            if line.startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if not match:
                continue
            master = masters.get(match.group(1))
            if master is None:
                verdicts.stop(f"{match.group(1)} in {arguments.synth} is in none of the LEF files")
            synth_area += master.width * master.height
            synth_cells += 1
    if modules != 1 or synth_cells == 0:
        verdicts.stop(f"{arguments.synth} holds {modules} modules and {synth_cells} cells, not one flat module")

    # Judge both against the core
    synth_pct = 100.0 * synth_area / core_area
    verdicts.judge(abs(synth_pct - FREEZE_PCT) <= FREEZE_TOLERANCE_PCT,
                   f"synthesized {synth_cells} cells and macros, {synth_area:.1f} um2: {synth_pct:.1f}% "
                   f"({FREEZE_PCT:.0f} +- {FREEZE_TOLERANCE_PCT})")
    final_pct = 100.0 * final_area / core_area
    verdicts.judge(final_pct <= FINAL_MAX_PCT,
                   f"final cells and macros, taps, fill and decap aside, {final_area:.1f} um2: {final_pct:.1f}% "
                   f"(at most {FINAL_MAX_PCT:.0f}, the floorplan check's bound)")
    verdicts.note("every copy of the slice is the same hardened block, so one figure stands for all eight")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
