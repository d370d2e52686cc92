#!/usr/bin/env python3
"""Compares one output pin's clock-to-output time in two Liberty models of the block.

    pin_arc.py --pin NAME --within NS OLD.lib NEW.lib

The time is the first entry (smallest slew and load) of the pin's cell_rise and cell_fall
tables, the larger of the two, taken over the pin's arcs. It exits 1 when NEW is later than OLD
by more than --within ns, and 2 when either model has no such pin or arc.
"""
import argparse
import re
import sys


def pin_delay(path, pin):
    text = open(path).read()
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        sys.exit(f"pin_arc: no pin {pin} in {path}")
    depth, index = 1, start.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    body = text[start.end():index]
    values = []
    for table in ("cell_rise", "cell_fall"):
        for match in re.finditer(table + r'\s*\([^)]*\)\s*\{(.*?)\}', body, re.S):
            numbers = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', match.group(1))
            if numbers:
                values.append(float(numbers.group(1)))
    if not values:
        print(f"pin_arc: no delay table for {pin} in {path}")
        sys.exit(2)
    return max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--within", type=float, required=True)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old = pin_delay(args.old, args.pin)
    new = pin_delay(args.new, args.pin)
    verdict = "not later by more than" if new - old <= args.within else "LATER by more than"
    print(f"{args.pin}: {old:.3f} ns in {args.old}, {new:.3f} ns in {args.new}, "
          f"{1000 * (new - old):+.0f} ps, {verdict} {1000 * args.within:.0f} ps")
    return 0 if new - old <= args.within else 1


if __name__ == "__main__":
    sys.exit(main())
