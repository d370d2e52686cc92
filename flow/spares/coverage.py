#!/usr/bin/env python3
"""Measures the spare cells of a DEF against the plan's three distances; exit 1 on a miss.

    coverage.py --def FINAL.def [--reach 150] [--select INST,...] [--select-reach 50]
                [--near INST] [--near-reach 20] [--report FILE]

Spares are the cells named spare_<cluster>_..., tie cells left out. A cluster's point is the
centroid of its spare cells. Every logic cell (all but fill, decap, tap, antenna, tie, macros
and the spares) must lie within --reach um of a cluster's point. With --select, every spare of
cluster 'sel' must lie within --select-reach um of the centroid of the named cells; with --near,
the spares of cluster 'near' within --near-reach um of that cell. Distances run between cell
centres. A DEF without spares, or a named cell that is missing, fails.
"""
import argparse
import collections
import math
import re
import sys

NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie", "RM_IHPSG13")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read(path, sizes):
    units = None
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells[name.replace("\\", "")] = (master, int(x) / units + width / 2, int(y) / units + height / 2)
    if units is None or not cells:
        sys.exit(f"coverage: {path} has no units or no placed components")
    return cells


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--select", default="")
    parser.add_argument("--select-reach", type=float, default=50.0)
    parser.add_argument("--near", default="")
    parser.add_argument("--near-reach", type=float, default=20.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    cells = read(args.def_path, lef_sizes(args.lef))
    clusters = collections.defaultdict(list)
    logic = []
    for name, (master, x, y) in cells.items():
        if name.startswith("spare_"):
            if not master.startswith("sg13g2_tie"):
                clusters[name.split("_")[1]].append((name, master, x, y))
        elif not master.startswith(NOT_LOGIC):
            logic.append((name, x, y))
    lines = []
    failed = []
    if not clusters:
        failed.append("no spare cells (names spare_*) in the DEF")
    points = {c: (sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))
              for c, members in clusters.items()}
    kinds = collections.Counter(m[1] for members in clusters.values() for m in members)
    lines.append(f"{sum(kinds.values())} spare cells in {len(clusters)} clusters, {len(logic)} logic cells")
    for master, count in kinds.most_common():
        lines.append(f"  {master:24s} {count:4d}")

    worst = (0.0, None)
    uncovered = 0
    for name, x, y in logic:
        distance = min((math.hypot(x - px, y - py) for px, py in points.values()), default=math.inf)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > args.reach:
            uncovered += 1
    lines.append(f"farthest logic cell from a cluster: {worst[1]} at {worst[0]:.1f} um (limit {args.reach} um)")
    if uncovered:
        failed.append(f"{uncovered} logic cells lie more than {args.reach} um from every cluster")

    def beside(cluster, names, reach, label):
        missing = [n for n in names if n not in cells]
        if missing:
            failed.append(f"{label}: cells not in the DEF: {missing}")
            return
        cx = sum(cells[n][1] for n in names) / len(names)
        cy = sum(cells[n][2] for n in names) / len(names)
        members = clusters.get(cluster, [])
        if not members:
            failed.append(f"{label}: no spares of cluster {cluster}")
            return
        far = max(math.hypot(m[2] - cx, m[3] - cy) for m in members)
        lines.append(f"{label}: {len(members)} spares, farthest {far:.1f} um from ({cx:.1f}, {cy:.1f}) (limit {reach} um)")
        if far > reach:
            failed.append(f"{label}: a spare lies {far:.1f} um away, over {reach} um")

    if args.select:
        beside("sel", args.select.split(","), args.select_reach, "select cone")
    if args.near:
        beside("near", [args.near], args.near_reach, f"beside {args.near}")

    lines.extend(f"FAIL {reason}" for reason in failed)
    lines.append("SPARES FAIL" if failed else "SPARES PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
