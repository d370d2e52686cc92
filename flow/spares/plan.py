#!/usr/bin/env python3
"""Plans the spare cells of a routed block: where the clusters go and what each holds.

    plan.py --def FINAL.def --out spares.tcl --table spares.txt
            [--select INST,INST,...] [--near INST] [--tail INST,...] [--pitch 200] [--reach 140]

Logic cells are all placed cells but fill, decap, tap, antenna, tie and macros. Each candidate
point of a square grid (--pitch um) collects the logic cells nearest to it; a point with --least cells or more
becomes a cluster at their centroid, so that clusters sit among the logic and not over macros.
Clusters are added at the centroid of the cells left farther than --reach um from every cluster
until none is; --reach is the 150 um limit less room for legalization. Each cluster holds the
standard set; a cluster that serves fewer than --least cells holds the small set;
a cluster whose registers belong mostly (--extra-share) to the units most likely to change
(track unit, register file and APB, detector) and that serves more cells than the fraction
--dense of the clusters holds the extra set too.
--select places the select set at the centroid of the named cells (a cone to restructure), and
--near places a buffer and an inverter at one register, and --tail a set of buffers at each of
the named cells (the last cells before a slow clock gate enable).
Every input of a spare is tied low through tie cells of the cluster, at most eight loads each.
"""
import argparse
import collections
import math
import re
import sys

PREFIX = "spare"

# The standard set: what the 1.1 and 1.6 ECOs used most, a strong buffer and inverter for long
# nets, a mux and an exclusive-or for changed functions, a hold delay cell and a scan flop.
STANDARD = ["sg13g2_inv_1", "sg13g2_inv_4", "sg13g2_buf_2", "sg13g2_buf_8", "sg13g2_nand2_1",
            "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_a22oi_1", "sg13g2_mux2_1",
            "sg13g2_xor2_1", "sg13g2_dlygate4sd3_1", "sg13g2_sdfrbp_1"]
# The extra set: the gate types that the two ECOs added most often beyond one each.
EXTRA = ["sg13g2_a22oi_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_buf_2",
         "sg13g2_nand4_1", "sg13g2_nor2b_1", "sg13g2_and2_1"]
# The select set: an AND of up to 16 true and 8 complemented early literals in three levels
# (four nand4, two nor4 or nor3, one nor4 and one nand3 to join them), joined with the late
# signal by one nor2 or nor2b, and one more of each for the other polarity.
SELECT = (["sg13g2_nand4_1"] * 4 + ["sg13g2_nor4_1"] * 2 + ["sg13g2_nor3_1"] * 2
          + ["sg13g2_nand3_1"] * 2 + ["sg13g2_nor2_1"] * 2 + ["sg13g2_nand2_1"] * 2
          + ["sg13g2_nor2b_1"] * 2 + ["sg13g2_inv_1"] * 2 + ["sg13g2_buf_2"])
# The small set, for a cluster that only covers a few cells left beside a macro
SMALL = ["sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1",
         "sg13g2_dlygate4sd3_1"]
NEAR = ["sg13g2_buf_2", "sg13g2_inv_2"]
# The tail set, beside each of the last cells before a slow clock gate enable: buffers to drive
# a long wire or a sharp slew into the gate, and a nand2 and a nor2 to clone a cell of the path
# so that its side loads leave it without a buffer's delay.
TAIL = ["sg13g2_buf_4", "sg13g2_buf_2", "sg13g2_inv_2", "sg13g2_nand2_1", "sg13g2_nor2_1"]
PRIORITY = ("u_track_unit", "u_regs", "u_apb", "u_detect")
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie", "RM_IHPSG13")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    core = None
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                core = numbers
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if units is None or core is None or not cells:
        sys.exit(f"plan: {path} has no units, die area or placed components")
    return [c / units for c in core], cells


def nearest(points, x, y):
    best = None
    for index, (px, py) in enumerate(points):
        d = math.hypot(px - x, py - y)
        if best is None or d < best[0]:
            best = (d, index)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--select", default="")
    parser.add_argument("--near", default="")
    parser.add_argument("--tail", default="")
    parser.add_argument("--pitch", type=float, default=200.0)
    parser.add_argument("--reach", type=float, default=140.0)
    parser.add_argument("--extra-share", type=float, default=0.5)
    parser.add_argument("--least", type=int, default=150)
    parser.add_argument("--dense", type=float, default=0.6)
    args = parser.parse_args()

    die, cells = read_def(args.def_path)
    where = {name: (x, y) for name, _, x, y in cells}
    logic = [(name, x, y) for name, master, x, y in cells if not master.startswith(NOT_LOGIC)]
    registers = {name for name, master, _, _ in cells if "dfrbp" in master}

    # Grid points, then clusters at the centroids of their cells
    xs = [die[0] + args.pitch / 2 + i * args.pitch for i in range(int((die[2] - die[0]) // args.pitch) + 1)]
    ys = [die[1] + args.pitch / 2 + j * args.pitch for j in range(int((die[3] - die[1]) // args.pitch) + 1)]
    grid = [(x, y) for x in xs for y in ys]
    groups = collections.defaultdict(list)
    for name, x, y in logic:
        groups[nearest(grid, x, y)[1]].append((name, x, y))
    centres = []
    for index in sorted(groups):
        members = groups[index]
        if len(members) >= args.least:
            centres.append((sum(m[1] for m in members) / len(members), sum(m[2] for m in members) / len(members)))

    # Cover every logic cell within the reach
    while True:
        far = [(name, x, y) for name, x, y in logic if nearest(centres, x, y)[0] > args.reach]
        if not far:
            break
        _, fx, fy = max(far, key=lambda c: nearest(centres, c[1], c[2])[0])
        local = [(x, y) for _, x, y in far if math.hypot(x - fx, y - fy) <= args.reach / 2]
        centres.append((sum(p[0] for p in local) / len(local), sum(p[1] for p in local) / len(local)))

    # What each cluster serves
    served = collections.defaultdict(list)
    for name, x, y in logic:
        served[nearest(centres, x, y)[1]].append(name)
    counts = sorted(len(served[i]) for i in range(len(centres)))
    dense = counts[int(len(counts) * args.dense)] if counts else 0

    clusters = []
    for index, (x, y) in enumerate(centres):
        names = served[index]
        regs = [n for n in names if n in registers]
        priority = sum(1 for n in regs if n.startswith(PRIORITY))
        share = priority / len(regs) if regs else 0.0
        content = list(STANDARD)
        reason = "standard"
        if len(names) < args.least:
            content = list(SMALL)
            reason = "small"
        elif share >= args.extra_share and len(names) >= dense:
            content += EXTRA
            reason = "standard+extra (units %.0f%% of its registers, among the densest)" % (100 * share)
        clusters.append((f"c{index:02d}", x, y, content, reason, len(names)))

    if args.select:
        names = args.select.split(",")
        missing = [n for n in names if n not in where]
        if missing:
            sys.exit(f"plan: select cells not in the DEF: {missing}")
        x = sum(where[n][0] for n in names) / len(names)
        y = sum(where[n][1] for n in names) / len(names)
        clusters.append(("sel", x, y, list(SELECT), f"select cone of {len(names)} cells", 0))
    if args.near:
        if args.near not in where:
            sys.exit(f"plan: {args.near} not in the DEF")
        x, y = where[args.near]
        clusters.append(("near", x, y, list(NEAR), f"beside {args.near}", 0))
    for index, name in enumerate(n for n in args.tail.split(",") if n):
        if name not in where:
            sys.exit(f"plan: {name} not in the DEF")
        x, y = where[name]
        clusters.append((f"tl{index}", x, y, list(TAIL), f"beside {name}", 0))

    total = collections.Counter()
    with open(args.out, "w") as out:
        out.write(f"# Written by flow/spares/plan.py from {args.def_path}; do not edit.\n")
        for name, x, y, content, reason, _ in clusters:
            out.write(f"spare_cluster {name} {x:.2f} {y:.2f} {{{' '.join(content)}}}\n")
            total.update(content)
    spares = sum(total.values())
    with open(args.table, "w") as table:
        table.write(f"spare plan for {args.def_path}\n")
        table.write(f"logic cells {len(logic)}, clusters {len(clusters)}, spare cells {spares} "
                    f"({100 * spares / len(logic):.2f}% of the logic cells), grid pitch {args.pitch} um, "
                    f"reach {args.reach} um\n")
        for master, count in sorted(total.items(), key=lambda kv: -kv[1]):
            table.write(f"  {master:24s} {count:4d}\n")
        for name, x, y, content, reason, served_count in clusters:
            table.write(f"  {name:5s} ({x:7.1f}, {y:7.1f}) {len(content):3d} cells, {reason}, serves {served_count}\n")
    with open(args.table) as table:
        print("".join(table.readlines()[:2]), end="")


if __name__ == "__main__":
    main()
