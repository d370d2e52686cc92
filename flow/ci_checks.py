#!/usr/bin/env python3
"""Verdict of the CI checks on the placed design, from their log."""

import re
import sys

log = open(sys.argv[1]).read()
faults = []

if "check: done" not in log:
    faults.append("the checks did not run to their end")

sdc = log.split("check: reading constraints", 1)[-1].split("check: constraints read", 1)[0]
for line in sdc.splitlines():
    if re.search(r"WARNING|ERROR", line) and re.search(r"not found|no match|matches nothing|does nothing|unknown", line, re.I):
        faults.append("constraint matches nothing: " + line.strip())

ends = log.split("check: unconstrained endpoints", 1)[-1].split("check: end of unconstrained endpoints", 1)[0]
match = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", ends)
if match and int(match.group(1)):
    faults.append(f"{match.group(1)} unconstrained endpoints")

for line in log.splitlines():
    if line.startswith("check: FAIL"):
        faults.append(line[len("check: FAIL "):])
match = re.search(r"check: (\d+) supply pins without a net", log)
if match and int(match.group(1)):
    faults.append(f"{match.group(1)} supply pins without a net")

for fault in faults:
    print("FAIL", fault)
print("ci checks:", "FAIL" if faults else "PASS")
sys.exit(1 if faults else 0)
