#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import PORT_SIDES, UTILIZATION, read_lef_sizes  # noqa: E402

UTILIZATION_TOLERANCE = 0.03
SCAN_FLOP = "sg13g2_sdfrbp_1"
CLOCK_GATE = "sg13g2_slgcp_1"
CHAINS = 8
SIGNAL_LAYERS = ("Metal2", "Metal5")
DEF_ORIENT = {"R0": "N", "MX": "FS"}
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap|antenna)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for name, master, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}

    pins = {}
    for name, body in re.findall(r"^\s*- (\S+) (.*?);", section("PINS"), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        layer = re.search(r"\+ LAYER (\S+)", body)
        pins[name.replace("\\", "")] = {
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "layer": layer.group(1) if layer else None}

    nets = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)

    blockages = []
    for body in re.findall(r"- PLACEMENT(.*?);", section("BLOCKAGES"), re.S):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if rect:
            blockages.append({"soft": "SOFT" in body, "rect": [int(v) / units for v in rect.groups()]})
    core = None
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        xs = [int(r[0]) for r in rows]
        ys = [int(r[1]) for r in rows]
        ends = [int(r[0]) + int(r[2]) * int(r[4]) for r in rows]
        core = [min(xs) / units, min(ys) / units, max(ends) / units, None]
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages,
            "core": core}


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    plan = json.load(open(args.plan))
    sizes = read_lef_sizes(args.lef)
    settings = read_make_settings(args.config)
    faults = []
    notes = []

    # Utilization over the core, as the floorplan counts it
    core_area = plan["core_width"] * plan["core_height"]
    cell_area = 0.0
    macro_area = 0.0
    for comp in design["components"].values():
        if NOT_COUNTED.match(comp["master"]):
            continue
        width, height = sizes.get(comp["master"], (0.0, 0.0))
        if comp["master"].startswith("RM_IHPSG13"):
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    notes.append(f"utilization {utilization:.3f} ({cell_area:.0f} um2 of cells, {macro_area:.0f} of macros)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.3f} is not within {UTILIZATION_TOLERANCE} of {UTILIZATION}")

    # Macros: place, orientation, and nothing placed over them
    margin_x = design["core"][0] if design["core"] else 0.0
    macro_boxes = []
    for macro in plan["macros"]:
        comp = design["components"].get(macro["instance"]) or design["components"].get(
            macro["instance"].replace("[", "\\[").replace("]", "\\]"))
        if comp is None:
            faults.append(f"macro {macro['instance']} is missing")
            continue
        if comp["master"] != macro["master"]:
            faults.append(f"macro {macro['instance']} is a {comp['master']}, not a {macro['master']}")
        if comp["status"] not in ("FIXED", "FIRM"):
            faults.append(f"macro {macro['instance']} is {comp['status']}, not fixed")
        if comp["orient"] != DEF_ORIENT[macro["orientation"]]:
            faults.append(f"macro {macro['instance']} faces {comp['orient']}, the plan has pins {macro['pins']}")
        if abs(comp["x"] - margin_x - macro["x"]) > 0.01:
            faults.append(f"macro {macro['instance']} is at x {comp['x']}, not in its column")
        macro_boxes.append((macro["instance"], comp["x"], comp["y"], comp["x"] + macro["width"], comp["y"] + macro["height"]))
    inside = 0
    for name, comp in design["components"].items():
        if comp["master"].startswith("RM_IHPSG13") or comp["x"] is None:
            continue
        for macro, x0, y0, x1, y1 in macro_boxes:
            if x0 <= comp["x"] < x1 and y0 <= comp["y"] < y1:
                inside += 1
                if inside <= 5:
                    faults.append(f"cell {name} lies over macro {macro}")
    if inside > 5:
        faults.append(f"{inside} cells lie over macros")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    if unplaced:
        faults.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    # Keep-outs: every planned soft blockage is in the layout
    soft = [b["rect"] for b in design["blockages"] if b["soft"]]
    for name, x0, y0, x1, y1 in plan["blockages"]:
        found = any(abs(r[0] - margin_x - x0) < 0.1 and abs(r[2] - margin_x - x1) < 0.1 and abs((r[3] - r[1]) - (y1 - y0)) < 0.1
                    for r in soft)
        if not found:
            faults.append(f"soft blockage '{name}' is missing")
    notes.append(f"{len(soft)} soft blockages")

    # Pin sides
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    for port, pin in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", port)
        edge = next((e for pattern, e, _ in PORT_SIDES if re.fullmatch(pattern, base)), None)
        if edge is None:
            continue
        if pin["x"] is None:
            faults.append(f"pin {port} is not placed")
            continue
        on = {"west": abs(pin["x"] - die_x0) < 1.0, "east": abs(pin["x"] - die_x1) < 1.0,
              "south": abs(pin["y"] - die_y0) < 1.0, "north": abs(pin["y"] - die_y1) < 1.0}
        if not on[edge]:
            faults.append(f"pin {port} is not on the {edge} edge")
        if pin["layer"] and not re.fullmatch(r"Metal[2-5]", pin["layer"]):
            faults.append(f"pin {port} is on {pin['layer']}, above the signal layers")

    # Scan: every flop a scan flop, every gate a test-enabled gate, eight chains from scan_in to scan_out
    masters = {name: comp["master"] for name, comp in design["components"].items()}
    plain = [n for n, m in masters.items()
             if re.match(r"sg13g2_(s?dfr|sdfbb|dlh|dll)", m) and m != SCAN_FLOP]
    if plain:
        faults.append(f"{len(plain)} flops or latches are not {SCAN_FLOP}, such as {plain[0]} ({masters[plain[0]]})")
    wrong_gates = [n for n, m in masters.items() if m == "sg13g2_lgcp_1"]
    if wrong_gates:
        faults.append(f"{len(wrong_gates)} clock gates have no test enable, such as {wrong_gates[0]}")
    drives = {}
    reads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("Q", "X"):
                drives[(inst, pin)] = net
            reads.setdefault(net, []).append((inst, pin))
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
    flops = {n for n, m in masters.items() if m == SCAN_FLOP}

    def reached(net, want):
        """Pins of kind want reached from a net through buffers and pairs of inverters."""
        found = []
        seen = set()
        frontier = [(net, 0)]
        for _ in range(12):
            following = []
            for current, parity in frontier:
                if current is None or (current, parity) in seen:
                    continue
                seen.add((current, parity))
                for inst, pin in reads.get(current, []):
                    master = masters.get(inst, "")
                    if want(inst, pin) and parity == 0:
                        found.append(inst)
                    elif pin == "A" and master.startswith("sg13g2_buf"):
                        following.append((drives.get((inst, "X")), parity))
                    elif pin == "A" and master.startswith("sg13g2_inv"):
                        following.append((inst_output.get(inst), 1 - parity))
            frontier = following
        return found

    inst_output = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "Y":
                inst_output[inst] = net
    port_reads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_reads.setdefault(net, []).append(pin.replace("\\", ""))
    for net, ports in port_reads.items():
        for port in ports:
            reads.setdefault(net, []).append(("PIN", port))

    visited = set()
    for chain in range(CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        last = None
        ends = False
        while net is not None:
            nexts = reached(net, lambda inst, pin: pin == "SCD")
            if not nexts:
                ends = bool(reached(net, lambda inst, pin: inst == "PIN" and pin == f"scan_out[{chain}]"))
                break
            if len(nexts) > 1:
                faults.append(f"chain {chain} forks after {last}")
                break
            flop = nexts[0]
            if flop in visited:
                faults.append(f"chain {chain} comes back to {flop}")
                break
            visited.add(flop)
            last = flop
            length += 1
            net = drives.get((flop, "Q"))
        if length == 0:
            faults.append(f"chain {chain} has no flops")
        elif not ends:
            faults.append(f"chain {chain} stops at {last} and does not reach scan_out[{chain}]")
        elif re.search(r"sync.*stage_reg\\?\[0\\?\]", last):
            faults.append(f"chain {chain} ends on the synchronizer first stage {last}")
        notes.append(f"chain {chain}: {length} flops")
    missing = flops - visited
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    # Routing layers of the flow
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if (low, high) != SIGNAL_LAYERS:
        faults.append(f"signal routing runs {low} to {high}, not {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    with open(args.report, "w") as report:
        for line in notes:
            report.write(line + "\n")
        for line in faults:
            report.write("FAIL " + line + "\n")
        report.write("floorplan check: " + ("FAIL" if faults else "PASS") + "\n")
    for line in notes + ["FAIL " + f for f in faults]:
        print(line)
    print("floorplan check:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
