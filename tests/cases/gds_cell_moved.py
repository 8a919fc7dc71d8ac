#!/usr/bin/env python3
"""Writes a copy of a GDS with one standard cell moved by a site: a change
below the metal stack, which the layer comparison must fail on.

usage: gds_cell_moved.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
for inst in top.each_inst():
    if inst.cell.name.startswith("NAND2x1_ASAP7"):
        inst.transform(db.Trans(54, 0))
        print(f"gds case: {inst.cell.name} moved by one site")
        break
else:
    sys.exit("gds case: no NAND2x1 in the top cell")
layout.write(sys.argv[2])
