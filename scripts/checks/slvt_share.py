#!/usr/bin/env python3
# SLVT share of each level

import os
import sys

from layout_files import Verdicts, is_physical, read_def

LIMIT_PCT = 35.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
CELL_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", SLVT_SUFFIX)


def main(arguments):
    verdicts = Verdicts("slvt_share")
    if not arguments or any("=" not in argument for argument in arguments):
        verdicts.stop("usage: slvt_share.py LEVEL=DEF ..")
    verdicts.note("standard cells are counted in each level's DEF, taps, fill and decap cells aside")
    for argument in arguments:
        level, path = argument.split("=", 1)
        if not verdicts.present(path):
            continue
        print(f"slvt_share: reading {path}", flush=True)
        layout = read_def(path)
        cells = [component.master for component in layout.components
                 if component.master.endswith(CELL_SUFFIXES) and not is_physical(component.master)]
        if not cells:
            verdicts.stop(f"{level}: no standard cell in {path}")
        slvt = sum(master.endswith(SLVT_SUFFIX) for master in cells)
        share = 100.0 * slvt / len(cells)
        verdicts.judge(share <= LIMIT_PCT, f"{level} {os.path.basename(path)}: {slvt} SLVT of {len(cells)} cells, "
                       f"{share:.1f}% (at most {LIMIT_PCT:.0f}%)")
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
