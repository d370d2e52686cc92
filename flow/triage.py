#!/usr/bin/env python3
"""Failing setup endpoints of a timing report, by unit."""

import re
import sys
from collections import defaultdict

report_dir = sys.argv[1]
units = defaultdict(list)
for line in open(f"{report_dir}/setup_ends.txt"):
    match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
    if not match:
        continue
    endpoint, slack = match.group(1), float(match.group(4))
    if slack >= 0:
        continue
    unit = re.split(r"[./]", endpoint.replace("\\", ""), maxsplit=1)[0]
    units[unit].append((slack, endpoint))

print(f"{'unit':24} {'failing':>8} {'worst ns':>9}  worst endpoint")
for unit, ends in sorted(units.items(), key=lambda item: min(item[1])[0]):
    worst = min(ends)
    print(f"{unit:24} {len(ends):8d} {worst[0]:9.3f}  {worst[1]}")

paths = open(f"{report_dir}/setup_paths.txt").read()
print()
for start, end, slack in re.findall(r"Startpoint: (\S+).*?Endpoint: (\S+).*?(-?\d+\.\d+)\s+slack", paths, re.S):
    print(f"{slack:>8}  {start} -> {end}")
