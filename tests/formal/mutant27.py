#!/usr/bin/env python3
"""Checks the integrator's saturation compare against a copy with one bit of the sum inverted."""

import argparse
import sys

WIDTH = 17
LIMIT = 32767

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--bit", type=int, default=4, help="the bit of the sum that the mutant inverts")
args = parser.parse_args()
if not 0 <= args.bit < WIDTH:
    sys.exit(f"bit {args.bit} is not a bit of the {WIDTH}-bit sum")


def signed(pattern):
    return pattern - (1 << WIDTH) if pattern >> (WIDTH - 1) else pattern


# Every 17-bit pattern, a superset of the sums of two 16-bit values (-65,536 to 65,534)
differ = [signed(p) for p in range(1 << WIDTH)
          if (signed(p) > LIMIT) != (signed(p ^ (1 << args.bit)) > LIMIT)]

print(f"sum > {LIMIT} with bit {args.bit} inverted: {1 << WIDTH} sums, {len(differ)} differ")
if differ:
    print(f"first sums that differ: {differ[:4]}")
    sys.exit(1)
