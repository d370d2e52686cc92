#!/usr/bin/env python3
"""Verdict of the four-state reset run: control outputs from its log, flops left X from its activity."""

import argparse
import collections
import re
import sys

import saif
from netlist import Netlist, NetlistError, read_outputs

PASS_LINE = "RESET OUTPUTS PASS"
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_s?dfrbp\w*_\d+$")
TIES = {"sg13g2_tielo": "sg13g2_tiehi", "sg13g2_tiehi": "sg13g2_tielo"}


def reset_source(netlist, drivers, net):
    """The cell or port behind a reset pin, through buffers and inverters. A tie cell behind an
    odd number of inverters counts as the other tie (a spare inverter on a tie-low net is a 1)."""
    inverted = False
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return f"port {net}" if net in netlist.ports else "open"
        cell, pins = netlist.cells[driver[0]]
        if PASS_THROUGH.match(cell) or INVERTER.match(cell):
            inverted ^= bool(INVERTER.match(cell))
            net = netlist.net(pins["A"])
            continue
        if inverted and cell in TIES:
            return TIES[cell]
        return cell
    return "loop"


def unit(instance):
    """Top-level unit of a flat instance name (u_track_unit, g_lane[3], ...)."""
    return re.split(r"\.", instance)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--log", required=True, help="the simulator's log of reset_x_tb")
    parser.add_argument("--saif", required=True, help="activity over the last window of the run")
    parser.add_argument("--scope", default="reset_x_tb/dut")
    parser.add_argument("--window-ps", type=int, required=True, help="expected length of that window")
    parser.add_argument("--max-x-flops", type=int, default=0,
                        help="flops with a reset that may still be X, each explained in the documents")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        log = open(args.log).read()
        if PASS_LINE not in log:
            failures.append("the bench did not print " + PASS_LINE)
        lines += [line for line in log.splitlines() if line.startswith(("read ", "after reset", "X samples"))]

        netlist = Netlist(args.netlist)
        _, drivers = netlist.loads_and_drivers(read_outputs(args.models))
        duration, nets = saif.read(args.saif, args.scope)
        if abs(duration - args.window_ps) > 1000:
            failures.append(f"activity covers {duration} ps, not the {args.window_ps} ps window")
    except (OSError, NetlistError, saif.SaifError) as error:
        print(f"FAIL reset X: {error}")
        return 1

    # Flops whose reset pin is driven, and whether their output was X in the window
    with_reset = unseen = 0
    x_flops = []
    tied = collections.Counter()
    held = 0
    for instance, (cell, pins) in sorted(netlist.cells.items()):
        if not FLOP.match(cell):
            continue
        source = reset_source(netlist, drivers, netlist.net(pins.get("RESET_B", "")))
        if source in ("sg13g2_tiehi", "open"):
            tied[unit(instance)] += 1
            continue
        # A spare flop (name prefix spare_) with its reset tied low by a tie cell is held at 0
        # from the start, and has no output net to watch.
        if source == "sg13g2_tielo" and instance.startswith("spare_"):
            held += 1
            continue
        with_reset += 1
        outputs = [netlist.net(pins[pin]) for pin in ("Q", "Q_N") if pin in pins]
        activity = [nets[net] for net in outputs if net in nets]
        if not activity:
            unseen += 1
            continue
        if any(entry.get("TX", 0) > 0 for entry in activity):
            x_flops.append(instance)

    by_unit = collections.Counter(unit(name) for name in x_flops)
    lines.append(f"flops with a reset: {with_reset}, of which X in the last {duration / 1e3:.0f} ns: "
                 f"{len(x_flops)}, not in the activity: {unseen}")
    lines.append(f"spare flops held in reset by a tie-low cell: {held}")
    lines.append(f"flops without a reset (tied off): {sum(tied.values())}, by unit: "
                 + ", ".join(f"{name} {count}" for name, count in tied.most_common()))
    for name, count in by_unit.most_common():
        examples = [flop for flop in x_flops if unit(flop) == name][:3]
        lines.append(f"  X with reset: {name} {count} ({', '.join(examples)})")
    if unseen:
        failures.append(f"{unseen} flops with a reset have no activity entry")
    if len(x_flops) > args.max_x_flops:
        failures.append(f"{len(x_flops)} flops with a reset are X after reset, {args.max_x_flops} allowed")

    verdict = "PASS" if not failures else "FAIL"
    lines.append(f"{verdict} reset X: {args.netlist}" + ("" if not failures else ": " + "; ".join(failures)))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
