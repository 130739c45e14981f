#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the same design.

Each input pin of a register, latch, clock gate or macro, and each output port, is an end. The
cone of an end is the combinational logic that drives it, back to register, macro and port
outputs and constants. The ends whose function changed come from a comparison of the two
netlists (--ends, a line 'INSTANCE PIN' each); synthesis restructures far more cones than the
change touches, so structure alone does not tell them. The patch holds the new netlist's cones of
the changed ends, with their leaves named as the layout names them, and the report names the old
cones' gates too. Gate and net names are free between the netlists; register names are not.

The patch is a text file, a record a line:
    end INST PIN NET           the end and the patch net that now drives it
    cell NAME MASTER PIN NET ...
    net NET new                a net that the patch creates
    net NET leaf INST PIN      the net on an output pin of a register, latch, clock gate or macro
    net NET port PORT          the net of an input port
    net NET old NAME           a net of the layout with the same function
    net NET const 0|1          a constant

A register that one netlist has and the other lacks stops the script: such a patch also has to
place the flop on its scan chain and clock tree, which this script does not do.
"""

import argparse
import gzip
import hashlib
import re
import sys

SEQUENTIAL_GROUPS = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell|memory)\b')


def read_liberty(paths):
    """Pin directions of each cell, and whether it holds state: {cell: (dirs, sequential)}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells[cell] = ({}, False)
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'^\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    cells[cell][0][pin] = match.group(1)
                    continue
                if SEQUENTIAL_GROUPS.match(line) or re.match(r'^\s*clock_gating_integrated_cell\s*:', line):
                    cells[cell] = (cells[cell][0], True)
    return cells


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def split_concat(expr):
    expr = expr.strip()
    if expr.startswith('{'):
        return [unescape(part.strip()) for part in expr[1:-1].split(',') if part.strip()]
    return [unescape(expr)]


def read_netlist(path):
    """Ports, and instances {name: (master, {pin_bit: net})}"""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    inputs = set()
    outputs = set()
    for kind, width, names in re.findall(r'^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text, flags=re.M):
        for name in names.split(','):
            name = unescape(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(':'))
                bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == 'input' else outputs).update(bits)
    instances = {}
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, flags=re.M | re.S):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = {}
        for pin, expr in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
            nets = split_concat(expr)
            if len(nets) == 1 and not expr.strip().startswith('{'):
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f'{pin}[{len(nets) - 1 - index}]'] = net
        instances[unescape(name)] = (master, pins)
    return inputs, outputs, instances


def function_of(master):
    """Cell function without drive strength and threshold: NAND2xp5_ASAP7_75t_L is NAND2"""
    match = re.match(r'^(.*?)x\d+(p\d+)?(_ASAP7_75t_\w+)?$', master)
    return match.group(1) if match else master


class Design:
    def __init__(self, path, library):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.memo = {}
        for name, (master, pins) in self.instances.items():
            directions, _ = self.cell(master)
            for pin, net in pins.items():
                if self.direction(directions, pin) == 'output':
                    self.driver[net] = (name, pin)

    def cell(self, master):
        if master not in self.library:
            sys.exit(f'eco cones: cell {master} is in no Liberty file given')
        return self.library[master]

    @staticmethod
    def direction(directions, pin):
        return directions.get(pin, directions.get(pin.split('[')[0], 'input'))

    def is_state(self, name):
        return self.cell(self.instances[name][0])[1]

    def ends(self):
        ends = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_state(name):
                continue
            directions, _ = self.cell(master)
            for pin, net in pins.items():
                if self.direction(directions, pin) == 'input':
                    ends[(name, pin)] = net
        for port in self.outputs:
            ends[('port', port)] = port
        return ends

    def leaf(self, net):
        """The leaf that a net is, or None for a gate's output"""
        if net in ("1'b0", "1'h0"):
            return ('const', '0')
        if net in ("1'b1", "1'h1"):
            return ('const', '1')
        if net in self.inputs:
            return ('port', net)
        if net not in self.driver:
            sys.exit(f'eco cones: net {net} has no driver')
        name, pin = self.driver[net]
        if self.is_state(name):
            return ('leaf', name, pin)
        return None

    def signature(self, net):
        """Digest of the function that a net carries, computed without recursion. Buffers and
        delay cells pass their input's digest on, and an inverter flips a polarity bit, so that the
        buffer trees and inverter pairs of a repaired layout read as the synthesized logic. Other
        gates digest their function (drive strength and threshold aside), output pin and inputs,
        back to the leaves. Two nets with the same digest carry the same function."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = (0, hashlib.sha1(repr(leaf).encode()).hexdigest())
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.instances[name]
            directions, _ = self.cell(master)
            inputs = sorted((pin, value) for pin, value in pins.items()
                            if self.direction(directions, pin) == 'input')
            missing = [value for _, value in inputs if value not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            if function in ('BUF', 'INV') or re.match(r'^HB\d$', function):
                polarity, digest = self.memo[inputs[0][1]]
                self.memo[current] = (polarity ^ (function == 'INV'), digest)
            else:
                text = repr((function, out_pin, [(pin, self.memo[value]) for pin, value in inputs]))
                self.memo[current] = (0, hashlib.sha1(text.encode()).hexdigest())
            stack.pop()
        return self.memo[net]

    def is_buffer(self, net):
        """Whether a net is driven by a buffer, a delay cell or an inverter"""
        name, _ = self.driver[net]
        function = function_of(self.instances[name][0])
        return function in ('BUF', 'INV') or bool(re.match(r'^HB\d$', function))

    def cone(self, net, gates, reuse):
        """Gates of the cone that drives a net, added to a set. The search stops at a net that the
        layout also has (reuse: digest to the layout net's name), other than the end's own."""
        stack = [(net, True)]
        while stack:
            current, own = stack.pop()
            if self.leaf(current) is not None:
                continue
            if not own and self.signature(current) in reuse:
                continue
            name, _ = self.driver[current]
            if name in gates:
                continue
            gates.add(name)
            master, pins = self.instances[name]
            directions, _ = self.cell(master)
            stack.extend((value, False) for pin, value in pins.items()
                         if self.direction(directions, pin) == 'input')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help='netlist that the layout was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist of the layout that the patch goes into')
    parser.add_argument('--ends', required=True, help='changed ends, a line INSTANCE PIN each')
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty files of every cell used')
    parser.add_argument('--prefix', default='eco', help='prefix of the new cells and nets')
    parser.add_argument('--patch', required=True, help='patch to write')
    parser.add_argument('--report', required=True, help='report to write')
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Design(args.old, library)
    new = Design(args.new, library)
    old_ends = old.ends()
    new_ends = new.ends()

    only_old = sorted(set(old_ends) - set(new_ends))
    only_new = sorted(set(new_ends) - set(old_ends))
    if only_old or only_new:
        for end in only_old:
            print(f'eco cones: end {end[0]}/{end[1]} is only in the old netlist')
        for end in only_new:
            print(f'eco cones: end {end[0]}/{end[1]} is only in the new netlist')
        sys.exit('eco cones: the netlists differ in their registers, latches, clock gates, macros or ports')
    for name in set(old.instances) & set(new.instances):
        if old.is_state(name) and function_of(old.instances[name][0]) != function_of(new.instances[name][0]):
            sys.exit(f'eco cones: {name} is {old.instances[name][0]} in the old netlist and '
                     f'{new.instances[name][0]} in the new one')

    changed = []
    for line in open(args.ends):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        end = (fields[0], fields[1])
        if end not in new_ends:
            sys.exit(f'eco cones: changed end {end[0]}/{end[1]} is no end of the new netlist')
        changed.append(end)
    changed = sorted(set(changed))
    if not changed:
        sys.exit('eco cones: no changed end is listed')
    if any(end[0] == 'port' for end in changed):
        sys.exit('eco cones: an output port changed, which this patch does not handle')

    # Nets of the layout by their digests: the new cones reuse those that the layout already has.
    # The layout's netlist is read, not the old synthesized one, because repair renames, re-buffers
    # and re-inverts nets, so that a net's name need not carry the same function in both. Of
    # nets with the same digest, one that a logic gate drives is taken before a buffered copy.
    # A net driven by a register, a macro or a port is a leaf anyway.
    layout = Design(args.layout, library)
    reuse = {}
    for net in sorted(layout.driver, key=lambda net: (layout.leaf(net) is None and layout.is_buffer(net), net)):
        if layout.leaf(net) is None:
            reuse.setdefault(layout.signature(net), net)
    gates = set()
    for end in changed:
        new.cone(new_ends[end], gates, reuse)
    old_gates = set()
    for end in changed:
        old.cone(old_ends[end], old_gates, {})

    # Names in the layout: cells and nets that the patch creates get the prefix and a number, in
    # the order of the new netlist's names, so that a patch is the same on every run.
    cell_names = {}
    net_names = {}
    lines = []

    def net_id(net):
        if net not in net_names:
            net_names[net] = f'{args.prefix}_n{len(net_names) + 1}'
            leaf = new.leaf(net)
            if leaf is None and net in gate_outputs:
                lines.append(f'net {net_names[net]} new')
            elif leaf is None:
                lines.append(f'net {net_names[net]} old {reuse[new.signature(net)]}')
            elif leaf[0] == 'leaf':
                lines.append(f'net {net_names[net]} leaf {leaf[1]} {leaf[2]}')
            elif leaf[0] == 'port':
                lines.append(f'net {net_names[net]} port {leaf[1]}')
            else:
                lines.append(f'net {net_names[net]} const {leaf[1]}')
        return net_names[net]

    gate_outputs = set(net for net, (name, _) in new.driver.items() if name in gates)

    def number(name):
        digits = re.sub(r'\D', '', name)
        return (int(digits) if digits else 0, name)

    for gate in sorted(gates, key=number):
        cell_names[gate] = f'{args.prefix}_g{len(cell_names) + 1}'
        master, pins = new.instances[gate]
        fields = [f'cell {cell_names[gate]} {master}']
        for pin in sorted(pins):
            fields.append(f'{pin} {net_id(pins[pin])}')
        lines.append(' '.join(fields))
    for end in changed:
        lines.append(f'end {end[0]} {end[1]} {net_id(new_ends[end])}')

    with open(args.patch, 'w') as handle:
        handle.write(f'# Functional patch written by flow/eco_cones.py: {args.old} to {args.new}\n')
        handle.write('\n'.join(lines) + '\n')

    with open(args.report, 'w') as handle:
        handle.write(f'eco cones: {len(new_ends)} ends, {len(changed)} changed\n')
        for end in changed:
            handle.write(f'changed end: {end[0]}/{end[1]}\n')
        handle.write(f'gates in the new cones: {len(gates)}; in the old cones of the same ends: {len(old_gates)}\n')
        for gate in sorted(gates, key=number):
            handle.write(f'new gate {cell_names[gate]} ({gate}): {new.instances[gate][0]}\n')
        for gate in sorted(old_gates, key=number):
            handle.write(f'old gate {gate}: {old.instances[gate][0]}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
