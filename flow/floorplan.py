#!/usr/bin/env python3
"""Floorplan of mhd from the synthesized netlist and the LEF views."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 10.08            # core to die, on the site grid
MARGIN_Y = 11.34
UTILIZATION = 0.54
ASPECT = 1.3                # width over height

# Outline, fixed at RTL freeze from the first placed scan netlist (LANES 7, clock gates inferred):
# 804,792 um2 of standard cells and 944,671 um2 of macros at 54% and 1.3:1, snapped to sites and rows.
CORE_WIDTH = 2052.48
CORE_HEIGHT = 1580.04
BAND_DENSITY = 0.65
PIN_CHANNEL = 40.0
NARROW_GAP = 30.0           # gaps under this between macros, or a macro and the core edge, get a soft blockage
ROOT_GATES = ["u_cg_bank", "u_cg_integ", "u_cg_track", "u_cg_coef"]
ROOT_GATE_CELL = "sg13g2_slgcp_1"
ROOT_GATE_WIDTH = 8.16
PLAIN_FLOP = "sg13g2_dfrbp_1"
SCAN_FLOP = "sg13g2_sdfrbp_1"

# Macro rows, north to south. Each entry: wrapper instance, column, pin side after placement.
MACRO_ROWS = [
    ("N", [("u_coef0", "west", "down"), ("u_coef1", "east", "down")]),
    ("M1", [("u_echo", "west", "up"), ("u_track", "east", "down")]),
    ("M2", [("u_int0", "west", "down"), ("u_int1", "east", "down")]),
    ("S", [("u_int2", "west", "up"), ("u_int3", "east", "up")]),
]

# Units by the first level of their instance name, and where they are placed.
# Lanes 0 to 3 sit in band L west and 7 to 4 in band L east.
UNIT_PLACES = [
    (r"u_ingest", "L", "west"),
    (r".*lane\[?_?([0-3])\]?", "L", "west"),
    (r".*lane\[?_?([4-7])\]?", "L", "east"),
    (r"u_echo_read|u_drain|u_scale|u_regs", "L", "spine"),
    (r"u_apb", "N", "spine"),
    (r"u_seq|u_cg_.*|u_\w+_reset_sync|u_coef\d|u_echo|u_int\d|u_track", "D", "spine"),
    (r"u_rotate|u_detect", "D", "west"),
    (r"u_track_unit|u_tracker|u_track_ctrl|u_tracking", "D", "east"),
    (r"u_integrate|u_integ", "I", "west"),
]

PORT_SIDES = [
    (r"core_clk|core_rst_n", "west", "D"),
    (r"s_data|s_valid|s_start", "west", "L"),
    (r"t_data|t_valid|t_ready", "east", "D"),
    (r"pclk|presetn|apb_.*", "north", "spine"),
    (r"scan_en|test_mode|scan_in|scan_out", "south", "spine"),
]


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[name] = (float(width), float(height))
    return sizes


def attribute_units(body, instances):
    """Unit of every cell: a named register's own, else that of the first register whose input cone holds it."""
    pins = {}
    for master, name, conns in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        pins[name.lstrip("\\")] = re.findall(r"\.(\w+)\(([^()]*)\)", conns)
    driver = {}
    inputs = {}
    for name, conns in pins.items():
        ins = []
        for pin, net in conns:
            net = net.strip()
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                driver[net] = name
            else:
                ins.append(net)
        inputs[name] = ins
    unit = {}
    frontier = []
    for master, name in instances:
        parts = re.split(r"[./]", name, maxsplit=1)
        if len(parts) > 1:
            unit[name] = parts[0]
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for net in inputs.get(name, []):
                source = driver.get(net)
                if source and source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following
    return unit


def read_netlist(path, top):
    """Instances of the top module as (master, name), and its ports as (direction, name, width)."""
    text = open(path).read()
    body = re.search(r"module\s+" + re.escape(top) + r"\b(.*?)endmodule", text, re.S).group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    instances = [(master, name.lstrip("\\")) for master, name in instances
                 if master not in ("module", "input", "output", "inout", "wire", "assign")]
    return ports, instances, attribute_units(body, instances)


def unit_of(name, units):
    head = units.get(name)
    if head is None:
        return "top", "D", "spine"
    for pattern, band, side in UNIT_PLACES:
        if re.fullmatch(pattern, head):
            return head, band, side
    return head, None, None


def plan(args):
    sizes = read_lef_sizes(args.lef)
    ports, instances, units = read_netlist(args.netlist, args.top)

    macro_masters = {name for name, (w, h) in sizes.items() if name.startswith("RM_IHPSG13")}
    macros = {}
    cell_area = 0.0
    unit_area = defaultdict(float)
    place_area = defaultdict(float)
    unplaced = defaultdict(float)
    for master, name in instances:
        if master in macro_masters:
            macros[name] = master
            continue
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        width, height = sizes[SCAN_FLOP if master == PLAIN_FLOP else master]
        area = width * height
        cell_area += area
        unit, band, side = unit_of(name, units)
        unit_area[unit] += area
        if band:
            place_area[(band, side)] += area
        else:
            unplaced[unit] += area

    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros.values())
    core_width = CORE_WIDTH
    core_height = CORE_HEIGHT

    def wrapper_macro(wrapper):
        found = [n for n in macros if re.split(r"[./]", n)[0] == wrapper]
        if len(found) != 1:
            sys.exit(f"floorplan: expected one macro under {wrapper}, found {found}")
        return found[0]

    column_width = max(sizes[m][0] for m in macros.values())
    spine = core_width - 2 * column_width
    row_height = {}
    for row, entries in MACRO_ROWS:
        row_height[row] = max(sizes[macros[wrapper_macro(w)]][1] for w, _, _ in entries)

    # Bands: what each needs at the density limit, plus its pin channels. A band spans the
    # columns and the spine, so a unit that outgrows its own side spreads into the spine.
    channels = {"L": 2, "D": 1, "I": 2}
    band_area = defaultdict(float)
    for (band, side), area in place_area.items():
        band_area[band] += area
    need = {}
    for band in ("L", "D", "I"):
        need[band] = band_area[band] / (BAND_DENSITY * core_width) + channels[band] * PIN_CHANNEL
    free = core_height - sum(row_height.values())
    slack = free - sum(need.values())
    band_height = {b: need[b] + slack * need[b] / sum(need.values()) for b in need}
    # Rows are stacked from the south edge on the row grid
    heights = [("S", row_height["S"]), ("I", band_height["I"]), ("M2", row_height["M2"]),
               ("D", band_height["D"]), ("M1", row_height["M1"]), ("L", band_height["L"]),
               ("N", row_height["N"])]
    bottom = {}
    y = 0.0
    for name, height in heights[:-1]:
        bottom[name] = snap(y, ROW_HEIGHT) if name in row_height else y
        y = bottom[name] + height
    bottom["N"] = snap_down(core_height - row_height["N"], ROW_HEIGHT)
    for band, below, above in (("I", "S", "M2"), ("D", "M2", "M1"), ("L", "M1", "N")):
        band_height[band] = bottom[above] - (bottom[below] + row_height[below])
        bottom[band] = bottom[below] + row_height[below]

    placements = []
    for row, entries in MACRO_ROWS:
        for wrapper, column, pins in entries:
            inst = wrapper_macro(wrapper)
            width, height = sizes[macros[inst]]
            x = 0.0 if column == "west" else snap_down(core_width - width, SITE_WIDTH)
            # A macro shorter than its row sits on the row's south edge, but in row N on the core edge.
            y = bottom[row]
            if row == "N" and height < row_height[row]:
                y = snap_down(core_height - height, ROW_HEIGHT)
            placements.append({
                "wrapper": wrapper, "instance": inst, "master": macros[inst], "column": column,
                "row": row, "pins": pins, "x": x, "y": y, "width": width, "height": height,
                "orientation": "MX" if pins == "up" else "R0"})

    # Soft blockages: pin channels, and gaps too narrow for useful placement
    blockages = []
    for macro in placements:
        x0, x1 = macro["x"], macro["x"] + macro["width"]
        if macro["pins"] == "down":
            blockages.append(("channel " + macro["wrapper"], x0, macro["y"] - PIN_CHANNEL, x1, macro["y"]))
        else:
            top = macro["y"] + macro["height"]
            blockages.append(("channel " + macro["wrapper"], x0, top, x1, top + PIN_CHANNEL))
    for column in ("west", "east"):
        stack = sorted((m for m in placements if m["column"] == column), key=lambda m: m["y"])
        tops = [0.0] + [m["y"] + m["height"] for m in stack]
        for index, macro in enumerate(stack):
            gap = macro["y"] - tops[index]
            if 0 < gap < NARROW_GAP:
                blockages.append(("gap below " + macro["wrapper"], macro["x"], tops[index],
                                  macro["x"] + macro["width"], macro["y"]))
        gap = core_height - tops[-1]
        if 0 < gap < NARROW_GAP:
            last = stack[-1]
            blockages.append(("gap above " + last["wrapper"], last["x"], tops[-1],
                              last["x"] + last["width"], core_height))
    blockages = [(n, round(a, 3), round(max(b, 0.0), 3), round(c, 3), round(min(d, core_height), 3))
                 for n, a, b, c, d in blockages]

    # Density of each band after its channels, and of each column's share
    density = {}
    for band in ("L", "D", "I"):
        usable = band_height[band] - channels[band] * PIN_CHANNEL
        density[band] = band_area[band] / max(usable * core_width, 1.0)
        for side in ("west", "east"):
            density[f"{band} {side} alone"] = place_area[(band, side)] / max(usable * column_width, 1.0)
    spine_area = place_area[("N", "spine")]
    density["N spine"] = spine_area / (spine * row_height["N"])

    # Pins
    pin_groups = defaultdict(list)
    for direction, name, width in ports:
        for pattern, edge, band in PORT_SIDES:
            if re.fullmatch(pattern, name):
                bits = [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
                pin_groups[(edge, band)].extend(bits)
                break
        else:
            sys.exit(f"floorplan: no edge for port {name}")
    pins = []
    pin_pitch = 2.0
    for (edge, band), names in sorted(pin_groups.items()):
        if edge in ("west", "east"):
            low = bottom[band] + 10.0
            high = bottom[band] + band_height[band] - 10.0
            if band == "D" and "core_clk" in names:
                names = ["core_clk"] + [n for n in names if n != "core_clk"]
            middle = (low + high) / 2
            start = middle - pin_pitch * (len(names) - 1) / 2
            for index, name in enumerate(names):
                pins.append((name, edge, round(snap(start + index * pin_pitch, 0.42), 3)))
        else:
            middle = core_width / 2
            start = middle - pin_pitch * (len(names) - 1) / 2
            for index, name in enumerate(names):
                pins.append((name, edge, round(snap(start + index * pin_pitch, 0.48), 3)))

    # Root clock gates side by side at the middle of the spine in band D
    gate_y = snap(bottom["D"] + band_height["D"] / 2, ROW_HEIGHT)
    gate_pitch = ROOT_GATE_WIDTH + 2 * SITE_WIDTH
    gate_x = snap_down(core_width / 2 - gate_pitch * len(ROOT_GATES) / 2, SITE_WIDTH)
    root_gates = [(name, round(gate_x + index * gate_pitch, 3), gate_y) for index, name in enumerate(ROOT_GATES)]

    return {
        "root_gates": root_gates,
        "core_width": core_width, "core_height": core_height, "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1), "utilization": (cell_area + macro_area) / (core_width * core_height),
        "spine_width": round(spine, 3), "band_height": {b: round(h, 2) for b, h in band_height.items()},
        "band_bottom": {b: round(v, 2) for b, v in bottom.items()},
        "density": {k: round(v, 3) for k, v in density.items()},
        "unit_area": {k: round(v, 1) for k, v in sorted(unit_area.items())},
        "unplaced_units": {k: round(v, 1) for k, v in sorted(unplaced.items())},
        "macros": placements, "blockages": blockages, "pins": pins,
    }


def write_tcl(result, path):
    lines = ["# mhd floorplan: macros, channels and pins, written by flow/floorplan.py", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("set dbu [$block getDbUnitsPerMicron]")
    lines.append("")
    lines.append("# Macros, found by wrapper name and checked against their master")
    lines.append("proc wrapped_macro {block wrapper master} {")
    lines.append("  foreach inst [$block getInsts] {")
    lines.append("    set name [$inst getName]")
    lines.append("    if {[[$inst getMaster] getName] eq $master && [regexp \"^${wrapper}\\[./\\]\" $name]} {")
    lines.append("      return $name")
    lines.append("    }")
    lines.append("  }")
    lines.append("  error \"no $master under $wrapper\"")
    lines.append("}")
    lines.append("")
    for macro in result["macros"]:
        x = round(MARGIN_X + macro["x"], 3)
        y = round(MARGIN_Y + macro["y"], 3)
        lines.append(f"# {macro['wrapper']}: row {macro['row']}, {macro['column']}, pins {macro['pins']}")
        lines.append(f"place_macro -macro_name [wrapped_macro $block {macro['wrapper']} {macro['master']}] "
                     f"-location {{{x} {y}}} -orientation {macro['orientation']} -exact")
    lines.append("")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }")
    lines.append("}")
    lines.append("")
    lines.append("# Root clock gates, fixed in place before placement")
    lines.append("proc row_orient {block y} {")
    lines.append("  foreach row [$block getRows] {")
    lines.append("    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }")
    lines.append("  }")
    lines.append("  error \"no row at $y\"")
    lines.append("}")
    lines.append("")
    for name, x, y in result["root_gates"]:
        lines.append(f"set gate [$block findInst [wrapped_macro $block {name} {ROOT_GATE_CELL}]]")
        lines.append(f"set y [expr {{int(round({y + MARGIN_Y:.3f} * $dbu))}}]")
        lines.append("$gate setOrient [row_orient $block $y]")
        lines.append(f"$gate setLocation [expr {{int(round({x + MARGIN_X:.3f} * $dbu))}}] $y")
        lines.append("$gate setPlacementStatus FIRM")
    lines.append("")
    lines.append("# Soft blockages: pin channels and narrow gaps")
    for name, x0, y0, x1, y1 in result["blockages"]:
        coords = " ".join(f"[expr {{int({v + m:.3f} * $dbu)}}]"
                          for v, m in ((x0, MARGIN_X), (y0, MARGIN_Y), (x1, MARGIN_X), (y1, MARGIN_Y)))
        lines.append(f"# {name}")
        lines.append(f"[odb::dbBlockage_create $block {coords}] setSoft")
    lines.append("")
    lines.append("# Pins")
    die_width = result["core_width"] + 2 * MARGIN_X
    die_height = result["core_height"] + 2 * MARGIN_Y
    for name, edge, position in result["pins"]:
        if edge == "west":
            layer, location = "Metal3", (0.0, position + MARGIN_Y)
        elif edge == "east":
            layer, location = "Metal3", (die_width, position + MARGIN_Y)
        elif edge == "north":
            layer, location = "Metal4", (position + MARGIN_X, die_height)
        else:
            layer, location = "Metal4", (position + MARGIN_X, 0.0)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{location[0]:.3f} {location[1]:.3f}}} -force_to_die_boundary")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="mhd")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    result = plan(args)
    write_tcl(result, args.tcl)
    width = result["core_width"]
    height = result["core_height"]
    with open(args.mk, "w") as mk:
        mk.write(f"export DIE_AREA = 0 0 {width + 2 * MARGIN_X:.3f} {height + 2 * MARGIN_Y:.3f}\n")
        mk.write(f"export CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {width + MARGIN_X:.3f} {height + MARGIN_Y:.3f}\n")
    json.dump(result, open(args.json, "w"), indent=1)
    print(f"core {width} x {height} um, utilization {result['utilization']:.3f}, "
          f"spine {result['spine_width']} um")
    print("bands " + ", ".join(f"{b} {h} um" for b, h in result["band_height"].items()))
    print("density " + ", ".join(f"{k} {v:.2f}" for k, v in result["density"].items()))
    if result["unplaced_units"]:
        print("units without a band: " + ", ".join(result["unplaced_units"]))


if __name__ == "__main__":
    main()
