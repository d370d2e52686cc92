#!/usr/bin/env python3
"""Moves the net activity of a flat netlist's simulation onto the pins that drive each net.

Power analysis takes activity by pin, while the simulator writes it by net. Each net's
figures go to its driving cell pin, or to the top port that drives it, and loads take their
activity from the driver.
"""

import argparse
import sys

import saif
from netlist import Netlist, NetlistError, read_outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--saif", required=True, help="net activity from the simulator")
    parser.add_argument("--scope", required=True, help="instance path of the design in it, with /")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        _, drivers = netlist.loads_and_drivers(read_outputs(args.models))
        duration, nets = saif.read(args.saif, args.scope)
    except (OSError, NetlistError, saif.SaifError) as error:
        print(f"FAIL pin activity: {error}")
        return 1

    by_instance = {}
    ports = {}
    driven = 0
    for net, driver in drivers.items():
        if net in nets:
            by_instance.setdefault(driver[0], []).append((driver[1], nets[net]))
            driven += 1
    for port, direction in netlist.ports.items():
        net = netlist.net(port)
        if direction == "input" and net in nets:
            ports[port] = nets[net]
            driven += 1
    missing = len(drivers) - sum(len(pins) for pins in by_instance.values())

    def entry(name, fields):
        states = " ".join(f"({key} {fields[key]})" for key in ("T0", "T1", "TX", "TC") if key in fields)
        return f"({name} {states})"

    levels = args.scope.split("/")
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                  f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {int(duration)})\n")
        for level in levels:
            out.write(f"(INSTANCE {level}\n")
        out.write("(NET\n")
        for port, fields in sorted(ports.items()):
            out.write(entry(port, fields) + "\n")
        out.write(")\n")
        for instance, pins in sorted(by_instance.items()):
            out.write(f"(INSTANCE {instance} (NET " + " ".join(entry(pin, fields) for pin, fields in pins) + "))\n")
        out.write(")\n" * len(levels) + ")\n")

    print(f"pin activity: {driven} driver pins and ports from {len(nets)} nets, "
          f"{missing} driven nets without activity, {duration / 1e6:.3f} us")
    # Nets that the simulator left out would count as idle, so more than a few fail the check.
    if missing > 0.01 * len(drivers):
        print(f"FAIL pin activity: {missing} of {len(drivers)} driven nets have no activity")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
