#!/usr/bin/env python3
"""Compare two GDS files shape by shape, ignoring their headers' dates.

    compare_gds.py A.gds B.gds
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    first, second = layouts
    differences = []
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only(lambda cell: differences.append(f"cell {cell.name} only in the first"))
    diff.on_cell_in_b_only(lambda cell: differences.append(f"cell {cell.name} only in the second"))
    diff.on_layer_in_a_only(lambda layer: differences.append(f"layer {layer} only in the first"))
    diff.on_layer_in_b_only(lambda layer: differences.append(f"layer {layer} only in the second"))
    equal = diff.compare(first, second, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)
    top = first.top_cell()
    shapes = sum(top.begin_shapes_rec(layer).at_end() is False and 1 or 0 for layer in first.layer_indexes())
    print(f"gds: {first.cells()} and {second.cells()} cells, top {top.name}, {len(first.layer_indexes())} layers with shapes under the top: {shapes}")
    for line in differences[:20]:
        print("gds:", line)
    print("gds: equal shape by shape" if equal else "gds: the files differ")
    return 0 if equal else 1


if __name__ == "__main__":
    sys.exit(main())
