#!/usr/bin/env python3
"""Registers at the coefficient memories' pins and at t_data: no asynchronous reset."""

import argparse
import json
import re
import sys
from collections import defaultdict

MEMORY = "RM_IHPSG13_1P_64x64_c2_bm_bist"
MEMORY_COUNT = 2
MEMORY_PINS = ("A_ADDR", "A_BM", "A_DIN", "A_MEN", "A_WEN", "A_REN")
ENABLES = ("A_MEN", "A_WEN", "A_REN")
OUTPUT = "t_data"
OUTPUT_WIDTH = 64
CORE_RESET = "core_rst_n"
TEST_OFF = {"scan_en": 0, "test_mode": 0}
X = None


class CheckError(Exception):
    pass


# Boolean functions
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_.\[\]]*)|([01])\b|(\S))")


def parse_expression(text):
    """Tree of a Liberty function: ! and ' invert, then ^, then & * or juxtaposition, then | +."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found or found.end() == position:
            break
        name, constant, symbol = found.groups()
        if symbol is not None and symbol not in "!'&*|+^()":
            raise CheckError(f"cannot parse function {text!r}: unexpected {symbol!r}")
        tokens.append(("name", name) if name else ("const", int(constant)) if constant else ("op", symbol))
        position = found.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))

    def operand():
        token = take()
        if token == ("op", "!"):
            tree = ("not", operand())
        elif token == ("op", "("):
            tree = either()
            if take() != ("op", ")"):
                raise CheckError(f"cannot parse function {text!r}: unbalanced parentheses")
        elif token[0] == "name":
            tree = ("var", token[1])
        elif token[0] == "const":
            tree = ("const", token[1])
        else:
            raise CheckError(f"cannot parse function {text!r}: operand expected")
        while peek() == ("op", "'"):
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        terms = [operand()]
        while peek() == ("op", "^"):
            take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def both():
        terms = [exclusive()]
        while True:
            if peek() in (("op", "&"), ("op", "*")):
                take()
            elif not starts_operand(peek()):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [both()]
        while peek() in (("op", "|"), ("op", "+")):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    if not tokens:
        raise CheckError(f"cannot parse function {text!r}: empty")
    tree = either()
    if index != len(tokens):
        raise CheckError(f"cannot parse function {text!r}: unexpected {tokens[index][1]!r}")
    return tree


def variables(tree, found):
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    return found


def boolean(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - boolean(tree[1], values)
    results = [boolean(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


class Function:
    """A function of named inputs as a truth table, evaluated in 0/1/X."""

    def __init__(self, text):
        self.text = text
        tree = parse_expression(text)
        self.inputs = variables(tree, [])
        if len(self.inputs) > 12:
            raise CheckError(f"function {text!r} has too many inputs")
        self.table = 0
        for index in range(1 << len(self.inputs)):
            values = {name: index >> bit & 1 for bit, name in enumerate(self.inputs)}
            self.table |= boolean(tree, values) << index

    def single(self):
        """'buffer' or 'inverter' for a function of one input, else None."""
        if len(self.inputs) == 1 and self.table in (1, 2):
            return "buffer" if self.table == 2 else "inverter"
        return None

    def __call__(self, values):
        index = 0
        unknown = []
        for bit, value in enumerate(values):
            if value is X:
                unknown.append(bit)
            elif value:
                index |= 1 << bit
        if not unknown:
            return self.table >> index & 1
        seen = set()
        for choice in range(1 << len(unknown)):
            filled = index
            for position, bit in enumerate(unknown):
                if choice >> position & 1:
                    filled |= 1 << bit
            seen.add(self.table >> filled & 1)
            if len(seen) == 2:
                return X
        return seen.pop()


# Cell models
class Gate:
    def __init__(self, function, high_z=None):
        self.function = function
        self.high_z = high_z
        self.inputs = list(function.inputs) + [name for name in (high_z.inputs if high_z else [])
                                               if name not in function.inputs]

    def evaluate(self, values):
        named = dict(zip(self.inputs, values))
        if self.high_z is not None and self.high_z([named[name] for name in self.high_z.inputs]) != 0:
            return X
        return self.function([named[name] for name in self.function.inputs])


class Model:
    """kind: gate (outputs are Gates), flop, leaf (outputs of unknown value) or none."""

    def __init__(self, name, kind, outputs, what=""):
        self.name = name
        self.kind = kind
        self.outputs = outputs
        self.what = what
        self.controls = []      # (clear | preset | load, Function over pins)
        self.load_data = None
        self.next_state = None  # Function over pins and STATE
        self.clock = None
        self.both_set = X


STATE = "IQ"

YOSYS_GATES = {
    "$_BUF_": "A", "$_NOT_": "!A", "$_AND_": "A*B", "$_NAND_": "!(A*B)", "$_OR_": "A+B",
    "$_NOR_": "!(A+B)", "$_XOR_": "A^B", "$_XNOR_": "!(A^B)", "$_ANDNOT_": "A*!B",
    "$_ORNOT_": "A+!B", "$_MUX_": "(!S*A)+(S*B)", "$_NMUX_": "!((!S*A)+(S*B))",
    "$_AOI3_": "!((A*B)+C)", "$_OAI3_": "!((A+B)*C)", "$_AOI4_": "!((A*B)+(C*D))",
    "$_OAI4_": "!((A+B)*(C+D))",
    "$_MUX4_": "(!T*!S*A)+(!T*S*B)+(T*!S*C)+(T*S*D)",
}
YOSYS_FLOP = re.compile(r"\$_(FF|DFF|DFFE|DFFSR|DFFSRE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE)_([NP01]*)_$")
YOSYS_LATCH = re.compile(r"\$_(DLATCH|DLATCHSR|SR)_[NP01]+_$")
YOSYS_SILENT = {"$scopeinfo"}


def active(pin, polarity):
    return pin if polarity == "P" else f"!{pin}"


def yosys_model(name):
    if name in YOSYS_GATES:
        return Model(name, "gate", {"Y": Gate(Function(YOSYS_GATES[name]))})
    if name == "$_TBUF_":
        return Model(name, "gate", {"Y": Gate(Function("A"), Function("!E"))})
    if name in YOSYS_SILENT:
        return Model(name, "none", {})
    if YOSYS_LATCH.match(name):
        return Model(name, "leaf", {"Q": None}, "latch")
    found = YOSYS_FLOP.match(name)
    if name == "$_FF_":
        family, flags = "FF", ""
    elif found:
        family, flags = found.groups()
    else:
        return None
    model = Model(name, "flop", {"Q": False})
    model.clock = None if family == "FF" else "C"
    shapes = {"FF": 0, "DFF": 1, "DFFE": 2, "DFFSR": 3, "DFFSRE": 4, "SDFF": 3, "SDFFE": 4,
              "SDFFCE": 4, "ALDFF": 2, "ALDFFE": 3}
    if family == "DFF" and len(flags) == 3:
        family = "DFF_RESET"
    elif family == "DFFE" and len(flags) == 4:
        family = "DFFE_RESET"
    elif len(flags) != shapes[family]:
        return None
    hold = f"({STATE})"
    data = "D"
    if family in ("DFFE", "DFFSRE", "ALDFFE", "DFFE_RESET"):
        enable = active("E", flags[-1])
        data = f"(({enable})*D)+(!({enable})*{hold})"
    if family in ("DFF_RESET", "DFFE_RESET"):
        kind = "clear" if flags[2] == "0" else "preset"
        model.controls.append((kind, Function(active("R", flags[1]))))
    elif family in ("DFFSR", "DFFSRE"):
        model.controls.append(("clear", Function(active("R", flags[2]))))
        model.controls.append(("preset", Function(active("S", flags[1]))))
        model.both_set = 0
    elif family in ("ALDFF", "ALDFFE"):
        model.controls.append(("load", Function(active("L", flags[1]))))
        model.load_data = "AD"
    elif family in ("SDFF", "SDFFE", "SDFFCE"):
        reset = active("R", flags[1])
        value = flags[2]
        if family == "SDFFCE":
            enable = active("E", flags[3])
            data = f"(({enable})*((({reset})*{value})+(!({reset})*D)))+(!({enable})*{hold})"
        elif family == "SDFFE":
            enable = active("E", flags[3])
            data = f"(({reset})*{value})+(!({reset})*((({enable})*D)+(!({enable})*{hold})))"
        else:
            data = f"(({reset})*{value})+(!({reset})*D)"
    model.next_state = Function(data)
    return model


# Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            # The SRAM files leave out some semicolons, so a value ends where the next
            # statement starts as well as at a semicolon.
            end = index + 3
            while (end < count and tokens[end] not in (";", "}") and
                   (end + 1 >= count or tokens[end + 1] not in (":", "("))):
                end += 1
            stack[-1].attributes[token] = unquote(" ".join(tokens[index + 2:end]))
            index = end
        elif following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            if end == count:
                raise CheckError(f"{path}: unclosed parenthesis after {token}")
            arguments = [unquote("".join(part).strip()) for part in
                         split_commas(tokens[index + 2:end])]
            index = end + 1
            if index < count and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
        else:
            raise CheckError(f"{path}: cannot read Liberty near {token!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


def split_commas(tokens):
    parts = [[]]
    for token in tokens:
        if token == ",":
            parts.append([])
        else:
            parts[-1].append(token)
    return parts


def liberty_pins(cell):
    """Pin name -> its group, with bus members under the bus's name."""
    pins = {}
    for group in cell.groups:
        if group.kind in ("pin", "bus"):
            for name in group.arguments:
                pins[name] = group
    return pins


def liberty_model(cell):
    name = cell.arguments[0]
    pins = liberty_pins(cell)
    outputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "output"]
    if not outputs:
        return Model(name, "none", {})
    flops = cell.children("ff")
    if flops:
        return liberty_flop(name, cell, pins, outputs, flops[0])
    if cell.children("latch") or cell.children("statetable") or cell.children("memory"):
        what = ("latch" if cell.children("latch") else "clock gate" if cell.children("statetable")
                else "macro")
        return Model(name, "leaf", {pin: None for pin in outputs}, what)
    gates = {}
    for pin in outputs:
        group = pins[pin]
        text = group.attributes.get("function")
        if text is None:
            return Model(name, "leaf", {pin: None for pin in outputs}, "cell without function")
        function = Function(text)
        high_z = group.attributes.get("three_state")
        gates[pin] = Gate(function, Function(high_z) if high_z else None)
    return Model(name, "gate", gates)


def liberty_flop(name, cell, pins, outputs, flop):
    state, inverse = (flop.arguments + ["", ""])[:2]
    model = Model(name, "flop", {})
    clock = Function(flop.attributes.get("clocked_on", "0"))
    model.clock = clock.inputs[0] if len(clock.inputs) == 1 else None
    for pin in outputs:
        text = pins[pin].attributes.get("function", "").strip()
        tree = parse_expression(text) if text else None
        if tree == ("var", state):
            model.outputs[pin] = False
        elif tree in (("var", inverse), ("not", ("var", state))):
            model.outputs[pin] = True
        else:
            raise CheckError(f"{name}: output {pin} is neither state nor its inverse ({text!r})")
    for kind in ("clear", "preset"):
        if kind in flop.attributes:
            model.controls.append((kind, Function(flop.attributes[kind])))
    both = flop.attributes.get("clear_preset_var1", "X")
    model.both_set = {"L": 0, "H": 1}.get(both, X)
    functional = flop
    for test in cell.children("test_cell"):
        if test.children("ff"):
            functional = test.children("ff")[0]
    text = functional.attributes.get("next_state")
    if text is None:
        raise CheckError(f"{name}: flop without next_state")
    model.next_state = Function(re.sub(rf"\b{re.escape(functional.arguments[0])}\b", STATE, text))
    return model


class Library:
    def __init__(self, paths):
        self.models = {}
        for path in paths:
            root = read_liberty(path)
            for library in root.children("library"):
                for cell in library.children("cell"):
                    if cell.arguments:
                        self.models[cell.arguments[0]] = liberty_model(cell)
            if not root.children("library"):
                raise CheckError(f"{path}: no library group")

    def model(self, name):
        if name not in self.models:
            self.models[name] = yosys_model(name)
        return self.models[name]


# Netlist
class Cell:
    def __init__(self, name, kind, connections, model, hidden):
        self.name = name
        self.type = kind
        self.connections = connections
        self.model = model
        self.hidden = hidden

    def bit(self, pin):
        bits = self.connections.get(pin)
        return bits[0] if bits else "x"


class Design:
    def __init__(self, path, top, library):
        try:
            with open(path) as stream:
                data = json.load(stream)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        except ValueError as error:
            raise CheckError(f"{path} is not JSON: {error}")
        module = data.get("modules", {}).get(top)
        if module is None:
            raise CheckError(f"{path}: no module {top}")

        # Ports
        self.ports = {}
        self.port_of = {}
        self.driver = {}
        for name, port in module.get("ports", {}).items():
            bits = port["bits"]
            indices = bit_indices(port, len(bits))
            self.ports[name] = (port["direction"], bits, indices)
            for bit, index in zip(bits, indices):
                label = name if index is None else f"{name}[{index}]"
                if isinstance(bit, int):
                    self.port_of.setdefault(bit, label)
                    if port["direction"] == "input":
                        self.driver[bit] = ("port", label)

        # Cells
        self.cells = {}
        self.loads = defaultdict(list)
        unknown = set()
        self.multiple = set()
        for name, cell in module.get("cells", {}).items():
            model = library.model(cell["type"])
            if model is None:
                unknown.add(cell["type"])
                continue
            connections = cell.get("connections", {})
            entry = Cell(name, cell["type"], connections, model, name.startswith("$"))
            self.cells[name] = entry
            directions = cell.get("port_directions", {})
            for pin, bits in connections.items():
                output = pin in model.outputs or (model.kind == "leaf" and directions.get(pin) == "output")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if output:
                        if bit in self.driver:
                            self.multiple.add(bit)
                        self.driver[bit] = ("cell", entry, pin, index)
                    else:
                        self.loads[bit].append((entry, pin))
        if unknown:
            raise CheckError("cell types without a model: " + ", ".join(sorted(unknown)))

        # Net names, public ones first
        self.names = {}
        for name, net in sorted(module.get("netnames", {}).items(),
                                key=lambda item: (item[1].get("hide_name", 0), item[0].startswith("$"),
                                                  len(item[0]), item[0])):
            bits = net["bits"]
            indices = bit_indices(net, len(bits))
            for bit, index in zip(bits, indices):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if index is None else f"{name}[{index}]"

    def name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        return self.port_of.get(bit) or self.names.get(bit, f"net {bit}")

    def register_name(self, cell):
        if cell.hidden:
            for pin in cell.model.outputs:
                if pin in cell.connections:
                    return self.name(cell.bit(pin))
        return cell.name


def bit_indices(entry, width):
    if width == 1 and "offset" not in entry and "upto" not in entry:
        return [None]
    offset = entry.get("offset", 0)
    if entry.get("upto"):
        return [offset + width - 1 - position for position in range(width)]
    return [offset + position for position in range(width)]


# Tracing
def trace(design, bit):
    """The driver behind buffers and inverters: (kind, detail, inverted, path, tie cell)."""
    inverted = False
    path = []
    seen = set()
    while True:
        if not isinstance(bit, int):
            return ("constant", invert({"0": 0, "1": 1}.get(bit, X), inverted), inverted, path, None)
        if bit in seen:
            return ("loop", design.name(bit), inverted, path, None)
        seen.add(bit)
        if bit in design.multiple:
            return ("several drivers", design.name(bit), inverted, path, None)
        driver = design.driver.get(bit)
        if driver is None:
            return ("undriven", design.name(bit), inverted, path, None)
        if driver[0] == "port":
            return ("port", driver[1], inverted, path, None)
        _, cell, pin, _ = driver
        model = cell.model
        if model.kind == "flop":
            return ("register", cell, inverted ^ model.outputs[pin], path, None)
        if model.kind == "gate":
            gate = model.outputs[pin]
            if not gate.inputs:
                return ("constant", invert(gate.evaluate([]), inverted), inverted, path, cell)
            kind = gate.function.single() if gate.high_z is None else None
            if kind:
                path.append(cell)
                inverted ^= kind == "inverter"
                bit = cell.bit(gate.inputs[0])
                continue
            return ("gate", cell, inverted, path, None)
        return (model.what or model.kind, cell, inverted, path, None)


def cell_text(cell):
    return cell.type if cell.hidden else f"{cell.name} ({cell.type})"


def describe(design, found):
    kind, detail = found[0], found[1]
    if isinstance(detail, Cell):
        return f"{kind} {design.register_name(detail)} ({detail.type})"
    if kind == "constant":
        return f"constant {value_text(detail)}" + (f" from tie {cell_text(found[4])}" if found[4] else "")
    return f"{kind} {detail}"


# Evaluation
class Evaluator:
    """Memoized 0/1/X values of nets, iterative, with X on a combinational loop."""

    def __init__(self, design, ports, state):
        self.design = design
        self.ports = ports
        self.state = state
        self.memo = {}
        self.nodes = {}

    def node(self, key):
        if key in self.nodes:
            return self.nodes[key]
        node = self.build(key)
        self.nodes[key] = node
        return node

    def build(self, key):
        if isinstance(key, tuple):
            return self.state(self, key[1])
        if not isinstance(key, int):
            return (), {"0": 0, "1": 1}.get(key, X)
        if key in self.design.multiple:
            return (), X
        driver = self.design.driver.get(key)
        if driver is None:
            return (), X
        if driver[0] == "port":
            return (), self.ports.get(driver[1], X)
        _, cell, pin, _ = driver
        model = cell.model
        if model.kind == "gate":
            gate = model.outputs[pin]
            return [cell.bit(name) for name in gate.inputs], gate.evaluate
        if model.kind == "flop":
            inverted = model.outputs[pin]
            return [("state", cell)], lambda values: invert(values[0], inverted)
        return (), X

    def value(self, key):
        memo = self.memo
        if key in memo:
            return memo[key]
        pending = set()
        stack = [key]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            inputs, result = self.node(top)
            if not callable(result):
                memo[top] = result
                stack.pop()
                continue
            pending.add(top)
            waiting = [item for item in inputs if item not in memo and item not in pending]
            if waiting:
                stack.extend(waiting)
                continue
            memo[top] = result([memo.get(item, X) for item in inputs])
            pending.discard(top)
            stack.pop()
        return memo[key]

    def pins(self, cell, names):
        return [("state", cell) if name == STATE else cell.bit(name) for name in names]

    def function(self, cell, function):
        return function([self.value(item) for item in self.pins(cell, function.inputs)])


def invert(value, inverted):
    return value if value is X or not inverted else 1 - value


def unknown_state(evaluator, cell):
    return (), X


def reset_state(core_cleared):
    """State of a register as a core reset holds it: its reset value if the reset reaches
    core_rst_n and asserts, else X."""

    def state(evaluator, cell):
        if cell.name not in core_cleared:
            return (), X
        model = cell.model
        parts = []
        for _, function in model.controls:
            parts.append((function, evaluator.pins(cell, function.inputs)))
        data = [cell.bit(model.load_data)] if model.load_data else []
        inputs = [item for _, items in parts for item in items] + data

        def result(values):
            position = 0
            asserted = {}
            for (kind, _), (function, items) in zip(model.controls, parts):
                asserted[kind] = function(values[position:position + len(items)])
                position += len(items)
            if X in asserted.values():
                return X
            if asserted.get("load"):
                return values[-1]
            if asserted.get("clear") and asserted.get("preset"):
                return model.both_set
            if asserted.get("clear"):
                return 0
            if asserted.get("preset"):
                return 1
            return X

        return inputs, result

    return state


def port_values(design, values):
    found = {}
    for name, value in values.items():
        if name not in design.ports:
            raise CheckError(f"no port {name}")
        for bit, index in zip(design.ports[name][1], design.ports[name][2]):
            found[name if index is None else f"{name}[{index}]"] = value
    return found


def forward_cone(design, start):
    """Bits reached from start through combinational cells."""
    reached = set(start)
    frontier = list(start)
    while frontier:
        bit = frontier.pop()
        for cell, pin in design.loads.get(bit, ()):
            if cell.model.kind != "gate":
                continue
            for output, gate in cell.model.outputs.items():
                if pin not in gate.inputs:
                    continue
                for target in cell.connections.get(output, ()):
                    if isinstance(target, int) and target not in reached:
                        reached.add(target)
                        frontier.append(target)
    return reached


def backward_ports(design, bit, cache):
    """Input ports in the combinational cone of a bit."""
    if bit in cache:
        return cache[bit]
    found = set()
    seen = set()
    frontier = [bit]
    while frontier:
        item = frontier.pop()
        if not isinstance(item, int) or item in seen:
            continue
        seen.add(item)
        driver = design.driver.get(item)
        if driver is None:
            continue
        if driver[0] == "port":
            found.add(driver[1])
            continue
        _, cell, pin, _ = driver
        if cell.model.kind == "gate":
            frontier.extend(cell.bit(name) for name in cell.model.outputs[pin].inputs)
    cache[bit] = found
    return found


# Report
def ranges(indices):
    indices = sorted(set(indices))
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ",".join(str(low) if low == high else f"{high}:{low}" for low, high in reversed(spans))


def endpoint_text(endpoints):
    groups = defaultdict(list)
    for owner, pin, index in endpoints:
        groups[(owner, pin)].append(index)
    parts = []
    for (owner, pin), indices in sorted(groups.items()):
        label = f"{owner}.{pin}" if owner else pin
        known = [index for index in indices if index is not None]
        parts.append(f"{label}[{ranges(known)}]" if known else label)
    return " ".join(parts)


def check(design):
    problems = []
    lines = []

    # Endpoints
    memories = sorted(name for name, cell in design.cells.items() if cell.type == MEMORY)
    if len(memories) != MEMORY_COUNT:
        raise CheckError(f"{len(memories)} instances of {MEMORY}, not {MEMORY_COUNT}")
    endpoints = []
    for name in memories:
        cell = design.cells[name]
        for pin in MEMORY_PINS:
            bits = cell.connections.get(pin)
            if not bits:
                raise CheckError(f"{name} has no pin {pin}")
            for index, bit in enumerate(bits):
                endpoints.append(((name, pin, index if len(bits) > 1 else None), bit, pin in ENABLES))
    port = design.ports.get(OUTPUT)
    if port is None or port[0] != "output" or len(port[1]) != OUTPUT_WIDTH:
        found = len(port[1]) if port and port[0] == "output" else 0
        raise CheckError(f"{found} bits of output {OUTPUT}, not {OUTPUT_WIDTH}")
    for bit, index in zip(port[1], port[2]):
        endpoints.append((("", OUTPUT, index), bit, False))

    # Drivers
    registers = {}
    others = []
    for endpoint, bit, enable in endpoints:
        found = trace(design, bit)
        if found[0] == "register":
            entry = registers.setdefault(found[1].name, {"cell": found[1], "endpoints": [], "enables": []})
            entry["endpoints"].append(endpoint)
            if enable:
                entry["enables"].append(found[2])
        else:
            others.append((endpoint, found, enable))

    # Core reset domain
    core_bits = [bit for bit in design.ports.get(CORE_RESET, (None, []))[1] if isinstance(bit, int)]
    if not core_bits:
        raise CheckError(f"no input port {CORE_RESET}")
    core_cone = forward_cone(design, core_bits)
    core_cleared = {name for name, cell in design.cells.items() if cell.model.kind == "flop" and
                    any(cell.bit(pin) in core_cone for _, function in cell.model.controls
                        for pin in function.inputs)}
    test_ports = port_values(design, TEST_OFF)
    steady = Evaluator(design, test_ports, unknown_state)
    in_reset = Evaluator(design, dict(test_ports, **port_values(design, {CORE_RESET: 0})),
                         reset_state(core_cleared))
    port_cache = {}

    # Registers
    counts = defaultdict(int)
    for name in sorted(registers, key=lambda item: natural(design.register_name(registers[item]["cell"]))):
        entry = registers[name]
        cell = entry["cell"]
        label = design.register_name(cell)
        found = []
        reset = reset_text(design, steady, cell, port_cache, found)
        counts[reset.split()[0]] += 1
        text = f"{label} ({cell.type}): {endpoint_text(entry['endpoints'])}; reset {reset}"
        if entry["enables"]:
            state = in_reset.function(cell, cell.model.next_state)
            values = sorted({invert(state, inverted) for inverted in entry["enables"]},
                            key=lambda value: -1 if value is X else value)
            shown = "/".join(value_text(value) for value in values)
            text += f"; next state in reset {shown}, clock {clock_text(design, cell)}"
            counts["enables"] += len(entry["enables"])
            if values == [0]:
                counts["cleared"] += len(entry["enables"])
            else:
                found.append(("enable registers not cleared in step with the clock",
                              f"{label} next state {shown} with {CORE_RESET} low"))
        lines.append(("bad  " if found else "ok   ") + text)
        problems.extend(found)
    for endpoint, driver, enable in others:
        label = endpoint_text([endpoint])
        text = f"{label}: {describe(design, driver)}"
        if driver[0] != "constant" or driver[1] is X:
            problems.append(("endpoints not driven by a register", text))
        elif enable and driver[1] != 0:
            problems.append(("enables tied high", text))
        else:
            counts["cleared"] += enable
            lines.append("ok   " + text)
            continue
        lines.append("bad  " + text)

    # Counts
    enables = sum(1 for _, _, enable in endpoints if enable)
    lines.append(f"endpoints {len(endpoints)}: {len(endpoints) - OUTPUT_WIDTH} at {len(memories)} "
                 f"coefficient memories ({', '.join(memories)}), {OUTPUT_WIDTH} at {OUTPUT}")
    lines.append(f"registers {len(registers)}: {counts['none']} without a reset pin, {counts['tied']} with "
                 f"the reset tied off, {counts['asynchronous']} with an asynchronous reset, {counts['held']} "
                 f"held in reset; other drivers {len(others)}")
    lines.append(f"enables {enables}: {counts['cleared']} cleared in step with the clock; "
                 f"{len(core_cleared)} registers with {CORE_RESET} in their reset's cone")
    return lines, problems


def clock_text(design, cell):
    """Where an enable register's clock comes from; a clock gate there may hold it off in reset."""
    if cell.model.clock is None:
        return "unknown"
    found = trace(design, cell.bit(cell.model.clock))
    if isinstance(found[1], Cell):
        return f"from {found[0]} {cell_text(found[1])}"
    return f"from {describe(design, found)}"


def value_text(value):
    return "X" if value is X else str(value)


def reset_text(design, steady, cell, port_cache, problems):
    model = cell.model
    if not model.controls:
        return "none"
    states = [(kind, function, steady.function(cell, function)) for kind, function in model.controls]
    name = design.register_name(cell)
    asserted = [item for item in states if item[2] == 1]
    unknown = [item for item in states if item[2] is X]
    if not asserted and not unknown:
        return "tied (" + "; ".join(source_text(design, cell, function) for _, function, _ in states) + ")"
    if asserted:
        kind, function, _ = asserted[0]
        source = source_text(design, cell, function)
        problems.append(("registers held in reset", f"{name} {kind} asserted on {source}"))
        return f"held ({kind} asserted on {source})"
    parts = []
    for kind, function, _ in unknown:
        ports = set()
        for pin in function.inputs:
            ports |= backward_ports(design, cell.bit(pin), port_cache)
        cone = ", ".join(sorted(ports)) or "none"
        source = source_text(design, cell, function)
        parts.append(f"{kind} on {source}; ports in its cone: {cone}")
        category = "registers with an asynchronous reset"
        category += f" from {CORE_RESET}" if CORE_RESET in ports else ""
        problems.append((category, f"{name} {kind} on {source}"))
    return "asynchronous (" + "; ".join(parts) + ")"


def source_text(design, cell, function):
    """Each input of a reset function: its net, the buffers and inverters before it and its driver."""
    parts = []
    for pin in function.inputs:
        bit = cell.bit(pin)
        found = trace(design, bit)
        kind, detail, _, path, _ = found
        text = f"{pin} = {detail}" if kind == "constant" and detail is not X else pin
        text += f" from {design.name(bit)}"
        if len(path) <= 2:
            text += "".join(f" via {cell_text(item)}" for item in path)
        else:
            text += f" via {len(path)} buffers and inverters"
        if kind == "constant":
            text += f", tie {cell_text(found[4])}" if found[4] else ""
        elif isinstance(detail, Cell):
            text += f", {kind} {cell_text(detail)}"
        elif kind != "port" or detail != design.name(bit):
            text += f", {describe(design, found)}"
        parts.append(text)
    return "; ".join(parts)


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def verdict(name, problems):
    if not problems:
        return f"PASS pin resets: {name}"
    groups = defaultdict(list)
    for category, text in problems:
        groups[category].append(text)
    reasons = []
    for category, texts in groups.items():
        reasons.append(f"{len(texts)} {category} (such as {texts[0]})")
    return f"FAIL pin resets: {name}: " + "; ".join(reasons)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="netlist written by write_json")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--top", default="mhd")
    parser.add_argument("--name", help="what the verdict names, the netlist or the RTL")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    name = args.name or args.json

    try:
        library = Library(args.liberty)
        design = Design(args.json, args.top, library)
        lines, problems = check(design)
        lines.append(verdict(name, problems))
        status = 1 if problems else 0
    except CheckError as error:
        lines = [f"FAIL pin resets: {name}: cannot check: {error}"]
        status = 2

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        with open(args.report, "w") as stream:
            stream.write(text)
    except OSError as error:
        print(f"cannot write {args.report}: {error.strerror}")
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
