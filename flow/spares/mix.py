#!/usr/bin/env python3
"""Counts the cells that an ECO added, by kit cell, from the DEFs before and after it.

    mix.py --pair LABEL START.def FINAL.def [--pair ...] [--total FINAL.def]

A cell is added when its instance name is not in the start DEF, or when its master changed
(a resize counts as the new master). Fill cells are left out. --total also counts every logic
cell of a DEF: all but fill, tap, antenna and the macros.
"""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "RM_IHPSG13")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = match.group(2)
    if not cells:
        sys.exit(f"mix: no COMPONENTS in {path}")
    return cells


def is_logic(master):
    return not master.startswith(NOT_LOGIC)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", default=[], metavar=("LABEL", "START", "FINAL"))
    parser.add_argument("--total", action="append", default=[])
    args = parser.parse_args()
    if not args.pair and not args.total:
        parser.error("nothing to count")
    for label, start, final in args.pair:
        before = components(start)
        after = components(final)
        added = collections.Counter(
            master for name, master in after.items()
            if is_logic(master) and before.get(name) != master)
        print(f"{label}: {sum(added.values())} cells added or resized ({start} -> {final})")
        for master, count in added.most_common():
            print(f"  {master:28s} {count:5d}")
    for path in args.total:
        cells = components(path)
        logic = collections.Counter(m for m in cells.values() if is_logic(m))
        print(f"logic cells of {path}: {sum(logic.values())}")
        for master, count in logic.most_common(40):
            print(f"  {master:28s} {count:5d}")


if __name__ == "__main__":
    main()
