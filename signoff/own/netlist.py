"""Reader for the flat structural netlists that the flow writes, used by every own check."""

import re

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}.,;=\[\]:]")


class NetlistError(Exception):
    pass


def plain(name):
    """Name without Verilog escaping, as a tool prints it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_outputs(model_files):
    """Output pins of every cell and macro model, from their Verilog."""
    outputs = {}
    for path in model_files:
        module = None
        for line in open(path, errors="replace"):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]+\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(p.strip() for p in found.group(1).split(",") if p.strip())
    return outputs


class Netlist:
    def __init__(self, path, top="mhd"):
        self.top = top
        self.ports = {}        # port bit -> direction
        self.cells = {}        # instance -> (cell, {pin: net}); bus pins get one entry a bit, pin[i]
        self.alias = {}        # net -> net it is assigned from
        self._read(path)

    def _read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        widths = {}
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = tokens[position + 1]
                position = tokens.index(";", position) + 1
                continue
            if token == "endmodule":
                module = None
                position += 1
                continue
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if module != self.top or not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                bits, names = self._declared(statement[1:])
                for name in names:
                    widths[name] = bits
                    if head != "wire":
                        for bit in bits:
                            self.ports[name if bit is None else f"{name}[{bit}]"] = head
            elif head == "assign":
                equals = statement.index("=")
                self.alias[self._bits(statement[1:equals], widths)[0]] = \
                    self._bits(statement[equals + 1:], widths)[0]
            else:
                self._instance(statement, widths)
        if not self.cells:
            raise NetlistError(f"{path}: no instances in module {self.top}")

    @staticmethod
    def _declared(tokens):
        bits = [None]
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            step = 1 if low <= high else -1
            bits = list(range(low, high + step, step))
            tokens = tokens[5:]
        return bits, [plain(t) for t in tokens if t != ","]

    @staticmethod
    def _bits(tokens, widths):
        """Nets of a connection, most significant first, as single bits."""
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            if "'" in token:
                raise NetlistError(f"constant {token} in a connection is not supported")
            name = plain(token)
            if index + 2 < len(tokens) and tokens[index + 1] == "[":
                nets.append(f"{name}[{tokens[index + 2]}]")
                index += 4
                continue
            bits = widths.get(name, [None])
            nets.extend(name if bit is None else f"{name}[{bit}]" for bit in reversed(bits))
            index += 1
        return nets

    def _instance(self, tokens, widths):
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            close = index + 2
            for close in range(index + 2, len(tokens)):
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                if depth == 0:
                    break
            nets = self._bits(tokens[index + 3:close], widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            index = close + 1
        self.cells[name] = (cell, pins)

    def net(self, name):
        """The net behind an assigned name."""
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def loads_and_drivers(self, outputs):
        """Maps from net to its (instance, pin) loads and to its driver."""
        loads, drivers = {}, {}
        for instance, (cell, pins) in self.cells.items():
            if cell not in outputs:
                raise NetlistError(f"no model gives the pins of {cell} ({instance})")
            for pin, net in pins.items():
                net = self.net(net)
                if pin.split("[")[0] in outputs[cell]:
                    drivers[net] = (instance, pin)
                else:
                    loads.setdefault(net, []).append((instance, pin))
        return loads, drivers
