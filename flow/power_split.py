#!/usr/bin/env python3
"""Standard-cell power of one activity window by cell class and unit, beside the slack through each cell."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "own"))
from netlist import Netlist, NetlistError, read_outputs  # noqa: E402

MACRO = re.compile(r"RM_IHPSG13_\w+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
FILL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"sg13g2_dlygate\w+$")

# Buffers and inverters that placement, timing repair, the scan enable tree and the scan input
# stitching insert. Synthesis names its cells _NNNNN_, and the functional ECO eco*, remap*.
REPAIR_NAME = re.compile(r"(rebuffer|fanout|max_?cap|load_slew|input|output|clone|split|wire|place"
                         r"|scan_en_tree|scan_in_buffer)")

CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
MACRO_CLOCK = "A_CLK"

CLASSES = ["clock tree buffers and inverters", "clock gates", "flops", "hold cells",
           "repair and timing buffers", "combinational logic"]
APART = ["ties", "fill, decap and antenna"]

UNITS = [
    (re.compile(r"g_lane\[\d+\]\."), "lanes"),
    (re.compile(r"u_(drain|scale)\."), "drain and scaler"),
    (re.compile(r"u_rotate\."), "rotator"),
    (re.compile(r"u_(integrate|int\d)\."), "integrator"),
    (re.compile(r"u_detect\."), "detector"),
    (re.compile(r"u_(track_unit|track)\."), "track unit"),
    (re.compile(r"u_(ingest|echo_read|echo)\."), "ingest and echo read"),
    (re.compile(r"u_(seq|coef\d)\."), "sequencer"),
    (re.compile(r"u_(regs|apb|apb_reset_sync)\."), "register file and APB"),
]
PORT_UNITS = [(re.compile(r"t_"), "track unit"), (re.compile(r"apb_"), "register file and APB")]
ABOVE = "clock tree above the unit gates"
OTHER = "other"
UNIT_ORDER = [unit for _, unit in UNITS] + [ABOVE, OTHER]


class SplitError(Exception):
    pass


def unit_of(name, rules=UNITS):
    for pattern, unit in rules:
        if pattern.match(name):
            return unit
    return OTHER


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise SplitError(f"{path}:1: not a per-instance power file")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot parse {line.strip()!r}") from None
            power[fields[0]] = (fields[1], values)
    if not power:
        raise SplitError(f"{path}: no instances")
    return power


def read_slack(path, prop):
    slack = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != f"instance\tmaster\t{prop}":
            raise SplitError(f"{path}:1: not a {prop} profile")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 3:
                    raise ValueError
                slack[fields[0]] = None if fields[2] == "none" else float(fields[2])
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot parse {line.strip()!r}") from None
    return slack


def table(headers, rows):
    """An RST simple table: first column left, the others right."""
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def mw(watts):
    return f"{abs(watts) * 1e3:.3f}" if abs(watts) < 5e-7 else f"{watts * 1e3:.3f}"


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.loads, self.drivers = netlist.loads_and_drivers(outputs)
        self.output_ports = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.output_ports[netlist.net(port)].append(port)
        self.input_ports = {netlist.net(port) for port, direction in netlist.ports.items() if direction == "input"}
        self.gate_units = {}

    def cell(self, instance):
        return self.netlist.cells[instance][0]

    def pin_net(self, instance, pin):
        return self.netlist.net(self.netlist.cells[instance][1][pin])

    def output_nets(self, instance):
        cell, pins = self.netlist.cells[instance]
        return [self.netlist.net(net) for pin, net in pins.items() if pin.split("[")[0] in self.outputs[cell]]

    def clock_walk(self):
        """Buffers and inverters from each clock sink back to its port or clock gate, with the
        units of the sinks below every clock cell."""
        tree = set()
        below = defaultdict(Counter)
        stray = Counter()
        sinks = 0
        for instance, (cell, pins) in self.netlist.cells.items():
            if SEQUENTIAL.match(cell):
                clocks = [pin for pin in pins if pin in CLOCK_PINS]
            elif MACRO.match(cell):
                clocks = [pin for pin in pins if pin == MACRO_CLOCK]
            else:
                continue
            unit = unit_of(instance)
            for pin in clocks:
                sinks += 1
                net = self.pin_net(instance, pin)
                for _ in range(256):
                    driver = self.drivers.get(net)
                    if driver is None:
                        if net not in self.input_ports:
                            stray["undriven"] += 1
                        break
                    source, _ = driver
                    source_cell = self.cell(source)
                    if BUFFER.match(source_cell):
                        tree.add(source)
                        below[source][unit] += 1
                        net = self.pin_net(source, "A")
                    elif GATE.match(source_cell):
                        below[source][unit] += 1
                        net = self.pin_net(source, "CLK")
                    else:
                        stray[source_cell] += 1
                        break
                else:
                    raise SplitError(f"clock of {instance}/{pin} does not end at a port or gate")
        return tree, below, stray, sinks

    def classify(self, tree):
        kind = {}
        hold_by = Counter()
        for instance, (cell, _) in self.netlist.cells.items():
            if MACRO.match(cell):
                kind[instance] = "macro"
            elif TIE.match(cell):
                kind[instance] = "ties"
            elif FILL.match(cell):
                kind[instance] = "fill, decap and antenna"
            elif GATE.match(cell):
                kind[instance] = "clock gates"
            elif SEQUENTIAL.match(cell):
                kind[instance] = "flops"
            elif instance in tree:
                kind[instance] = "clock tree buffers and inverters"
            elif instance.startswith("hold") or DELAY.match(cell):
                kind[instance] = "hold cells"
                hold_by["name hold*" if instance.startswith("hold") else "master dlygate only"] += 1
            elif BUFFER.match(cell) and REPAIR_NAME.match(instance):
                kind[instance] = "repair and timing buffers"
            else:
                kind[instance] = "combinational logic"
        return kind, hold_by

    def reach(self, kind):
        """Endpoints reached forward through data cells: registers, clock gates, macro pins and
        output ports, each as one bit of a mask."""
        endpoint = {}
        units = defaultdict(int)
        sram = 0

        def bit(key, unit, is_sram=False):
            nonlocal sram
            if key not in endpoint:
                endpoint[key] = 1 << len(endpoint)
                units[unit] |= endpoint[key]
                if is_sram:
                    sram |= endpoint[key]
            return endpoint[key]

        data = {"hold cells", "repair and timing buffers", "combinational logic", "ties"}
        masks = {}
        for start in (instance for instance in self.netlist.cells if kind[instance] in data):
            if start in masks:
                continue
            masks[start] = None
            stack = [[start, self._fanout(start), 0]]
            while stack:
                frame = stack[-1]
                instance, fanout, mask = frame
                advanced = False
                for load, pin in fanout:
                    if load is None:
                        mask |= bit(f"port {pin}", unit_of(pin, PORT_UNITS))
                        continue
                    load_kind = kind[load]
                    if load_kind in data:
                        if load not in masks:
                            masks[load] = None
                            frame[2] = mask
                            stack.append([load, self._fanout(load), 0])
                            advanced = True
                            break
                        if masks[load] is None:
                            raise SplitError(f"combinational loop through {load}")
                        mask |= masks[load]
                    elif load_kind == "flops":
                        if pin not in CLOCK_PINS:
                            mask |= bit(load, unit_of(load))
                    elif load_kind == "clock gates":
                        if pin != "CLK":
                            mask |= bit(load, self.gate_units.get(load, OTHER))
                    elif load_kind == "macro" and pin != MACRO_CLOCK:
                        mask |= bit(f"{load}/{pin}", unit_of(load), True)
                frame[2] = mask
                if advanced:
                    continue
                stack.pop()
                masks[instance] = mask
                if stack:
                    stack[-1][2] |= mask
        return masks, units, sram

    def _fanout(self, instance):
        loads = []
        for net in self.output_nets(instance):
            loads.extend(self.loads.get(net, []))
            loads.extend((None, port) for port in self.output_ports.get(net, []))
        return iter(loads)


def majority(counts, strict):
    if not counts:
        return None
    unit, count = sorted(counts.items(), key=lambda item: (-item[1], UNIT_ORDER.index(item[0])))[0]
    if strict and count * 2 <= sum(counts.values()):
        return None
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power from flow/power_split.tcl")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same database")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit cells and macros")
    parser.add_argument("--setup", required=True, help="slack profile at slow (slack_max)")
    parser.add_argument("--hold", required=True, help="slack profile at fast (slack_min)")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    power = read_power(args.power)
    setup = read_slack(args.setup, "slack_max")
    hold = read_slack(args.hold, "slack_min")
    netlist = Netlist(args.netlist)
    outputs = read_outputs(args.models)
    design = Design(netlist, outputs)

    for instance in netlist.cells:
        if instance not in power:
            raise SplitError(f"{instance} ({netlist.cells[instance][0]}) has no power in {args.power}")
    for instance, (master, _) in power.items():
        if instance not in netlist.cells and not FILL.match(master):
            raise SplitError(f"{instance} ({master}) has power but is not in {args.netlist}")
        if instance in netlist.cells and netlist.cells[instance][0] != master:
            raise SplitError(f"{instance} is {master} in the power file and {netlist.cells[instance][0]} in the netlist")

    tree, below, stray, sinks = design.clock_walk()
    kind, hold_by = design.classify(tree)
    for instance in power:
        kind.setdefault(instance, "fill, decap and antenna")
    for instance in netlist.cells:
        cell = design.cell(instance)
        if kind[instance] != "macro" and outputs.get(cell) and (instance not in setup or instance not in hold):
            raise SplitError(f"{instance} ({cell}) is missing from a slack profile")

    # Unit of every cell
    unit = {}
    for instance, counts in below.items():
        chosen = majority(counts, strict=True) or ABOVE
        unit[instance] = chosen
        if kind[instance] == "clock gates":
            design.gate_units[instance] = chosen if chosen != ABOVE else majority(counts, strict=False)
    for instance in netlist.cells:
        if kind[instance] in ("flops", "macro"):
            unit[instance] = unit_of(instance)
        elif kind[instance] == "clock gates" and instance not in unit:
            unit[instance] = OTHER
    masks, endpoint_units, sram_mask = design.reach(kind)
    for instance, mask in masks.items():
        counts = {name: (mask & bits).bit_count() for name, bits in endpoint_units.items() if mask & bits}
        unit[instance] = majority(counts, strict=False) or OTHER
    for instance in power:
        unit.setdefault(instance, OTHER)

    def totals(instances):
        sums = [0.0, 0.0, 0.0, 0.0]
        for instance in instances:
            for index, value in enumerate(power[instance][1]):
                sums[index] += value
        return sums

    by_kind = defaultdict(list)
    for instance in power:
        by_kind[kind[instance]].append(instance)
    standard = [instance for instance in power if kind[instance] != "macro"]
    standard_total = totals(standard)[3]
    if standard_total <= 0:
        raise SplitError("no standard-cell power")

    def share(watts):
        return f"{100 * watts / standard_total:.1f}%"

    # Classes
    rows = []
    for name in CLASSES + APART:
        sums = totals(by_kind[name])
        rows.append([name, len(by_kind[name])] + [mw(value) for value in sums] + [share(sums[3])])
    sums = totals(standard)
    rows.append(["standard cells", len(standard)] + [mw(value) for value in sums] + ["100.0%"])
    macros = totals(by_kind["macro"])
    print("Power by cell class (mW)\n")
    print(table(["class", "cells", "internal", "switching", "leakage", "total", "share"], rows))
    print()
    print(table(["apart", "cells", "internal", "switching", "leakage", "total"],
                [["macros", len(by_kind["macro"])] + [mw(value) for value in macros],
                 ["block", len(power)] + [mw(a + b) for a, b in zip(sums, macros)]]))
    print(f"\nhold cells: {', '.join(f'{count} by {rule}' for rule, count in sorted(hold_by.items()))}")
    print(f"clock pins of flops and macros traced back: {sinks}, "
          + (", ".join(f"{count} stopped at {cell}" for cell, count in sorted(stray.items())) if stray
             else "each to a clock port or gate through buffers and inverters only"))
    named = Counter(re.sub(r"\d.*$", "", instance) or instance for instance in by_kind["combinational logic"]
                    if BUFFER.match(power[instance][0]))
    print("buffers and inverters left in combinational logic, by name: "
          + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(named.items())))

    # Units
    groups = [("clock", {"clock tree buffers and inverters", "clock gates"}), ("flops", {"flops"}),
              ("hold", {"hold cells"}), ("repair", {"repair and timing buffers"}),
              ("logic", {"combinational logic", "ties"})]
    placed = [instance for instance in standard if kind[instance] != "fill, decap and antenna"]
    rows = []
    for name in UNIT_ORDER:
        members = [instance for instance in placed if unit[instance] == name]
        if not members:
            continue
        total = totals(members)[3]
        split = [mw(totals([i for i in members if kind[i] in kinds])[3]) for _, kinds in groups]
        flops = sum(1 for instance in members if kind[instance] == "flops")
        rows.append([name, len(members), flops] + split + [mw(total), share(total)])
    placed_total = totals(placed)[3]
    rows.append(["standard cells", len(placed), len(by_kind["flops"])]
                + [mw(totals([i for i in placed if kind[i] in kinds])[3]) for _, kinds in groups]
                + [mw(placed_total), share(placed_total)])
    print("\nPower by unit (mW), fill, decap and antenna cells left out\n")
    print(table(["unit", "cells", "flops"] + [name for name, _ in groups] + ["total", "share"], rows))
    macro_rows = [[instance, unit[instance], power[instance][0]] + [mw(power[instance][1][3])]
                  for instance in sorted(by_kind["macro"])]
    print()
    print(table(["macro", "unit", "master", "total"], macro_rows))

    # Setup slack at slow
    limits = [0.5, 1.0, 2.0, 3.0]
    rows = []

    def setup_row(name, members):
        timed = [instance for instance in members if setup.get(instance) is not None]
        row = [name, len(members), len(members) - len(timed)]
        for limit in limits:
            above = [instance for instance in timed if setup[instance] > limit]
            row += [len(above), mw(totals(above)[3])]
        return row

    for name in CLASSES + ["ties"]:
        rows.append(setup_row(name, by_kind[name]))
    rows.append(setup_row("combinational + repair",
                          by_kind["combinational logic"] + by_kind["repair and timing buffers"]))
    rows.append(setup_row("standard cells", placed))
    headers = ["class", "cells", "no path"]
    for limit in limits:
        headers += [f"> {limit} ns", "mW"]
    print("\nWorst setup slack at slow through each cell\n")
    print(table(headers, rows))

    # Hold slack at fast
    hold_cells = by_kind["hold cells"]
    sram_cells = [instance for instance in hold_cells if masks.get(instance, 0) & sram_mask]
    only_sram = [instance for instance in sram_cells if not masks[instance] & ~sram_mask]
    hold_limits = [0.1, 0.2, 0.3]

    def hold_row(name, members):
        timed = [instance for instance in members if hold.get(instance) is not None]
        row = [name, len(members), mw(totals(members)[3]), len(members) - len(timed)]
        for limit in hold_limits:
            above = [instance for instance in timed if hold[instance] > limit]
            row += [len(above), mw(totals(above)[3])]
        return row

    sram_set = set(sram_cells)
    rows = [hold_row("hold cells", hold_cells),
            hold_row("reaching an SRAM input", sram_cells),
            hold_row("reaching SRAM inputs only", only_sram),
            hold_row("reaching no SRAM input", [i for i in hold_cells if i not in sram_set])]
    headers = ["hold cells", "cells", "mW", "no path"]
    for limit in hold_limits:
        headers += [f"> {limit} ns", "mW"]
    print("\nWorst hold slack at fast through each hold cell\n")
    print(table(headers, rows))

    # Masters
    by_master = defaultdict(list)
    for instance in standard:
        by_master[power[instance][0]].append(instance)
    ranked = sorted(by_master.items(), key=lambda item: -totals(item[1])[3])[:args.top]
    rows = []
    for master, members in ranked:
        sums = totals(members)
        main_kind = Counter(kind[instance] for instance in members).most_common(1)[0][0]
        rows.append([master, len(members), main_kind] + [mw(value) for value in sums] + [share(sums[3])])
    print(f"\nTop {args.top} masters by power (mW)\n")
    print(table(["master", "cells", "mostly", "internal", "switching", "leakage", "total", "share"], rows))

    tree_masters = defaultdict(list)
    for instance in by_kind["clock tree buffers and inverters"]:
        tree_masters[power[instance][0]].append(instance)
    rows = [[master, len(members)] + [mw(value) for value in totals(members)]
            for master, members in sorted(tree_masters.items())]
    print("\nClock tree by master (mW)\n")
    print(table(["master", "cells", "internal", "switching", "leakage", "total"], rows))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SplitError, NetlistError, OSError) as error:
        print(f"power_split: {error}", file=sys.stderr)
        sys.exit(1)
