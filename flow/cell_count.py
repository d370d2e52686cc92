#!/usr/bin/env python3
"""Cell count of a synthesis report: logic cells without buffers, ties and macros."""

import re
import sys

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\d+)\s+[\d.]+\s+(sg13g2_\w+|RM_IHPSG13\w+)\s*$", line)
    if match:
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))

macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|dlygate)", cell))
ties = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_tie"))
flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?dfr", cell))
gates = sum(n for cell, n in counts.items() if cell == "sg13g2_slgcp_1")
cells = sum(counts.values()) - macros
print(f"cells {cells} (standard cells), logic {cells - buffers - ties} without {buffers} buffers and {ties} ties")
print(f"flops {flops}, clock gates {gates}, macros {macros}")
