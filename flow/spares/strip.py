#!/usr/bin/env python3
"""Copies a gate netlist without its unused spare cells, for a proof that pairs registers.

    strip.py --lef CELLS.lef IN.v OUT.v

A spare (instance name spare_...) is unused when no other instance reads any of its outputs;
it is removed, and so, in later passes, are the tie cells of the spares (also named spare_...)
that are left without loads. Spares that a metal-only ECO connected stay. The count of removed
cells is printed, and the copy says in its first line that it was stripped.
"""
import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)


def outputs(lef_paths):
    result = collections.defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    result[macro].add(pin)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    out_pins = outputs(args.lef)

    text = open(args.source).read()
    parts = text.split(";")
    cells = {}
    for index, part in enumerate(parts):
        match = STATEMENT.match(part)
        if match:
            cell, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            cells[index] = (cell, name.lstrip("\\").strip(), pins)
    if not cells:
        sys.exit(f"strip: no cell instances in {args.source}")

    removed = set()
    while True:
        reads = collections.Counter()
        for index, (cell, name, pins) in cells.items():
            if index in removed:
                continue
            for pin, net in pins.items():
                if pin not in out_pins.get(cell, ()):
                    reads[net] += 1
        more = [index for index, (cell, name, pins) in cells.items()
                if index not in removed and name.startswith("spare_")
                and not any(reads[net] for pin, net in pins.items() if pin in out_pins.get(cell, ()) and net)]
        if not more:
            break
        removed.update(more)

    kept = [part for index, part in enumerate(parts) if index not in removed]
    with open(args.target, "w") as out:
        out.write(f"// {args.source} without its {len(removed)} unused spare and tie cells (flow/spares/strip.py)\n")
        out.write(";".join(kept))
    used = sum(1 for index, (cell, name, _) in cells.items() if name.startswith("spare_") and index not in removed)
    print(f"strip: {len(removed)} unused spare and tie cells removed, {used} spare cells kept")


if __name__ == "__main__":
    main()
