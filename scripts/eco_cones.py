#!/usr/bin/env python3
# Leaves of a cone are register, macro and clock gate outputs and input ports, which keep their names in the
# routed layout; cone cells and their inner nets are new there.

import argparse
import re
import sys

LEAF_CELL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC|ICG|fakeregfile)')


def read_directions(lef_files):
    directions = {}
    for lef in lef_files:
        macro = None
        pin = None
        with open(lef) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def split_bits(text):
    text = text.strip()
    if text.startswith('{'):
        return [bit.strip() for bit in text[1:-1].split(',')]
    return [text]


def read_netlist(path, directions):
    with open(path) as source:
        text = source.read()
    body = text[text.index(');') + 2:]
    inputs = set()
    for match in re.finditer(r'^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);', body, re.M):
        high, low, name = match.groups()
        if high is None:
            inputs.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                inputs.add(f'{name}[{bit}]')
    cells = {}
    drivers = {}
    instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
    connection = re.compile(r'\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)')
    for match in instance.finditer(body):
        master, name, pins = match.groups()
        if master in ('wire', 'input', 'output', 'module', 'assign'):
            continue
        if master not in directions:
            sys.exit(f'eco_cones: no LEF for cell {master} of {name}')
        name = name[1:] if name.startswith('\\') else name
        connections = []
        for pin, nets in connection.findall(pins):
            bits = split_bits(nets)
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f'{pin}[{len(bits) - 1 - index}]' for index in range(len(bits))]
            for pin_name, net in zip(names, bits):
                if not net:
                    continue
                net = net[1:] if net.startswith('\\') else net
                direction = directions[master].get(pin_name) or directions[master].get(pin)
                if direction is None:
                    sys.exit(f'eco_cones: cell {master} has no pin {pin_name}')
                connections.append((pin_name, net, direction))
                if direction == 'OUTPUT':
                    if net in drivers:
                        sys.exit(f'eco_cones: net {net} has two drivers')
                    drivers[net] = (name, pin_name)
        cells[name] = (master, connections)
    return inputs, cells, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    inputs, cells, drivers = read_netlist(arguments.netlist, directions)
    with open(arguments.changed) as source:
        changed = [line.strip() for line in source if line.strip()]
    if not changed:
        sys.exit('eco_cones: no changed register')

    cone = {}
    leaves = {}
    starts = []
    stack = []
    for register in changed:
        if register not in cells or not LEAF_CELL.match(cells[register][0]):
            sys.exit(f'eco_cones: {register} is no register of {arguments.netlist}')
        data = [net for pin, net, direction in cells[register][1] if pin == 'D']
        if len(data) != 1:
            sys.exit(f'eco_cones: {register} has no D pin')
        starts.append((register, data[0]))
        stack.append(data[0])

    # back through combinational cells to the leaves
    inner = set()
    while stack:
        net = stack.pop()
        if net in inner or net in leaves:
            continue
        if net in inputs:
            leaves[net] = ('port', net)
            continue
        if net not in drivers:
            sys.exit(f'eco_cones: net {net} has no driver')
        name, pin = drivers[net]
        master, connections = cells[name]
        if LEAF_CELL.match(master):
            leaves[net] = ('pin', f'{name}/{pin}')
            continue
        inner.add(net)
        if name not in cone:
            cone[name] = (master, connections)
            for other_pin, other_net, direction in connections:
                if direction == 'INPUT':
                    stack.append(other_net)

    # nets of the cone: inner nets are new, leaves are found in the layout
    numbers = {}
    for net in sorted(inner):
        numbers[net] = len(numbers)

    def reference(net):
        if net in numbers:
            return f'new {numbers[net]}'
        kind, name = leaves[net]
        return f'{kind} {{{name}}}'

    with open(arguments.out, 'w') as out:
        out.write(f'# written by scripts/eco_cones.py from {arguments.netlist}\n')
        out.write(f'set eco_new_nets {len(numbers)}\n')
        out.write('set eco_cells {\n')
        for index, name in enumerate(sorted(cone)):
            master, connections = cone[name]
            pins = ' '.join(f'{{{pin} {reference(net)}}}' for pin, net, direction in connections
                            if net in numbers or net in leaves)
            out.write(f'    {{{index} {master} {{{name}}} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_registers {\n')
        for register, net in starts:
            out.write(f'    {{{{{register}}} D {{{reference(net)}}}}}\n')
        out.write('}\n')
    kinds = {}
    for kind, name in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f'eco_cones: {len(starts)} registers, {len(cone)} cells, {len(numbers)} inner nets, '
          f'{len(leaves)} leaves ({", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))})')


if __name__ == '__main__':
    main()
