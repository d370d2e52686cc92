#!/usr/bin/env python3
"""Writes the metal-only edits that take the asynchronous reset off registers of a routed base.

    reset_plan.py --old OLD.v --new NEW.v --netlist BASE.v --def BASE.def --prefix eco5
                  --out EDITS.tcl [--loads 8] [--reach 250]

OLD is the synthesis that the base implements and NEW the patched synthesis. A register whose
reset pin is on a reset net in OLD and on a tie-high net in NEW loses its reset. In the base,
each such register's RESET_B moves onto the output of a spare inverter whose input is tied low,
at most --loads registers an inverter, nearest inverter first. A reset buffer or inverter left
without loads is retired (inputs tied low, output open), and so on up its tree.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FLOP = re.compile(r"sg13g2_s?dfrbp\w*_\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}."""
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        pins = {pin: unescape(net) for pin, net in PIN.findall(match.group(3))}
        cells[unescape(match.group(2))] = (match.group(1), pins)
    if not cells:
        sys.exit(f"reset_plan: no instances in {path}")
    return cells


def tie_high_nets(cells):
    return {pins["L_HI"] for cell, pins in cells.values() if cell == "sg13g2_tiehi" and "L_HI" in pins}


def shown(path):
    return "build/" + path.split("/build/", 1)[1] if "/build/" in path else path


def register(name):
    return SUFFIX.sub("", name)


def freed_registers(old, new):
    """Registers with a driven reset in OLD and a tied one in NEW, by name without suffix."""
    old_high = tie_high_nets(old)
    new_high = tie_high_nets(new)
    old_reset = {register(name): pins.get("RESET_B") not in old_high
                 for name, (cell, pins) in old.items() if FLOP.match(cell)}
    new_reset = {register(name): pins.get("RESET_B") not in new_high
                 for name, (cell, pins) in new.items() if FLOP.match(cell)}
    gained = sorted(name for name in new_reset if new_reset[name] and not old_reset.get(name, True))
    if gained:
        sys.exit(f"reset_plan: {len(gained)} registers gain a reset, which no metal-only edit gives: {gained[:5]}")
    return sorted(name for name in new_reset if old_reset.get(name) and not new_reset[name])


def read_places(path):
    places = {}
    for line in open(path):
        found = COMPONENT.match(line)
        if found:
            places[unescape(found.group(1)).replace("\\", "")] = (found.group(2), int(found.group(3)), int(found.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--loads", type=int, default=8)
    parser.add_argument("--reach", type=float, default=250.0, help="farthest inverter, um")
    args = parser.parse_args()

    freed = freed_registers(read_netlist(args.old), read_netlist(args.new))
    base = read_netlist(args.netlist)
    places = read_places(args.def_file)
    units = 1000

    # The base's instances of the freed registers
    by_register = collections.defaultdict(list)
    for name, (cell, _) in base.items():
        if FLOP.match(cell):
            by_register[register(name)].append(name)
    missing = [name for name in freed if len(by_register.get(name, [])) != 1]
    if missing:
        sys.exit(f"reset_plan: {len(missing)} freed registers not found once in the base: {missing[:5]}")
    targets = [by_register[name][0] for name in freed]

    # Loads and driver of every net in the base
    outputs = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
    loads = collections.Counter()
    drivers = {}
    for name, (cell, pins) in base.items():
        for pin, net in pins.items():
            if pin in outputs or pin.startswith("A_DOUT"):
                drivers[net] = (name, cell)
            elif net:
                loads[net] += 1

    # Spare inverters with an open output and their input on a tie-low net
    tie_low = {pins["L_LO"] for cell, pins in base.values() if cell == "sg13g2_tielo" and "L_LO" in pins}
    inverters = []
    for name, (cell, pins) in base.items():
        if name.startswith("spare_") and re.match(r"sg13g2_inv_\d+$", cell) and pins.get("A") in tie_low \
                and not pins.get("Y"):
            inverters.append(name)
    strength = {name: int(base[name][0].rsplit("_", 1)[1]) for name in inverters}

    # Nearest inverter with room, strongest first at equal distance, register by register
    # from the one whose nearest inverter is farthest
    def distance(a, b):
        _, ax, ay = places[a]
        _, bx, by = places[b]
        return (abs(ax - bx) + abs(ay - by)) / units

    room = {name: args.loads for name in inverters}
    assignment = collections.defaultdict(list)
    order = sorted(targets, key=lambda t: -min(distance(t, i) for i in inverters))
    for target in order:
        choices = sorted((distance(target, i), -strength[i], i) for i in inverters if room[i] > 0)
        if not choices or choices[0][0] > args.reach:
            sys.exit(f"reset_plan: no spare inverter with room within {args.reach} um of {target}")
        _, _, chosen = choices[0]
        room[chosen] -= 1
        assignment[chosen].append(target)

    # Reset buffers left without loads are retired, up the tree
    retired = []
    for target in targets:
        net = base[target][1]["RESET_B"]
        while True:
            loads[net] -= 1
            if loads[net] > 0 or net not in drivers:
                break
            driver, cell = drivers[net]
            if not PASS_THROUGH.match(cell) or driver in retired:
                break
            retired.append(driver)
            net = base[driver][1]["A"]

    farthest = max(distance(t, i) for i, group in assignment.items() for t in group)
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/spares/reset_plan.py from {shown(args.old)} and {shown(args.new)} "
                  f"(make eco5-plan): do not edit.\n")
        out.write(f"# {len(targets)} registers lose their reset, on {len(assignment)} spare inverters "
                  f"(at most {args.loads} each, farthest {farthest:.1f} um); {len(retired)} reset buffers retired.\n")
        for number, (inverter, group) in enumerate(sorted(assignment.items())):
            net = f"new:{args.prefix}_reset_high_{number}"
            out.write(f"\nmetal_spare {inverter} {{Y {net}}}\n")
            for target in sorted(group):
                out.write(f"metal_move {{{target}}} RESET_B {net}\n")
        if retired:
            out.write("\n")
        for driver in retired:
            out.write(f"metal_retire {{{driver}}}\n")
    print(f"reset_plan: {len(targets)} registers, {len(assignment)} inverters, farthest {farthest:.1f} um, "
          f"{len(retired)} buffers retired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
