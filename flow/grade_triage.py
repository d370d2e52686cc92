#!/usr/bin/env python3
"""Failing setup paths of a timing report, grouped by unit, path class and cause."""

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*(?P<nums>(?:-?[\d.]+\s+)+)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)")


def unit_of(name):
    head = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    head = re.sub(r"^clockgate\$_\d+$", "clockgate", head)
    return re.sub(r"\[\d+\]$", "[n]", head)


def kind_of(pin, cell):
    if cell in ("in", "out"):
        return "port"
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    if "slgcp" in cell or "lgcp" in cell:
        return "gate"
    return "reg"


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint:"):
            continue
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not slack:
            sys.exit("grade_triage: a path without a slack line")
        head, _, tail = block.partition("data arrival time")
        lines = [PIN.match(line) for line in head.splitlines()]
        lines = [m for m in lines if m]
        start_inst = re.search(r"Startpoint: (\S+)", block).group(1)
        end_inst = re.search(r"Endpoint: (\S+)", block).group(1)
        # The data path begins at the startpoint's clock pin, or at the input port
        first = None
        for index, m in enumerate(lines):
            pin = m.group("pin")
            if pin == start_inst or pin.rsplit("/", 1)[0] == start_inst and m.group("cell") != "in":
                if pin == start_inst or re.search(r"/(CLK|A_CLK|B_CLK)$", pin):
                    first = index
                    break
        if first is None:
            sys.exit(f"grade_triage: no start pin for {start_inst}")
        launch = float(lines[first].group("nums").split()[-1])
        start_kind = kind_of(lines[first].group("pin"), lines[first].group("cell"))
        cell_delay = wire_delay = 0.0
        stages = 0
        slow_cells = []
        for m in lines[first + 1:]:
            nums = [float(v) for v in m.group("nums").split()]
            if len(nums) == 5:
                stages += 1
                cell_delay += nums[3]
                if nums[2] > 0.3:
                    slow_cells.append((nums[3], m.group("cell"), int(nums[0])))
            elif len(nums) == 3:
                wire_delay += nums[1]
        end = lines[-1]
        end_kind = kind_of(end.group("pin"), end.group("cell"))
        # Capture clock at the endpoint's clock pin, if the end is clocked
        capture = None
        capture_lines = [PIN.match(line) for line in tail.split("data required time")[0].splitlines()]
        period = re.search(r"^\s+(\d+\.\d+)\s+\d+\.\d+\s+clock \S+ \(rise edge\)", tail, re.M)
        for m in capture_lines:
            if m and m.group("pin").rsplit("/", 1)[0] == end_inst.rsplit("/", 1)[0] and \
                    re.search(r"/(CLK|A_CLK|B_CLK)$", m.group("pin")):
                capture = float(m.group("nums").split()[-1]) - (float(period.group(1)) if period else 0.0)
        if "(ideal)" in block:
            capture = None
        figures = {}
        for key, pattern in (("setup", r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time"),
                             ("uncertainty", r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock uncertainty"),
                             ("crpr", r"(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism")):
            found = re.search(pattern, tail)
            figures[key] = abs(float(found.group(1))) if found else 0.0
        first_cell = next((float(m.group("nums").split()[3]) for m in lines[first + 1:]
                           if len(m.group("nums").split()) == 5), 0.0)
        paths.append({
            "start": start_inst, "end": end.group("pin"), "slack": float(slack.group(1)),
            "start_unit": unit_of(start_inst), "end_unit": unit_of(end.group("pin")),
            "cls": f"{start_kind}-{end_kind}", "stages": stages, "cell": cell_delay, "wire": wire_delay,
            "launch": launch, "capture": capture, "slow_cells": slow_cells, "clock_to_output": first_cell,
            **figures,
        })
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format full_clock_expanded -fields {input_pins fanout cap slew}")
    parser.add_argument("--worst", type=int, default=12)
    parser.add_argument("--below", type=float, default=0.0, help="slack under which the report lists ends")
    args = parser.parse_args()
    paths = parse(open(args.report).read())
    paths = [p for p in paths if p["slack"] < args.below]
    if not paths:
        print(f"no endpoint under {args.below:.3f} ns")
        return
    print(f"{len(paths)} endpoints under {args.below:.3f} ns, worst {min(p['slack'] for p in paths):.3f} ns, "
          f"total {sum(p['slack'] for p in paths):.3f} ns")
    groups = defaultdict(list)
    for path in paths:
        groups[(path["start_unit"], path["end_unit"], path["cls"])].append(path)
    print()
    print(f"{'from unit':16} {'to unit':16} {'class':10} {'ends':>5} {'worst':>7} {'stages':>6} "
          f"{'cells':>6} {'wires':>6} {'skew':>6} {'slow':>5}")
    for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        skew = "" if worst["capture"] is None else f"{worst['capture'] - worst['launch']:6.3f}"
        slow = sum(d for d, _, _ in worst["slow_cells"])
        print(f"{key[0]:16} {key[1]:16} {key[2]:10} {len(members):5d} {worst['slack']:7.3f} {worst['stages']:6d} "
              f"{worst['cell']:6.3f} {worst['wire']:6.3f} {skew:>6} {slow:5.2f}")
    print()
    print("period budget of each group's worst path, ns: clock to output + logic + wire + setup + uncertainty")
    print("- (capture minus launch clock) - common path pessimism removed + slack = period; the delays hold the")
    print("5% derates, whose cost less the common path is the last column")
    for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        if worst["capture"] is None:
            continue
        data = worst["cell"] + worst["wire"]
        variation = (worst["launch"] + data) * (1 - 1 / 1.05) + worst["capture"] * (1 / 0.95 - 1) - worst["crpr"]
        print(f"{key[0]:16} {key[1]:16} {worst['clock_to_output']:6.3f} {worst['cell'] - worst['clock_to_output']:6.3f} "
              f"{worst['wire']:6.3f} {worst['setup']:6.3f} {worst['uncertainty']:6.3f} "
              f"{worst['capture'] - worst['launch']:7.3f} {worst['crpr']:6.3f} {worst['slack']:7.3f}   {variation:6.3f}")
    print()
    print("worst paths: slack, stages, cell and wire delay, capture minus launch clock, cells behind slews over 0.3 ns")
    for path in sorted(paths, key=lambda p: p["slack"])[:args.worst]:
        skew = "-" if path["capture"] is None else f"{path['capture'] - path['launch']:.3f}"
        slow = ", ".join(f"{cell} x{fanout} {delay:.2f}" for delay, cell, fanout in sorted(path["slow_cells"], reverse=True)[:3])
        print(f"{path['slack']:7.3f}  {path['stages']:3d}  {path['cell']:.3f} {path['wire']:.3f}  skew {skew}  "
              f"{path['start']} -> {path['end']}  [{slow}]")


if __name__ == "__main__":
    main()
