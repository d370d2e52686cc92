"""Functional ECO patch: compares the register fan-in cones of two synthesized netlists and
writes an OpenROAD script that copies the changed cones into a routed database.

Every endpoint (register, clock-gate and macro input pin, output port) gets a signature of
its cone, built from the cells and pins down to the leaves (register and macro outputs,
input ports). Leaves are named by the register they belong to, so the two netlists'
gate and net names do not matter. An endpoint whose signature differs gets the new cone."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\($')
PIN = re.compile(r'^\s*\.(\w+)\((.*?)\),?$')
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$')


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].strip()
    return text


def read_liberty_outputs(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors='replace'):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin and match.group(1) == 'output':
                outputs[cell].add(re.sub(r'\[.*', '', pin))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        cell = None
        for line in open(path):
            port = PORT.match(line)
            if port:
                direction, _, high, low, name = port.groups()
                names = [name] if high is None else [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == 'input' else self.outputs).update(names)
                continue
            instance = INSTANCE.match(line)
            if instance and not line.strip().startswith('module'):
                cell = (instance.group(1), net_name(instance.group(2)))
                self.cells[cell[1]] = {'master': cell[0], 'pins': {}}
                continue
            pin = PIN.match(line)
            if pin and cell:
                self.cells[cell[1]]['pins'][pin.group(1)] = net_name(pin.group(2))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            out_pins = outputs.get(cell['master'], set())
            cell['outputs'] = {pin for pin in cell['pins'] if re.sub(r'\[.*', '', pin) in out_pins}
            for pin, net in cell['pins'].items():
                if pin in cell['outputs']:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signatures = {}

    def kind(self, name):
        master = self.cells[name]['master']
        if master.startswith('RM_'):
            return 'macro'
        if 'slgcp' in master or 'lgcp' in master:
            return 'gate'
        if 'dfrbp' in master or 'sdf' in master:
            return 'flop'
        return 'logic'

    def register(self, name):
        """A flop is named by its instance, without the suffix that gives its type."""
        return re.sub(r'\$_[A-Z0-9_]+_$', '', name)

    def gated_key(self, name):
        """A clock gate is named by the lowest register behind it."""
        net = self.cells[name]['pins']['GCLK']
        registers = sorted(self.register(load) for load, _ in self.loads[net] if self.kind(load) == 'flop')
        return registers[0] if registers else name

    def leaf(self, net):
        if net in self.inputs:
            return ('port', net)
        if net not in self.driver:
            return ('open', net)
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == 'flop':
            return ('flop', self.register(name), pin)
        if kind == 'macro':
            return ('macro', name, pin)
        if kind == 'gate':
            return ('gate', self.gated_key(name), pin)
        return None

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        leaf = self.leaf(net)
        if leaf is not None:
            text = repr(leaf)
        else:
            name, pin = self.driver[net]
            cell = self.cells[name]
            groups = defaultdict(list)
            for input_pin in cell['pins']:
                if input_pin not in cell['outputs']:
                    groups[pin_group(cell['master'], input_pin)].append(
                        self.signature(cell['pins'][input_pin]))
            # Pins of one group can be swapped, and so can groups of the same size.
            sized = defaultdict(list)
            for group, members in groups.items():
                kind = group if group.startswith('=') else f'size{len(members)}'
                sized[kind].append(tuple(sorted(members)) if not group.startswith('=') else tuple(members))
            parts = [cell['master'], pin]
            for kind in sorted(sized):
                parts.append(f'{kind}={sorted(sized[kind])}')
            text = '(' + ' '.join(parts) + ')'
        digest = hashlib.sha1(text.encode()).hexdigest()[:20]
        self.signatures[net] = digest
        return digest

    def endpoints(self):
        """Endpoint key -> net, for every pin where a cone ends."""
        result = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind == 'logic':
                continue
            if kind == 'flop':
                key = self.register(name)
            elif kind == 'gate':
                key = 'gate:' + self.gated_key(name)
            else:
                key = name
            for pin, net in cell['pins'].items():
                if pin in cell['outputs'] or pin in ('CLK', 'A_CLK'):
                    continue
                result[(kind, key, pin)] = net
        for port in self.outputs:
            if port in self.driver or port in self.inputs:
                result[('port', port, '')] = port
        return result

    def cone(self, net, into):
        """Logic cells of the cone behind net, added to into in creation order."""
        if self.leaf(net) is not None or net not in self.driver:
            return
        name, _ = self.driver[net]
        if name in into:
            return
        cell = self.cells[name]
        for pin in sorted(cell['pins']):
            if pin not in cell['outputs']:
                self.cone(cell['pins'][pin], into)
        into[name] = True


SYMMETRIC = re.compile(r'sg13g2_(and|or|nand|nor|xor|xnor)\d_\d+$')


def pin_group(master, pin):
    """Group of input pins whose order does not matter; '=' marks a pin of its own."""
    if re.fullmatch(r'[A-D]', pin) and SYMMETRIC.match(master):
        return 'inputs'
    match = re.fullmatch(r'([A-D])(\d)', pin)
    if match and re.match(r'sg13g2_[ao]\d+[ao]?i?_\d+$', master):
        return match.group(1)
    return '=' + pin


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--changed', required=True, help='registers whose next state differs, one a line')
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco1')
    args = parser.parse_args()

    outputs = read_liberty_outputs(args.lib)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)

    # Each changed register gets its D cone and, if a clock gate drives it, the gate's enable
    # cone. Both netlists must gate it alike, with the same registers behind the same gate.
    def flops_by_register(netlist):
        return {netlist.register(name): name for name in netlist.cells if netlist.kind(name) == 'flop'}

    def clock_gate(netlist, flop):
        net = netlist.cells[flop]['pins']['CLK']
        driver = netlist.driver.get(net)
        if driver and netlist.kind(driver[0]) == 'gate':
            return driver[0]
        return None

    # Gates below a root gate are numbered by synthesis, so only registers count.
    def gated_set(netlist, gate):
        net = netlist.cells[gate]['pins']['GCLK']
        return sorted(netlist.register(load) for load, _ in netlist.loads[net] if netlist.kind(load) == 'flop')

    old_flops = flops_by_register(old)
    new_flops = flops_by_register(new)
    registers = []
    for line in open(args.changed):
        name = re.sub(r':.*$', '', line.strip())
        if name:
            registers.append(re.sub(r'\$_[A-Z0-9_]+_$', '', name))

    # Registers that the new synthesis does not have leave the chains and the database, and
    # every register that reads one, or whose clock gate does, takes its new cone.
    removed = sorted(old_flops[register] for register in set(old_flops) - set(new_flops))
    problems = []
    seen = set()
    work = [net for name in removed for pin, net in old.cells[name]['pins'].items()
            if pin in old.cells[name]['outputs']]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in old.outputs:
            problems.append(f'{net}: an output port reads a removed register')
        for load, pin in old.loads[net]:
            kind = old.kind(load)
            if kind == 'logic':
                work.extend(old.cells[load]['pins'][out] for out in old.cells[load]['outputs'])
            elif kind == 'flop' and old.register(load) in new_flops:
                registers.append(old.register(load))
            elif kind == 'gate':
                registers.extend(gated_set(old, load))
            elif kind == 'macro':
                problems.append(f'{load}/{pin}: a macro reads a removed register')
    registers = [register for register in dict.fromkeys(registers) if register in new_flops or register not in old_flops]

    changed = []
    gates_done = set()
    held = {}
    for register in registers:
        if register not in old_flops or register not in new_flops:
            problems.append(f'{register}: not a register of both netlists')
            continue
        changed.append(('flop', register, 'D'))
        old_gate = clock_gate(old, old_flops[register])
        new_gate = clock_gate(new, new_flops[register])
        if old_gate is not None and new_gate is None:
            problems.append(f'{register}: clock gate {old_gate} before, none after')
            continue
        # A register that only the new synthesis gates stays on its clock, and a multiplexer in
        # front of D holds its value while the new gate's enable is low.
        if old_gate is None and new_gate is not None:
            held[register] = new_gate
            continue
        if old_gate is None or old_gate in gates_done:
            continue
        if gated_set(old, old_gate) != gated_set(new, new_gate):
            problems.append(f'{register}: gate {old_gate} and {new_gate} drive different registers')
            continue
        gates_done.add(old_gate)
        changed.append(('gate', old_gate, 'GATE', new_gate))

    new_ends = {}
    enables = {}
    for key in changed:
        if key[0] == 'flop':
            new_ends[key] = new.cells[new_flops[key[1]]]['pins']['D']
            if key[1] in held:
                enables[key] = new.cells[held[key[1]]]['pins']['GATE']
                if 'Q' not in new.cells[new_flops[key[1]]]['pins']:
                    problems.append(f'{key[1]}: held, but its Q is not used in the new synthesis')
        else:
            new_ends[key] = new.cells[key[3]]['pins']['GATE']

    with open(args.report, 'w') as report:
        report.write(f'registers {len(registers)}, endpoints {len(changed)}, problems {len(problems)}\n')
        for key in changed:
            report.write(f'endpoint {key[0]} {key[1]} {key[2]}\n')
        for register, gate in held.items():
            report.write(f'held register {register} (gated by {gate} in the new synthesis)\n')
        for name in removed:
            report.write(f'removed register {name}\n')
        for problem in problems:
            report.write(f'problem {problem}\n')
    if problems or not (changed or removed):
        print(f'eco cones: {len(problems)} problems, {len(changed)} endpoints, see {args.report}')
        return 1

    # Cells to copy, shared between cones
    copy = {}
    for key in changed:
        new.cone(new_ends[key], copy)
        if key in enables:
            new.cone(enables[key], copy)

    # Database names of the endpoints and leaves: a register by its flop's old instance name,
    # a clock gate by the old gate behind the same registers, a macro or port by its name.
    old_flop = old_flops

    def database_pin(kind, key, pin):
        if kind == 'flop':
            return f'pin {tcl_word(old_flop[key])} {pin}'
        return f'pin {tcl_word(key)} {pin}'

    lines = [f'# Generated by flow/eco_cones.py from {args.old} and {args.new}; do not edit',
             f'# {len(changed)} endpoints changed, {len(copy)} cells copied']
    net_ref = {}
    count = 0

    def net_for(net):
        """Tcl expression of the database net that carries net of the new netlist."""
        nonlocal count
        if net in net_ref:
            return net_ref[net]
        leaf = new.leaf(net)
        if leaf is None:
            count += 1
            variable = f'n{count}'
            lines.append(f'set {variable} [eco_net {args.prefix}_net_{count}]')
        elif leaf[0] == 'port':
            count += 1
            variable = f'n{count}'
            lines.append(f'set {variable} [eco_leaf port {tcl_word(leaf[1])} {{}}]')
        elif leaf[0] == 'flop':
            count += 1
            variable = f'n{count}'
            lines.append(f'set {variable} [eco_leaf pin {tcl_word(old_flop[leaf[1]])} {leaf[2]}]')
        elif leaf[0] == 'macro':
            count += 1
            variable = f'n{count}'
            lines.append(f'set {variable} [eco_leaf pin {tcl_word(leaf[1])} {leaf[2]}]')
        else:
            raise SystemExit(f'eco cones: unsupported leaf {leaf} for net {net}')
        net_ref[net] = '$' + variable
        return net_ref[net]

    cell_count = 0
    for name in copy:
        cell = new.cells[name]
        cell_count += 1
        instance = f'{args.prefix}_cell_{cell_count}'
        connections = []
        for pin in sorted(cell['pins']):
            connections.append(f'{pin} {net_for(cell["pins"][pin])}')
        lines.append(f'eco_cell {instance} {cell["master"]} [list {" ".join(connections)}]')

    held_count = 0
    for key in changed:
        kind, name, pin = key[:3]
        end = net_for(new_ends[key])
        if key in enables:
            held_count += 1
            count += 1
            lines.append(f'set n{count} [eco_net {args.prefix}_net_{count}]')
            output = f'$n{count}'
            own = net_for(new.cells[new_flops[name]]['pins']['Q'])
            lines.append(f'eco_cell {args.prefix}_hold_{held_count} sg13g2_mux2_1 '
                         f'[list A0 {own} A1 {end} S {net_for(enables[key])} X {output}]')
            end = output
        lines.append(f'eco_endpoint {database_pin(kind, name, pin)} {end}')
    for name in removed:
        lines.append(f'eco_remove_register {tcl_word(name)}')

    with open(args.tcl, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print(f'eco cones: {len(changed)} endpoints changed, {len(copy)} cells to copy, {len(held)} registers held, '
          f'{len(removed)} registers removed, see {args.report}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
