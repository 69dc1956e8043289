# ============================================================================
# make_cases.py
# Small layouts for the top-metal check's own test
# ============================================================================

import sys

import klayout.db as kdb

# clean.gds holds Metal1 and TopMetal1 only, top_metal.gds adds one
# TopMetal2 box in a child cell, so the check must look through the hierarchy.
folder = sys.argv[1]
for name, with_top_metal in (("clean", False), ("top_metal", True)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("irc")
    child = layout.create_cell("strap")
    top.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    top.shapes(layout.layer(126, 0)).insert(kdb.Box(0, 0, 6000, 6000))
    if with_top_metal:
        child.shapes(layout.layer(134, 0)).insert(kdb.Box(0, 0, 10000, 2000))
    top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(kdb.Point(5000, 5000))))
    layout.write(f"{folder}/{name}.gds")
