# Read-back of the GDS: one top cell, mhd, on exactly the abstract's outline

import os
import re

import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["mhd"]:
    raise RuntimeError(f"{gds}: top cells {tops}, not mhd alone")

with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
if not size:
    raise RuntimeError(f"{lef}: no SIZE")
width, height = map(float, size.groups())
box = layout.top_cell().dbbox()
if (box.left, box.bottom, box.right, box.top) != (0, 0, width, height):
    raise RuntimeError(f"{gds}: outline {box}, not the abstract's 0,0;{width},{height}")

size = f"{os.path.getsize(gds) / 1e6:.1f} MB"
print(f"view {os.path.basename(gds):<14} {size:>8}  top cell mhd of {box.width():.2f} x {box.height():.2f} um, "
      f"{layout.cells()} cells, {layout.layers()} layers")
