#!/usr/bin/env python3
# Bad inputs that name the withdrawn memory

import os
import sys

import klayout.db

WITHDRAWN = "fakeram_256x64"

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
print(f"make_case: writing a netlist, a DEF and a GDS that name {WITHDRAWN} into {folder}")

# Write a netlist and a DEF with one instance of it
with open(os.path.join(folder, "named.v"), "w") as stream:
    stream.write(f"module named (clk);\n  input clk;\n  {WITHDRAWN} u_memory (.clk(clk));\nendmodule\n")
with open(os.path.join(folder, "named.def"), "w") as stream:
    stream.write("VERSION 5.8 ;\nDESIGN named ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
                 f"COMPONENTS 1 ;\n    - u_memory {WITHDRAWN} + FIXED ( 0 0 ) N ;\nEND COMPONENTS\nEND DESIGN\n")

# Write a GDS whose top holds a cell of that name
layout = klayout.db.Layout()
top = layout.create_cell("named")
memory = layout.create_cell(WITHDRAWN)
memory.shapes(layout.layer(1, 0)).insert(klayout.db.Box(0, 0, 1000, 1000))
top.insert(klayout.db.CellInstArray(memory.cell_index(), klayout.db.Trans()))
layout.write(os.path.join(folder, "named.gds"))
