#!/usr/bin/env python3
"""Standard-cell Liberty, platform copy against the kit's revision, for the masters of a netlist."""

import argparse
import contextlib
import io
import itertools
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")


# Liberty reader

TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None

    def name(self):
        return self.args[0] if self.args else ""


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)

    root = Group("file", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            if len(stack) > 1:
                stack.pop()
            i += 1
            continue
        if token in ";,{)" or i + 1 >= len(tokens):
            i += 1
            continue
        follower = tokens[i + 1]

        if follower == ":":
            j = i + 2
            value = []
            while j < len(tokens) and tokens[j] not in ";}":
                value.append(unquote(tokens[j]))
                j += 1
            stack[-1].attrs[token] = " ".join(value)
            i = j + 1 if j < len(tokens) and tokens[j] == ";" else j
            continue

        if follower == "(":
            j = i + 2
            args = []
            while j < len(tokens) and tokens[j] != ")":
                if tokens[j] != ",":
                    args.append(unquote(tokens[j]))
                j += 1
            j += 1
            if j < len(tokens) and tokens[j] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                j += 1
            else:
                stack[-1].complex.setdefault(token, []).append(args)
            i = j
            continue

        i += 1

    return root.first("library")


class Library:
    def __init__(self, path):
        self.top = read_liberty(path)
        self.cells = {cell.name(): cell for cell in self.top.find("cell")}
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in self.top.find(kind):
                self.templates[template.name()] = template
        match = re.search(r"([\d.]+)", self.top.attrs.get("revision", ""))
        self.revision = match.group(1) if match else os.path.dirname(path)


# Boolean expressions

EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][\w\[\].]*|[01]|[!'&*|+^()]")
EXPRESSION_KEYS = {"function", "three_state", "state_function", "x_function", "clocked_on",
                   "clocked_on_also", "next_state", "clear", "preset", "enable", "enable_also",
                   "data_in"}


def parse_expression(text):
    # Liberty binds ^ tighter than & and |, and a trailing ' negates like a leading !.
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if peek() is not None:
        raise ValueError(text)
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*[variables(child) for child in node[1:] if isinstance(child, tuple)])


def same_logic(first, second):
    try:
        trees = [parse_expression(first), parse_expression(second)]
    except (ValueError, IndexError):
        return re.sub(r"\s+", "", first) == re.sub(r"\s+", "", second)
    names = sorted(variables(trees[0]) | variables(trees[1]))
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(trees[0], values) != evaluate(trees[1], values):
            return False
    return True


# Pins and logic of one cell

PIN_KEYS = ["direction", "function", "three_state", "state_function", "x_function",
            "internal_node", "clock", "clock_gate_clock_pin", "clock_gate_enable_pin",
            "clock_gate_test_pin", "clock_gate_obs_pin", "clock_gate_out_pin", "signal_type",
            "test_output_only"]
STATE_GROUPS = ["ff", "latch", "ff_bank", "latch_bank", "statetable"]


def logic_facts(cell, prefix=""):
    """Logic of a cell as {(owner, attribute): value}, the owner being a pin, a state group or the cell."""
    facts = {}
    if "clock_gating_integrated_cell" in cell.attrs:
        facts[(prefix + "cell", "clock_gating_integrated_cell")] = cell.attrs["clock_gating_integrated_cell"]
    for pin in cell.find("pin") + cell.find("bus"):
        owner = f"{prefix}pin {pin.name()}"
        for key in PIN_KEYS:
            value = pin.attrs.get(key, "false" if key == "clock" else None)
            if value is None:
                continue
            if key not in EXPRESSION_KEYS and key != "internal_node":
                value = value.lower()
            facts[(owner, key)] = value
    for kind in STATE_GROUPS:
        for group in cell.find(kind):
            owner = f"{prefix}{kind} ({', '.join(group.args)})"
            facts[(owner, "group")] = "present"
            for key, value in group.attrs.items():
                facts[(owner, key)] = " ".join(value.split())
    for test_cell in cell.find("test_cell"):
        facts.update(logic_facts(test_cell, prefix + "test_cell "))
    return facts


def quoted(value):
    return "unset" if value is None else f'"{value}"'


def compare_logic(old_cell, new_cell):
    old_facts = logic_facts(old_cell)
    new_facts = logic_facts(new_cell)
    old_owners = {owner for owner, key in old_facts}
    new_owners = {owner for owner, key in new_facts}
    differences = [f"{owner} dropped" for owner in sorted(old_owners - new_owners)]
    differences += [f"{owner} added" for owner in sorted(new_owners - old_owners)]
    respelled = []
    for owner, key in sorted(set(old_facts) | set(new_facts)):
        if owner not in old_owners or owner not in new_owners:
            continue
        old_value = old_facts.get((owner, key))
        new_value = new_facts.get((owner, key))
        if old_value == new_value:
            continue
        if old_value and new_value and key in EXPRESSION_KEYS and same_logic(old_value, new_value):
            respelled.append((old_value, new_value))
        else:
            differences.append(f"{owner} {key} {quoted(old_value)} became {quoted(new_value)}")
    return differences, respelled


# Netlist

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        instances.append((master, name, dict(CONNECTION.findall(body))))
    return instances


def clock_tree_cells(instances, library):
    drivers = {}
    for index, (master, name, pins) in enumerate(instances):
        cell = library.get(master)
        if cell is None:
            continue
        for pin in cell.find("pin"):
            if pin.attrs.get("direction") == "output" and pins.get(pin.name()):
                drivers[pins[pin.name()]] = index

    pending = []
    for master, name, pins in instances:
        cell = library.get(master)
        # The SRAM macros have no Liberty here, so their clock pins are taken by name.
        if cell is None:
            pending += [net for pin, net in pins.items() if pin.endswith("CLK") and net]
            continue
        for pin in cell.find("pin"):
            if pin.attrs.get("clock") == "true" and pins.get(pin.name()):
                pending.append(pins[pin.name()])

    # walk back through buffers, inverters and clock gates to the port
    tree = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        index = drivers[net]
        master, name, pins = instances[index]
        cell = library[master]
        if re.match(r"sg13g2_(buf|inv)_\d+$", master):
            tree.add(index)
            if pins.get("A"):
                pending.append(pins["A"])
        elif "clock_gating_integrated_cell" in cell.attrs:
            pending += [pins[pin.name()] for pin in cell.find("pin")
                        if pin.attrs.get("clock") == "true" and pins.get(pin.name())]

    return tree


# Table lookup

def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, library, group):
        template = library.templates.get(group.name())
        self.variables = []
        self.indices = []
        for axis in ("1", "2"):
            index = group.complex.get("index_" + axis)
            if index is None and template is not None:
                index = template.complex.get("index_" + axis)
            if index is None:
                break
            variable = template.attrs.get("variable_" + axis, "") if template else ""
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows if len(self.indices) == 2 else [[value] for value in rows[0]]
        if not self.indices:
            self.values = [[rows[0][0]]]

    def point(self, slew, load):
        chosen = []
        for variable, index in zip(self.variables, self.indices):
            target = load if "capacitance" in variable else slew
            chosen.append(min(index, key=lambda value: abs(value - target)))
        return tuple(chosen)

    def at(self, point):
        position = []
        for value, index in zip(point, self.indices):
            j = 0
            while j < len(index) - 2 and value > index[j + 1]:
                j += 1
            if len(index) == 1:
                position.append((0, 0, 0.0))
            else:
                weight = (value - index[j]) / (index[j + 1] - index[j])
                position.append((j, j + 1, weight))
        while len(position) < 2:
            position.append((0, 0, 0.0))
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = position

        def along(row):
            return self.values[row][column_low] * (1 - column_weight) + self.values[row][column_high] * column_weight

        return along(row_low) * (1 - row_weight) + along(row_high) * row_weight


class Figures:
    """Values of one master in two revisions at the same table point."""

    def __init__(self, old_library, new_library, slew, load):
        self.libraries = (old_library, new_library)
        self.slew = slew
        self.load = load
        self.points = set()
        self.index_changes = 0

    def arcs(self, library, master, pin_name, related, types, table_kind):
        cell = library.cells[master]
        found = []
        for pin in cell.find("pin"):
            if pin.name() != pin_name:
                continue
            for timing in pin.find("timing"):
                if related and timing.attrs.get("related_pin") != related:
                    continue
                if timing.attrs.get("timing_type", "combinational") not in types:
                    continue
                for group in timing.find(table_kind):
                    found.append(Table(library, group))
        return found

    def worst(self, master, pin_name, related, types, table_kind):
        """Largest value over the matching arcs in each revision, or None."""
        old_tables = self.arcs(self.libraries[0], master, pin_name, related, types, table_kind)
        new_tables = self.arcs(self.libraries[1], master, pin_name, related, types, table_kind)
        if not old_tables or not new_tables:
            return None
        point = old_tables[0].point(self.slew, self.load)
        self.points.add((table_kind, tuple(zip(old_tables[0].variables, point))))
        for other in old_tables[1:] + new_tables:
            if other.indices != old_tables[0].indices:
                self.index_changes += 1
        return (max(arc.at(point) for arc in old_tables), max(arc.at(point) for arc in new_tables))


# Report layout

def table(headers, rows, left=1):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[k]) for row in cells]) for k, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        parts = []
        for k, value in enumerate(values):
            parts.append(value.ljust(widths[k]) if k < left else value.rjust(widths[k]))
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule, ""])


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def heading(text):
    return f"\n{text}\n{'-' * len(text)}\n"


def ps(value):
    return "-" if value is None else f"{value * 1000:.1f}"


def change(old, new):
    if old is None or new is None:
        return "-"
    return f"{(new - old) * 1000:+.1f}"


def percent(old, new):
    if old is None or new is None or old == 0:
        return "-"
    return f"{(new / old - 1) * 100:+.1f}%"


def femto(value):
    return "-" if value is None else f"{value * 1000:.2f}"


def pair_text(pair):
    return pair[0] if pair[0] == pair[1] else f"{pair[0]} / {pair[1]}"


def corner_headers(run):
    headers = []
    for corner in CORNERS:
        short = corner.split("_")[0]
        headers += [f"{short} {run.old_name}", f"{short} {run.new_name}", "change"]
    return headers


def twin_pin(cell, name):
    return next((pin for pin in cell.find("pin") if pin.name() == name), None)


# Master classes

def master_class(master, cell):
    if cell is None:
        return "unknown"
    if "clock_gating_integrated_cell" in cell.attrs:
        return "clock gate"
    if cell.find("ff") and cell.find("test_cell"):
        return "scan flop"
    if cell.find("ff") or cell.find("latch"):
        return "flop or latch"
    if re.match(r"sg13g2_(buf|inv)_\d+$", master):
        return "buffer" if "_buf_" in master else "inverter"
    if master.startswith("sg13g2_dlygate"):
        return "delay"
    if master.startswith("sg13g2_tie"):
        return "tie"
    return "logic"


def pins_of(cell, direction):
    return [pin for pin in cell.find("pin") if pin.attrs.get("direction") == direction]


def first_value(pairs):
    return [float(value) for value in pairs[0]] if pairs else None


# Library level

LIBRARY_KEYS = ["time_unit", "capacitive_load_unit", "voltage_unit", "current_unit",
                "leakage_power_unit", "pulling_resistance_unit", "nom_process", "nom_voltage",
                "nom_temperature", "default_max_transition", "default_max_capacitance",
                "default_max_fanout", "default_input_pin_cap", "in_place_swap_mode",
                "default_operating_conditions"]


def library_facts(library):
    top = library.top
    facts = dict(top.attrs)
    for key, values in top.complex.items():
        facts[key] = "; ".join(", ".join(args) for args in values)
    for conditions in top.find("operating_conditions"):
        for key, value in conditions.attrs.items():
            facts[f"operating_conditions ({conditions.name()}) {key}"] = value
    for name, template in library.templates.items():
        for key, value in list(template.attrs.items()) + [
                (key, "; ".join(", ".join(args) for args in values))
                for key, values in template.complex.items()]:
            facts[f"{template.kind} ({name}) {key}"] = " ".join(value.split())
    return facts


def print_library(old, new, old_name, new_name):
    print(heading("Library attributes"))
    rows = []
    for key in LIBRARY_KEYS + ["operating_conditions"]:
        row = [key]
        for corner in CORNERS:
            if key == "operating_conditions":
                pair = []
                for library in (old[corner], new[corner]):
                    conditions = library.top.first("operating_conditions")
                    pair.append("{}V {}C".format(conditions.attrs.get("voltage"),
                                                  conditions.attrs.get("temperature"))
                                if conditions else "-")
            else:
                pair = [library_facts(library).get(key, "-") for library in (old[corner], new[corner])]
            row.append(pair_text(pair))
        rows.append(row)
    print(table(["attribute"] + CORNERS, rows, left=4))
    print(f"A single value is the same in both revisions; two are {old_name} / {new_name}.")

    rows = []
    for corner in CORNERS:
        old_facts = library_facts(old[corner])
        new_facts = library_facts(new[corner])
        for key in sorted(set(old_facts) | set(new_facts)):
            if old_facts.get(key) != new_facts.get(key):
                rows.append([corner, key, old_facts.get(key, "-"), new_facts.get(key, "-")])
    print()
    if rows:
        print("Library-level attributes, operating conditions and table templates that differ:")
        print()
        print(table(["corner", "attribute", old_name, new_name], rows, left=4))
    else:
        print("No library-level attribute, operating condition or table template differs.")


# Timing figures

CLOCK_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
LOGIC_ARCS = {"combinational", "combinational_rise", "combinational_fall"}


def sequential_rows(figures, master):
    cell = figures[CORNERS[0]].libraries[0].cells[master]
    clock = next((pin.name() for pin in cell.find("pin") if pin.attrs.get("clock") == "true"), None)
    if clock is None:
        return []
    labels = []
    for pin in pins_of(cell, "input"):
        for check in ("setup", "hold"):
            for edge in ("rise", "fall"):
                labels.append((f"{check} {pin.name()} {edge}", pin.name(), {check + "_rising"},
                               edge + "_constraint"))
    for pin in pins_of(cell, "output"):
        if pin.name().endswith("_N"):
            continue
        for edge in ("rise", "fall"):
            labels.append((f"{clock} to {pin.name()} {edge}", pin.name(), CLOCK_ARCS, "cell_" + edge))

    rows = []
    for label, pin_name, types, kind in labels:
        values = [figures[corner].worst(master, pin_name, clock, types, kind) for corner in CORNERS]
        if all(value is None for value in values):
            continue
        row = [master, label]
        for value in values:
            row += [ps(value[0]), ps(value[1]), change(*value)] if value else ["-", "-", "-"]
        rows.append(row)
    return rows


def logic_rows(figures, master, counts, clock_counts):
    cell = figures.libraries[0].cells[master]
    output = pins_of(cell, "output")[0].name()
    rows = []
    for label, kinds in (("delay", ("cell_rise", "cell_fall")),
                         ("transition", ("rise_transition", "fall_transition"))):
        row = [master, label, counts[master], clock_counts.get(master, "") or ""]
        for kind in kinds:
            value = figures.worst(master, output, None, LOGIC_ARCS, kind)
            row += [ps(value[0]), ps(value[1]), percent(*value)] if value else ["-", "-", "-"]
        rows.append(row)
    return rows


TABLE_KINDS = ["cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint"]


def timing_tables(library, cell):
    tables = {}
    for pin in cell.find("pin"):
        for timing in pin.find("timing"):
            key = (pin.name(), timing.attrs.get("related_pin", ""),
                   timing.attrs.get("timing_type", "combinational"), timing.attrs.get("when", ""))
            occurrence = 0
            while key + (occurrence,) in tables:
                occurrence += 1
            tables[key + (occurrence,)] = {kind: Table(library, group)
                                           for kind in TABLE_KINDS for group in timing.find(kind)[:1]}
    return tables


def table_drift(old_library, new_library, master):
    """Largest difference between the revisions over every timing table of a master."""
    old_tables = timing_tables(old_library, old_library.cells[master])
    new_tables = timing_tables(new_library, new_library.cells[master])
    largest = 0.0
    relative = 0.0
    unmatched = 0
    for key, kinds in old_tables.items():
        for kind, old_table in kinds.items():
            new_table = new_tables.get(key, {}).get(kind)
            if new_table is None or new_table.indices != old_table.indices:
                unmatched += 1
                continue
            for old_row, new_row in zip(old_table.values, new_table.values):
                for old_value, new_value in zip(old_row, new_row):
                    largest = max(largest, abs(new_value - old_value))
                    if abs(old_value) >= 0.01:
                        relative = max(relative, abs(new_value / old_value - 1))
    unmatched += sum(len(kinds) for key, kinds in new_tables.items() if key not in old_tables)
    return largest, relative, unmatched


def pin_capacitance(pin, edge, bound):
    """Pin capacitance of one edge, nominal or as a late (max) or early (min) analysis takes it."""
    pair = first_value(pin.complex.get(edge + "_capacitance_range"))
    if pair and bound != "nominal":
        return pair[1] if bound == "max" else pair[0]
    return float(pin.attrs.get(edge + "_capacitance", pin.attrs.get("capacitance", "0")))


def block_load(instances, library, clock_cells):
    """Input pin capacitance summed over the netlist, rise and fall, early and late."""
    totals = {}
    for index, (master, name, pins) in enumerate(instances):
        cell = library.cells.get(master)
        if cell is None:
            continue
        for pin in pins_of(cell, "input"):
            if not pins.get(pin.name()):
                continue
            groups = ["all"]
            if pin.attrs.get("clock") == "true" or index in clock_cells:
                groups.append("clock")
            for group in groups:
                for edge in ("rise", "fall"):
                    for bound in ("min", "max"):
                        key = (group, edge, bound)
                        totals[key] = totals.get(key, 0.0) + pin_capacitance(pin, edge, bound)
    return totals


# Report sections

def check_masters(run):
    problems = []
    respelled = {}
    for master in run.masters:
        for libraries, revision in ((run.old, run.old_name), (run.new, run.new_name)):
            absent = [corner for corner in CORNERS if master not in libraries[corner].cells]
            if absent:
                problems.append(f"{master}: not in {revision} at {', '.join(absent)}")
        for corner in CORNERS:
            if master not in run.old[corner].cells or master not in run.new[corner].cells:
                continue
            old_cell = run.old[corner].cells[master]
            differences, spellings = compare_logic(old_cell, run.new[corner].cells[master])
            problems += [f"{master}: {corner}: {difference}" for difference in differences]
            for old_text, new_text in spellings:
                respelled.setdefault((old_text, new_text), set()).add(master)

    print(heading("Masters"))
    rows = []
    for master in run.masters:
        mine = [problem for problem in problems if problem.startswith(master + ":")]
        rows.append([master, master_class(master, run.reference.get(master)), run.counts[master],
                     run.clock_counts.get(master, ""), plural(len(mine), "problem") if mine else "same"])
    print(table(["master", "class", "cells", "clock tree", "pins and logic"], rows, left=2))
    print("Clock tree cells are the buffers and inverters met when each clock pin is traced back")
    print("through buffers, inverters and clock gates. The check compares pin names and directions,")
    print("pin functions, the ff, latch and statetable groups, clock and clock-gate pin flags and")
    print("the test_cell view at every corner, and compares expressions by truth table.")
    print()
    if respelled:
        print("Equal logic, spelled differently:")
        print()
        rows = [[f'"{old_text}"', f'"{new_text}"', " ".join(sorted(names))]
                for (old_text, new_text), names in sorted(respelled.items())]
        print(table([run.old_name, run.new_name, "masters"], rows, left=3))
    for problem in problems:
        print(f"PROBLEM {problem}")
    if problems:
        print(f"\nMaster check failed: {plural(len(problems), 'problem')}.")
    else:
        print(f"Master check passed: every master is in {run.new_name} at all three corners "
              "with the same pins and logic.")
    return problems


def print_timing(run, slew, load):
    figures = {corner: Figures(run.old[corner], run.new[corner], slew, load) for corner in CORNERS}
    sequential_table = []
    for master in run.sequential:
        sequential_table += sequential_rows(figures, master)
    logic_tables = {}
    for corner in CORNERS:
        logic_tables[corner] = []
        for master in run.drivers + run.logic:
            logic_tables[corner] += logic_rows(figures[corner], master, run.counts, run.clock_counts)

    print(heading("Table point"))
    points = set()
    for corner in CORNERS:
        points |= figures[corner].points
    kinds = {}
    for kind, point in sorted(points):
        kinds.setdefault(point, []).append(kind)
    rows = []
    for point, names in sorted(kinds.items(), key=lambda item: item[1]):
        rows.append([", ".join(names)] + [f"{variable} {value:g}" for variable, value in point])
    print(table(["tables", "index_1", "index_2"], rows, left=3))
    changed = sum(figures[corner].index_changes for corner in CORNERS)
    print(f"Transitions in ns, capacitance in pF. The targets were {slew:g} ns and {load:g} pF, and each")
    print(f"table is read at its index nearest to them in {run.old_name}. ", end="")
    if changed:
        print(f"{changed} tables of {run.new_name} have other indices and are interpolated bilinearly.")
    else:
        print(f"Every table read has the same indices in {run.new_name}.")
    print("Where a pin has several arcs of one kind (conditional arcs with when), the largest")
    print("value is given. Times are in ps.")

    print(heading("Sequential cells"))
    print(table(["master", "figure"] + corner_headers(run), sequential_table, left=2))

    for corner in CORNERS:
        print(heading(f"Buffers, inverters, delay cells and logic at {corner}"))
        headers = ["master", "figure", "cells", "clock tree"]
        for edge in ("rise", "fall"):
            headers += [f"{edge} {run.old_name}", f"{edge} {run.new_name}", "change"]
        print(table(headers, logic_tables[corner], left=2))
    print("Delay and transition are the largest over the input-to-output arcs of each master.")

    # whole tables
    print(heading("Largest change anywhere in the timing tables"))
    rows = []
    overall = {corner: [0.0, 0.0] for corner in CORNERS}
    unmatched = 0
    for master in run.masters:
        row = [master]
        for corner in CORNERS:
            largest, relative, missing = table_drift(run.old[corner], run.new[corner], master)
            unmatched += missing
            overall[corner] = [max(overall[corner][0], largest), max(overall[corner][1], relative)]
            row += [f"{largest * 1000:.2f}", f"{relative * 100:.2f}%"]
        if master in run.chosen:
            rows.append(row)
    row = ["every master used"]
    for corner in CORNERS:
        row += [f"{overall[corner][0] * 1000:.2f}", f"{overall[corner][1] * 100:.2f}%"]
    rows.append(row)
    headers = ["master"]
    for corner in CORNERS:
        headers += [f"{corner.split('_')[0]} ps", f"{corner.split('_')[0]} relative"]
    print(table(headers, rows, left=1))
    print("Every delay, transition and constraint table entry of each master, paired by pin, related")
    print("pin, timing type and condition. The relative column leaves out entries below 10 ps.")
    if unmatched:
        print(f"{unmatched} tables could not be paired or have other indices and are left out.")
    else:
        print("Every table pairs up with the same indices.")


def print_capacitance(run):
    for corner in CORNERS:
        print(heading(f"Input capacitance at {corner}"))
        rows = []
        single = True
        for master in run.chosen:
            new_cell = run.new[corner].cells[master]
            for pin in pins_of(run.old[corner].cells[master], "input"):
                twin = twin_pin(new_cell, pin.name())
                row = [master, pin.name(), femto(float(pin.attrs.get("capacitance", "nan"))),
                       femto(float(twin.attrs.get("capacitance", "nan")))]
                for edge in ("rise", "fall"):
                    pair = first_value(pin.complex.get(edge + "_capacitance_range"))
                    if pair and abs(pair[1] - pair[0]) > 1e-9:
                        single = False
                    nominal = pin_capacitance(pin, edge, "nominal")
                    low = pin_capacitance(twin, edge, "min")
                    high = pin_capacitance(twin, edge, "max")
                    row += [f"{femto(low)} to {femto(high)}",
                            f"{round((low / nominal - 1) * 100):+d}/{round((high / nominal - 1) * 100):+d}%"]
                rows.append(row)
        print(table(["master", "pin", run.old_name, run.new_name, f"{run.new_name} rise range", "against",
                     f"{run.new_name} fall range", "against"], rows, left=2))
        if single:
            print(f"In {run.old_name} every rise and fall capacitance range of these pins is one value,")
            print("equal to rise_capacitance or fall_capacitance.")
    print(f"Capacitances are in fF. The columns headed against give each end of the {run.new_name} range")
    print(f"against the {run.old_name} rise_capacitance or fall_capacitance of the pin.")

    print(heading("Pin load of the netlist"))
    rows = []
    for corner in CORNERS:
        old_load = block_load(run.instances, run.old[corner], run.clock_cells)
        new_load = block_load(run.instances, run.new[corner], run.clock_cells)
        for group, label in (("all", "every input pin"), ("clock", "clock network")):
            row = [corner, label]
            for edge in ("rise", "fall"):
                before = old_load[(group, edge, "max")]
                early = new_load[(group, edge, "min")]
                late = new_load[(group, edge, "max")]
                row += [f"{before:.2f}", f"{early:.2f}", f"{late:.2f}",
                        f"{(early / before - 1) * 100:+.1f}/{(late / before - 1) * 100:+.1f}%"]
            rows.append(row)
    headers = ["corner", "pins"]
    for edge in ("rise", "fall"):
        headers += [f"{edge} {run.old_name}", "early", "late", "change"]
    print(table(headers, rows, left=2))
    print("Input pin capacitance in pF, summed over the connected input pins of the standard cells.")
    print("The clock network is the clock pins and the inputs of the clock tree cells. Early and late")
    print(f"take the low and high end of each {run.new_name} range, as an analysis that reads the ranges")
    print("does for hold and setup. Without ranges both are the rise or fall capacitance.")


def print_limits(run):
    print(heading("Limits"))
    rows = []
    for master in run.chosen:
        for output in pins_of(run.old[CORNERS[0]].cells[master], "output"):
            row = [master, output.name()]
            for corner in CORNERS:
                limits = [twin_pin(libraries[corner].cells[master], output.name()).attrs.get("max_capacitance", "-")
                          for libraries in (run.old, run.new)]
                row.append(pair_text(limits))
            for corner in CORNERS:
                limits = []
                for libraries in (run.old, run.new):
                    inputs = pins_of(libraries[corner].cells[master], "input")
                    limits.append(" ".join(sorted({pin.attrs.get("max_transition", "default") for pin in inputs})))
                row.append(pair_text(limits))
            rows.append(row)
    headers = ["master", "output"] + [f"max_cap {corner.split('_')[0]}" for corner in CORNERS]
    headers += [f"max_tran {corner.split('_')[0]}" for corner in CORNERS]
    print(table(headers, rows, left=2))
    print("max_capacitance of each output pin in pF and max_transition of the input pins in ns.")
    print(f"A single value is the same in both revisions, two are {run.old_name} / {run.new_name}.")
    print("The library defaults are in the attribute table above.")


def print_footprints(run):
    print(heading("Footprints"))
    groups = []
    for libraries in (run.old, run.new):
        members = {}
        for name, cell in libraries[CORNERS[0]].cells.items():
            members.setdefault(cell.attrs.get("cell_footprint", ""), []).append(name)
        groups.append(members)
    rows = []
    varies = set()
    renamed = 0
    regrouped = []
    for master in run.chosen + [master for master in run.masters if master not in run.chosen]:
        footprints = []
        peers = []
        for libraries, members in zip((run.old, run.new), groups):
            found = {libraries[corner].cells[master].attrs.get("cell_footprint", "-") for corner in CORNERS}
            if len(found) > 1:
                varies.add(master)
            footprint = libraries[CORNERS[0]].cells[master].attrs.get("cell_footprint", "-")
            footprints.append(footprint)
            peers.append(sorted((name.replace("sg13g2_", "") for name in members.get(footprint, [])
                                 if name != master), key=lambda name: (len(name), name)))
        renamed += footprints[0] != footprints[1]
        if peers[0] != peers[1]:
            regrouped.append(master)
        rows.append([master] + footprints + [" ".join(peers[0]) or "none", " ".join(peers[1]) or "none"])
    headers = ["master", run.old_name, run.new_name, f"shared in {run.old_name}", f"shared in {run.new_name}"]
    print(table(headers, rows, left=5))
    print(f"{renamed} of the {len(run.masters)} masters have a new footprint name.", end=" ")
    if regrouped:
        print(f"The footprint group changes for {' '.join(regrouped)}.")
    else:
        print("No footprint group changes.")
    print("Both revisions set in_place_swap_mode to match_footprint, so sizing may swap a master only")
    print("for one that shares its footprint (the last two columns).")
    if varies:
        print(f"Footprints differ between corners for {' '.join(sorted(varies))}.")


def print_leakage(run):
    print(heading("Leakage"))
    rows = []
    totals = {corner: [0.0, 0.0] for corner in CORNERS}
    for master in run.masters:
        row = [master, run.counts[master]]
        for corner in CORNERS:
            pair = [float(libraries[corner].cells[master].attrs.get("cell_leakage_power", "0"))
                    for libraries in (run.old, run.new)]
            totals[corner][0] += pair[0] * run.counts[master]
            totals[corner][1] += pair[1] * run.counts[master]
            row += [f"{pair[0]:.1f}", f"{pair[1]:.1f}", percent(*pair)]
        if master in run.chosen:
            rows.append(row)
    row = ["netlist, nW", sum(run.counts.values())]
    for corner in CORNERS:
        before, after = totals[corner]
        row += [f"{before / 1000:.1f}", f"{after / 1000:.1f}", percent(before, after)]
    rows.append(row)
    print(table(["master", "cells"] + corner_headers(run), rows, left=1))
    print("cell_leakage_power per cell in pW. The last row sums every instance of every master, in nW.")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist, Verilog")
    parser.add_argument("--old", default=os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lib"),
                        help="folder of the Liberty files in use")
    parser.add_argument("--new", default=os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"),
                        help="folder of the Liberty files to move to")
    parser.add_argument("--slew", type=float, default=0.1, help="target input transition, ns")
    parser.add_argument("--load", type=float, default=0.005, help="target output load, pF")
    parser.add_argument("--logic", type=int, default=8, help="most used logic masters shown")
    return parser.parse_args()


def main(args):
    run = argparse.Namespace()

    # both revisions at three corners
    run.old = {}
    run.new = {}
    for corner in CORNERS:
        run.old[corner] = Library(os.path.join(args.old, f"sg13g2_stdcell_{corner}.lib"))
        run.new[corner] = Library(os.path.join(args.new, f"sg13g2_stdcell_{corner}.lib"))
    run.old_name = run.old[CORNERS[0]].revision
    run.new_name = run.new[CORNERS[0]].revision
    run.reference = dict(run.new[CORNERS[0]].cells)
    run.reference.update(run.old[CORNERS[0]].cells)

    # instances per master
    run.instances = read_netlist(args.netlist)
    run.counts = {}
    macros = 0
    for master, name, pins in run.instances:
        if master.startswith("RM_IHPSG13_"):
            macros += 1
        else:
            run.counts[master] = run.counts.get(master, 0) + 1
    run.masters = sorted(run.counts, key=lambda master: (-run.counts[master], master))
    run.clock_cells = clock_tree_cells(run.instances, run.reference)
    run.clock_counts = {}
    for index in run.clock_cells:
        master = run.instances[index][0]
        run.clock_counts[master] = run.clock_counts.get(master, 0) + 1

    title = f"Standard-cell Liberty {run.old_name} against {run.new_name}"
    print(f"{title}\n{'=' * len(title)}\n")
    rows = [["netlist", args.netlist],
            [run.old_name, os.path.join(args.old, "sg13g2_stdcell_<corner>.lib")],
            [run.new_name, os.path.join(args.new, "sg13g2_stdcell_<corner>.lib")]]
    print(table(["input", "path"], rows, left=2))
    print(f"The netlist holds {sum(run.counts.values())} standard cells of {len(run.masters)} masters "
          f"and {macros} SRAM macros, which are left out.")

    if check_masters(run):
        return 1
    print_library(run.old, run.new, run.old_name, run.new_name)

    # masters for the figures
    classes = {master: master_class(master, run.reference[master]) for master in run.masters}
    run.sequential = [master for master in run.masters
                      if classes[master] in ("scan flop", "flop or latch", "clock gate")]
    drivers = [master for master in run.masters if classes[master] in ("buffer", "inverter", "delay")]
    run.drivers = sorted(drivers, key=lambda master: (classes[master], int(re.findall(r"\d+", master)[-1]), master))
    run.logic = [master for master in run.masters if classes[master] == "logic"][:args.logic]
    run.chosen = run.sequential + run.drivers + run.logic

    print_timing(run, args.slew, args.load)
    print_capacitance(run)
    print_limits(run)
    print_footprints(run)
    print_leakage(run)
    return 0


if __name__ == "__main__":
    arguments = parse_arguments()
    report = io.StringIO()
    try:
        with contextlib.redirect_stdout(report):
            status = main(arguments)
    finally:
        sys.stdout.write(re.sub(r"\n{3,}", "\n\n", report.getvalue()))
    sys.exit(status)
