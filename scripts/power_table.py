import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib


class InputError(Exception):
    pass


FLOP = re.compile(r'^(SDF|DFF|ASYNC_DFF)')
GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
FILL = re.compile(r'^FILL')
TAP = re.compile(r'^TAPCELL')
DECAP = re.compile(r'^DECAP')
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}

# name prefixes of cells that the layout tool and the flow's scripts add: where they come from, what they are,
# and what the meaning rests on
PREFIXES = [
    ('rebuffer', r'rebuffer\d+', 'repair_timing',
     'buffers and inverters of a net rebuffered for setup, each between a driver and some of its loads', 'name only'),
    ('split', r'split\d+', 'repair_timing',
     'buffer that takes the non-critical loads of a driver off a setup path (load splitting)', 'name only'),
    ('remap', r'remap\d+', 'repair_timing',
     'logic gates of a cone that setup repair mapped again to other cells; not buffers', 'name only'),
    ('clone', r'clone\d+', 'repair_timing',
     'copy of a driving gate that takes part of its fanout (gate cloning); logic, not a buffer', 'name only'),
    ('load_slew', r'load_slew\d+', 'repair_design', 'buffer at a load, for a slew or capacitance violation',
     'name only'),
    ('wire', r'wire\d+', 'repair_design', 'repeater on a long wire', 'name only'),
    ('fanout', r'fanout\d+', 'repair_design', 'buffer for a fanout violation', 'name only'),
    ('max_cap', r'max_cap\d+', 'repair_design', 'buffer for a capacitance violation', 'name only'),
    ('max_length', r'max_length\d+', 'repair_design', 'repeater for a wire over the length limit', 'name only'),
    ('input', r'input\d+', 'buffer_ports -inputs', 'buffer between an input port and its loads', 'name only'),
    ('output', r'output\d+', 'buffer_ports -outputs', 'buffer between the driver of an output port and the port',
     'name only'),
    ('hold', r'hold\d+', 'repair_timing -hold', 'delay buffer for a hold violation', 'name only'),
    ('clkbuf', r'clkbuf_.*', 'clock_tree_synthesis and the clock-tree script',
     'clock tree buffer (clkbuf_macro, clkbuf_write and clkbuf_axi_delay are inserted by the script)',
     'the clock-tree script'),
    ('scan_en', r'scan_en_.*', 'scan and placement scripts', 'buffer of the scan_en tree and its branches',
     'the scan and placement scripts'),
    ('eco_cell', r'eco_cell_\d+', 'release 1.1 ECO', 'cell of a changed register\'s fan-in cone', 'the ECO script'),
    ('eco_tap', r'eco_tap_\d+', 'release 1.1 ECO', 'buffer that taps a net of the earlier layout for a cone',
     'the ECO script'),
    ('spare', r'spare_\d+_.*', 'spare field', 'spare cell, unused unless a fix rewires it', 'the ECO script'),
]
REPAIR_PREFIXES = {'rebuffer', 'split', 'load_slew', 'wire', 'fanout', 'max_cap', 'max_length', 'input', 'output'}
HOLD_KINDS = ['flop D pin', 'flop SI pin', 'macro input', 'clock gate ENA/SE', 'output port', 'other',
              'several kinds', 'no load']


def where(path, number):
    return f'{path}:{number}'


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name) if '\\' in name else name


def prefix_of(name):
    if '.' in name or re.fullmatch(r'_\d+_', name):
        return 'synthesis'
    if re.match(r'PHY_EDGE_ROW|TAP_', name):
        return 'taps'
    if name.startswith('FILLER'):
        return 'fill'
    for prefix, pattern, *_ in PREFIXES:
        if re.fullmatch(pattern, name):
            return prefix
    return 'other names'


# inputs

def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise InputError(f'{where(path, 1)}: unexpected header {header}')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise InputError(f'{where(path, number)}: {len(fields)} fields, not 6')
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f'{where(path, number)}: a power figure is not a number')
            parts = internal + switching + leakage
            if min(internal, switching, leakage) < 0 or abs(parts - total) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f'{where(path, number)}: negative figure, or total is not the sum of its parts')
            name = fields[0]
            if name in rows:
                raise InputError(f'{where(path, number)}: {name} appears twice')
            rows[name] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f'{path}: no instances')
    return rows


def read_lef(paths):
    cells = {}
    vias = {}
    layers = {}
    for path in paths:
        with open(path) as text:
            cell = pin = block = via = None
            for number, line in enumerate(text, 1):
                words = line.replace(';', ' ; ').split()
                if not words or words[0].startswith('#'):
                    continue
                if cell is None and via is None and block is None:
                    if words[0] == 'MACRO':
                        cell = words[1]
                        if cell in cells:
                            raise InputError(f'{where(path, number)}: {cell} is defined twice')
                        cells[cell] = {'class': None, 'size': None, 'pins': {}}
                    elif words[0] == 'VIA' and len(words) > 1:
                        via = words[1]
                        vias[via] = []
                    elif words[0] == 'LAYER' and len(words) == 2:
                        block = words[1]
                    continue
                if via is not None:
                    if words[0] == 'LAYER':
                        vias[via].append(words[1])
                    elif words[:2] == ['END', via]:
                        via = None
                    continue
                if block is not None:
                    if words[0] == 'TYPE':
                        layers[block] = words[1]
                    elif words[:2] == ['END', block]:
                        block = None
                    continue
                entry = cells[cell]
                if pin is None:
                    if words[0] == 'CLASS':
                        entry['class'] = words[1]
                    elif words[0] == 'SIZE':
                        if len(words) < 4 or words[2] != 'BY':
                            raise InputError(f'{where(path, number)}: unparsed SIZE of {cell}')
                        entry['size'] = (float(words[1]), float(words[3]))
                    elif words[0] == 'PIN':
                        pin = words[1]
                        entry['pins'][pin] = {'direction': None, 'use': None}
                    elif words[:2] == ['END', cell]:
                        cell = None
                    continue
                if words[0] == 'DIRECTION':
                    entry['pins'][pin]['direction'] = words[1].lower()
                elif words[0] == 'USE':
                    entry['pins'][pin]['use'] = words[1].upper()
                elif words[:2] == ['END', pin]:
                    pin = None
            if cell is not None or via is not None:
                raise InputError(f'{path}: ends inside {cell or via}')
    return cells, vias, layers


def read_liberty(paths):
    directions = {}
    group = re.compile(r'^\s*(cell|pin|pg_pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)')
    direction = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as text:
            for line in text:
                if '(' in line:
                    match = group.match(line)
                    if match:
                        kind, name = match.groups()
                        if kind == 'cell':
                            cell, pin = name, None
                            directions.setdefault(cell, {})
                        elif kind == 'pg_pin':
                            pin = None
                        else:
                            pin = name
                        continue
                if pin is not None and cell is not None and 'direction' in line:
                    match = direction.match(line)
                    if match:
                        value = match.group(1).lower()
                        known = directions[cell].get(pin)
                        if known is not None and known != value:
                            raise InputError(f'{path}: {cell}/{pin} is both {known} and {value}')
                        directions[cell][pin] = value
        if cell is None:
            raise InputError(f'{path}: no cell in the Liberty file')
    return directions


def statements(text, path, section):
    tokens = []
    start = None
    for number, line in text:
        words = line.replace(';', ' ; ').split()
        if not words:
            continue
        if not tokens:
            if words[0] == 'END':
                if words[1:2] != [section]:
                    raise InputError(f'{where(path, number)}: END {" ".join(words[1:])} inside {section}')
                return
            if words[0] != '-':
                raise InputError(f'{where(path, number)}: unparsed line in {section}: {line.strip()[:80]}')
            start = number
        if ';' not in words:
            tokens.extend(words)
            continue
        for word in words:
            tokens.append(word)
            if word == ';':
                yield start, tokens
                tokens = []
                start = number
    raise InputError(f'{path}: ends inside {section}')


def skip_section(text, path, section):
    for number, line in text:
        words = line.split()
        if words[:2] == ['END', section]:
            return
    raise InputError(f'{path}: ends inside {section}')


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.wire = collections.Counter()
        self.vias = collections.Counter()
        self.points_after_via = 0


def read_def(path, via_layers, layer_types):
    layout = Layout()
    counts = {}
    with open(path) as handle:
        text = enumerate(handle, 1)
        for number, line in text:
            words = line.replace(';', ' ; ').split()
            if not words or words[0].startswith('#'):
                continue
            keyword = words[0]
            if keyword in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'ROW', 'TRACKS', 'GCELLGRID'):
                if words[-1] != ';':
                    raise InputError(f'{where(path, number)}: unparsed line {line.strip()[:80]}')
            elif keyword == 'UNITS':
                if words[1:3] != ['DISTANCE', 'MICRONS']:
                    raise InputError(f'{where(path, number)}: unparsed UNITS')
                layout.units = int(words[3])
            elif keyword == 'DIEAREA':
                numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                if len(numbers) != 4:
                    raise InputError(f'{where(path, number)}: DIEAREA is not a rectangle')
                layout.die = numbers
            elif keyword == 'VIAS':
                counts[keyword] = int(words[1])
                for start, tokens in statements(text, path, 'VIAS'):
                    name = tokens[1]
                    metals = []
                    for index, token in enumerate(tokens):
                        if token == 'LAYERS':
                            metals = [tokens[index + 1], tokens[index + 3]]
                        elif token == 'RECT' and tokens[index + 1] != '(':
                            if layer_types.get(tokens[index + 1]) == 'ROUTING' and tokens[index + 1] not in metals:
                                metals.append(tokens[index + 1])
                    via_layers[name] = metals
            elif keyword == 'COMPONENTS':
                counts[keyword] = int(words[1])
                for start, tokens in statements(text, path, 'COMPONENTS'):
                    read_component(layout, tokens, path, start)
                if len(layout.components) != counts[keyword]:
                    raise InputError(f'{path}: {len(layout.components)} components read, {counts[keyword]} declared')
            elif keyword == 'PINS':
                counts[keyword] = int(words[1])
                for start, tokens in statements(text, path, 'PINS'):
                    read_pin(layout, tokens, path, start)
                if len(layout.ports) != counts[keyword]:
                    raise InputError(f'{path}: {len(layout.ports)} pins read, {counts[keyword]} declared')
            elif keyword == 'NETS':
                counts[keyword] = int(words[1])
                read = 0
                for start, tokens in statements(text, path, 'NETS'):
                    read_net(layout, tokens, path, start, via_layers)
                    read += 1
                if read != counts[keyword]:
                    raise InputError(f'{path}: {read} nets read, {counts[keyword]} declared')
            elif keyword in ('NONDEFAULTRULES', 'BLOCKAGES', 'SPECIALNETS', 'REGIONS', 'GROUPS', 'PROPERTYDEFINITIONS',
                             'FILLS', 'SCANCHAINS', 'STYLES'):
                skip_section(text, path, keyword)
            elif words[:2] == ['END', 'DESIGN']:
                break
            else:
                raise InputError(f'{where(path, number)}: unparsed line {line.strip()[:80]}')
        else:
            raise InputError(f'{path}: no END DESIGN')
    for section in ('COMPONENTS', 'PINS', 'NETS'):
        if section not in counts:
            raise InputError(f'{path}: no {section} section')
    if layout.units is None or layout.die is None:
        raise InputError(f'{path}: no UNITS or DIEAREA')
    return layout


def read_component(layout, tokens, path, start):
    if len(tokens) < 4:
        raise InputError(f'{where(path, start)}: unparsed component')
    name = unescape(tokens[1])
    cell = tokens[2]
    index = 3
    while tokens[index] != ';':
        if tokens[index] != '+':
            raise InputError(f'{where(path, start)}: unparsed component {name}')
        key = tokens[index + 1]
        if key in ('PLACED', 'FIXED', 'COVER'):
            if tokens[index + 2] != '(' or tokens[index + 5] != ')' or tokens[index + 6] not in ORIENTS:
                raise InputError(f'{where(path, start)}: unparsed placement of {name}')
            index += 7
        elif key in ('SOURCE', 'WEIGHT', 'REGION', 'EEQMASTER'):
            index += 3
        elif key == 'UNPLACED':
            index += 2
        else:
            raise InputError(f'{where(path, start)}: unparsed component option {key} of {name}')
    if name in layout.components:
        raise InputError(f'{where(path, start)}: component {name} twice')
    layout.components[name] = cell


def read_pin(layout, tokens, path, start):
    name = unescape(tokens[1])
    entry = {'net': None, 'direction': None, 'use': 'SIGNAL'}
    for index, token in enumerate(tokens):
        if token != '+':
            continue
        key = tokens[index + 1]
        if key == 'NET':
            entry['net'] = unescape(tokens[index + 2])
        elif key == 'DIRECTION':
            entry['direction'] = tokens[index + 2].lower()
        elif key == 'USE':
            entry['use'] = tokens[index + 2]
    if entry['net'] is None:
        raise InputError(f'{where(path, start)}: pin {name} has no net')
    layout.ports[name] = entry


def read_net(layout, tokens, path, start, via_layers):
    name = unescape(tokens[1])
    pins = []
    index = 2
    while tokens[index] == '(':
        close = tokens.index(')', index)
        inner = tokens[index + 1:close]
        if len(inner) == 2 or (len(inner) == 4 and inner[2:] == ['+', 'SYNTHESIZED']):
            pins.append((unescape(inner[0]), inner[1]))
        else:
            raise InputError(f'{where(path, start)}: unparsed connection of net {name}')
        index = close + 1
    use = 'SIGNAL'
    wire = collections.Counter()
    while tokens[index] != ';':
        if tokens[index] != '+':
            raise InputError(f'{where(path, start)}: unparsed net {name} at {tokens[index]}')
        key = tokens[index + 1]
        index += 2
        if key == 'USE':
            use = tokens[index]
            index += 1
        elif key in ('SOURCE', 'NONDEFAULTRULE', 'WEIGHT', 'PATTERN', 'ESTCAP', 'FREQUENCY', 'XTALK', 'ORIGINAL'):
            index += 1
        elif key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            index = read_routing(layout, tokens, index, wire, via_layers, path, start, name)
        else:
            raise InputError(f'{where(path, start)}: unparsed option {key} of net {name}')
    if name in layout.nets:
        raise InputError(f'{where(path, start)}: net {name} twice')
    layout.nets[name] = {'use': use, 'pins': pins}
    if use not in ('POWER', 'GROUND'):
        layout.wire.update(wire)


def read_routing(layout, tokens, index, wire, via_layers, path, start, name):
    layer = tokens[index]
    index += 1
    previous = None
    after_via = False
    while tokens[index] not in ('+', ';'):
        token = tokens[index]
        if token == 'NEW':
            layer = tokens[index + 1]
            previous = None
            after_via = False
            index += 2
        elif token == '(':
            close = index + 3 if tokens[index + 3] == ')' else index + 4
            if tokens[close] != ')':
                raise InputError(f'{where(path, start)}: unparsed point in net {name}')
            x = previous[0] if tokens[index + 1] == '*' else int(tokens[index + 1])
            y = previous[1] if tokens[index + 2] == '*' else int(tokens[index + 2])
            if previous is not None:
                if x != previous[0] and y != previous[1]:
                    raise InputError(f'{where(path, start)}: diagonal wire in net {name}')
                wire[layer] += abs(x - previous[0]) + abs(y - previous[1])
                if after_via:
                    layout.points_after_via += 1
            previous = (x, y)
            index = close + 1
        elif token == 'RECT':
            if tokens[index + 1] != '(' or tokens[index + 6] != ')':
                raise InputError(f'{where(path, start)}: unparsed patch in net {name}')
            index += 7
        elif token == 'VIRTUAL':
            previous = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 5
        elif token == 'TAPER':
            index += 1
        elif token in ('TAPERRULE', 'STYLE', 'MASK'):
            index += 2
        elif token in via_layers:
            layout.vias[token] += 1
            metals = via_layers[token]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            after_via = True
            index += 1
            if tokens[index] in ORIENTS:
                index += 1
        else:
            raise InputError(f'{where(path, start)}: unknown token {token} in the wires of net {name}')
    return index


def read_macro_additions(path):
    additions = {}
    seen = set()

    def visit(file):
        if file in seen:
            return
        seen.add(file)
        with open(file, 'rb') as handle:
            config = tomllib.load(handle)
        includes = config.get('include', [])
        for include in [includes] if isinstance(includes, str) else includes:
            visit(include)
        for cell, milliwatts in config.get('power', {}).get('macro_mw', {}).items():
            additions[cell] = float(milliwatts)

    visit(path)
    return additions


# analysis

class Design:
    def __init__(self, power, cells, directions, layout):
        self.power = power
        self.cells = cells
        self.directions = directions
        self.layout = layout
        self.pins_of = collections.defaultdict(dict)
        self.loads = collections.defaultdict(list)
        self.port_loads = collections.defaultdict(list)
        self.check_instances()
        self.connect()

    def check_instances(self):
        for name, (cell, *_) in self.power.items():
            if name not in self.layout.components:
                raise InputError(f'{name} ({cell}) of the power table is not in the DEF')
            if self.layout.components[name] != cell:
                raise InputError(f'{name} is {cell} in the power table and {self.layout.components[name]} in the DEF')
        missing = [name for name, cell in self.layout.components.items()
                   if name not in self.power and not (FILL.match(cell) or TAP.match(cell) or DECAP.match(cell))]
        if missing:
            raise InputError(f'{len(missing)} instances of the DEF are not in the power table, {missing[0]} first')
        for cell in set(self.layout.components.values()):
            if cell not in self.cells or self.cells[cell]['size'] is None:
                raise InputError(f'cell {cell} has no LEF macro with a size')

    def direction(self, cell, pin):
        lef = self.cells[cell]['pins'].get(pin, {}).get('direction')
        liberty = self.directions.get(cell, {}).get(pin)
        if liberty is None:
            liberty = self.directions.get(cell, {}).get(re.sub(r'\[\d+\]$', '', pin))
        if lef is not None and liberty is not None and lef != liberty:
            raise InputError(f'{cell}/{pin} is {lef} in the LEF and {liberty} in the Liberty files')
        if lef is None and liberty is None:
            raise InputError(f'no direction of {cell}/{pin} in the LEF or the Liberty files')
        return lef or liberty

    def connect(self):
        components = self.layout.components
        for net, entry in self.layout.nets.items():
            if entry['use'] in ('POWER', 'GROUND'):
                continue
            drivers = []
            for instance, pin in entry['pins']:
                if instance == 'PIN':
                    port = self.layout.ports.get(pin)
                    if port is None:
                        raise InputError(f'net {net} names pin {pin}, which the DEF does not have')
                    if port['direction'] == 'input':
                        drivers.append(('PIN', pin))
                    else:
                        self.port_loads[net].append(pin)
                    continue
                if instance not in components:
                    raise InputError(f'net {net} names instance {instance}, which the DEF does not have')
                cell = components[instance]
                self.pins_of[instance][pin] = net
                if self.direction(cell, pin) == 'output':
                    drivers.append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))
            if len(drivers) > 1:
                raise InputError(f'net {net} has {len(drivers)} drivers')

    def cell(self, instance):
        return self.layout.components[instance]

    def is_macro(self, instance):
        return self.cells[self.cell(instance)]['class'] == 'BLOCK'

    def output_nets(self, instance):
        cell = self.cell(instance)
        return [net for pin, net in self.pins_of[instance].items() if self.direction(cell, pin) == 'output']

    def trace_clocks(self, clocks):
        self.flop_clock = {}
        self.tree = {}
        self.gates = {}
        self.macro_clocks = collections.Counter()
        self.clock_other = collections.Counter()
        seen = set()
        queue = []
        for clock in clocks:
            port = self.layout.ports.get(clock)
            if port is None:
                raise InputError(f'no clock port {clock} in the DEF')
            queue.append((port['net'], clock, False))
        while queue:
            net, clock, gated = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                cell = self.cell(instance)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    self.tree[instance] = (clock, gated)
                    queue.extend((out, clock, gated) for out in self.output_nets(instance))
                elif GATE.match(cell) and pin == 'CLK':
                    self.gates[instance] = (clock, gated)
                    queue.extend((out, clock, True) for out in self.output_nets(instance))
                elif FLOP.match(cell) and pin == 'CLK':
                    self.flop_clock[instance] = (clock, gated)
                elif self.is_macro(instance):
                    self.macro_clocks[(clock, pin)] += 1
                else:
                    self.clock_other[f'{base(cell)}/{pin}'] += 1

    def behind_gates(self):
        behind = collections.defaultdict(list)
        for gate in self.gates:
            queue = list(self.output_nets(gate))
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in self.loads[net]:
                    cell = self.cell(instance)
                    if BUFFER.match(cell) or INVERTER.match(cell):
                        queue.extend(self.output_nets(instance))
                    elif (FLOP.match(cell) and pin == 'CLK') or self.is_macro(instance):
                        behind[gate].append(instance)
        return behind

    def hold_ends(self, holds):
        memo = {}

        def ends(instance, path):
            if instance in memo:
                return memo[instance]
            if instance in path:
                raise InputError(f'hold buffers {instance} form a loop')
            found = set()
            for net in self.output_nets(instance):
                for load, pin in self.loads[net]:
                    if load in holds:
                        found |= ends(load, path | {instance})
                    else:
                        found.add((load, pin))
                for port in self.port_loads[net]:
                    found.add(('PIN', port))
            memo[instance] = frozenset(found)
            return memo[instance]

        for instance in holds:
            ends(instance, frozenset())
        return memo

    def through_logic(self, instance):
        kinds = set()
        queue = [instance]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.output_nets(current):
                for load, pin in self.loads[net]:
                    kind = self.end_kind(load, pin)[0]
                    cell = self.cell(load)
                    if kind != 'other' or FLOP.match(cell) or GATE.match(cell):
                        kinds.add(kind if kind != 'other' else 'other pin of a flop or gate')
                    else:
                        queue.append(load)
                if self.port_loads[net]:
                    kinds.add('output port')
        return kinds

    def end_kind(self, instance, pin):
        if instance == 'PIN':
            return 'output port', 'port'
        cell = self.cell(instance)
        if FLOP.match(cell) and pin == 'D':
            return 'flop D pin', None
        if FLOP.match(cell) and pin == 'SI':
            return 'flop SI pin', None
        if self.is_macro(instance):
            return 'macro input', None
        if GATE.match(cell) and pin in ('ENA', 'SE'):
            return 'clock gate ENA/SE', None
        return 'other', f'{prefix_of(instance)} {base(cell)}/{pin}'


def base(cell):
    return re.sub(r'_ASAP7_75t_\w+$', '', cell)


# output

def table(title, header, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(('   * - ' if index == 0 else '     - ') + str(value))
    return '\n'.join(lines) + '\n'


def mw(watts, digits=2):
    return f'{watts * 1e3:,.{digits}f}'


def count(value):
    return f'{value:,}'


def area(value):
    return f'{value:,.1f}'


def main():
    parser = argparse.ArgumentParser(description='power and area by group from sign-off\'s per-instance power')
    parser.add_argument('--power', required=True, help='power/instances.tsv of a sign-off run')
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the same layout')
    parser.add_argument('--lef', nargs='+', required=True, help='technology, cell and macro LEF files')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty files, for pin directions')
    parser.add_argument('--report', help='report.json of the run, to compare its power figures')
    parser.add_argument('--config', help='sign-off configuration of the run, for its macro power additions')
    parser.add_argument('--stages', nargs='*', default=[], help='DEF files of earlier stages, for where each name '
                        'prefix first appears')
    parser.add_argument('--clocks', nargs='+', default=['clk', 'axi_clk'])
    parser.add_argument('--title', default='Power and area by group')
    args = parser.parse_args()

    try:
        files = [args.power, args.def_file] + args.lef + args.liberty
        files += [file for file in (args.report, args.config) if file] + args.stages
        for file in files:
            if not os.path.isfile(file):
                raise InputError(f'{file} does not exist')
        if args.report and not args.config:
            raise InputError('--report needs --config, since the run\'s power_mw holds the configuration\'s '
                             'macro power')
        power = read_power(args.power)
        cells, via_layers, layer_types = read_lef(args.lef)
        directions = read_liberty(args.liberty)
        layout = read_def(args.def_file, via_layers, layer_types)
        design = Design(power, cells, directions, layout)
        design.trace_clocks(args.clocks)
        report = json.load(open(args.report)) if args.report else None
        additions = read_macro_additions(args.config) if args.config else {}
        stages = {path: read_stage(path) for path in args.stages}
        text = write(args, design, report, additions, stages)
    except (InputError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f'FAIL: {error}', file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)


def stage_table(stages, prefix_by_name):
    columns = sorted({prefix for counts in stages.values() for prefix in counts} | set(prefix_by_name.values()))
    columns = [prefix for prefix in columns if prefix not in ('synthesis', 'fill', 'taps')]
    final = collections.Counter(prefix_by_name.values())
    rows = [[os.path.basename(path)] + [count(counts.get(prefix, 0)) for prefix in columns]
            for path, counts in stages.items()]
    rows.append(['this layout'] + [count(final.get(prefix, 0)) for prefix in columns])
    text = ['Cells by name prefix at each stage\n----------------------------------\n']
    text.append('The stage layouts given show where each prefix first appears, which tells what made it when one '
                'stage runs only one of the commands.\n')
    text.append(table('Cells by name prefix at each stage layout', ['layout'] + columns, rows))
    return '\n'.join(text)


def read_stage(path):
    layout = Layout()
    with open(path) as handle:
        text = enumerate(handle, 1)
        for number, line in text:
            words = line.split()
            if words[:1] == ['COMPONENTS']:
                for start, tokens in statements(text, path, 'COMPONENTS'):
                    read_component(layout, tokens, path, start)
                if len(layout.components) != int(words[1]):
                    raise InputError(f'{path}: {len(layout.components)} components read, {words[1]} declared')
                return collections.Counter(prefix_of(name) for name in layout.components)
    raise InputError(f'{path}: no COMPONENTS section')


def write(args, design, report, additions, stages):
    layout = design.layout
    components = layout.components
    power = design.power
    dbu = layout.units

    def cell_area(instance):
        width, height = design.cells[components[instance]]['size']
        return width * height

    def figures(names):
        values = [0.0, 0.0, 0.0, 0.0]
        for name in names:
            if name in power:
                for index in range(4):
                    values[index] += power[name][index + 1]
        return values

    # groups, in order of precedence
    names_by_group = collections.defaultdict(list)
    group_of = {}
    prefix_by_name = {name: prefix_of(name) for name in components}
    clock_named = {name for name in components if prefix_by_name[name] == 'clkbuf'}
    for name, cell in components.items():
        prefix = prefix_by_name[name]
        if FILL.match(cell) or TAP.match(cell) or DECAP.match(cell):
            group = 'fill, taps and decaps'
        elif design.is_macro(name):
            group = 'macros'
        elif FLOP.match(cell):
            group = 'flip-flops'
        elif GATE.match(cell):
            group = 'clock gates'
        elif name in design.tree or name in clock_named:
            group = 'clock tree buffers'
        elif prefix == 'hold' or cell.startswith('HB'):
            group = 'hold buffers'
        elif prefix == 'scan_en':
            group = 'scan_en tree buffers'
        elif prefix in REPAIR_PREFIXES and (BUFFER.match(cell) or INVERTER.match(cell)):
            group = 'repair buffers'
        else:
            group = 'other logic'
        group_of[name] = group
        names_by_group[group].append(name)

    order = ['flip-flops', 'clock tree buffers', 'clock gates', 'hold buffers', 'repair buffers',
             'scan_en tree buffers', 'other logic']
    standard = [name for group in order for name in names_by_group[group]]
    standard_power = figures(standard)
    out = []
    out.append(f'{args.title}\n{"=" * len(args.title)}\n')
    out.append(f'Made by ``scripts/power_table.py`` from sign-off\'s per-instance power ``{args.power}`` '
               f'({len(power):,} instances, at the run\'s typical corner) and the layout ``{args.def_file}`` '
               f'({len(components):,} components, {len(layout.nets):,} nets), with cell areas from the LEF files '
               f'and pin directions from the LEF and Liberty files. Every instance of the table is in the DEF and '
               f'every DEF instance but fill and taps is in the table.\n')

    # power by group
    rows = []
    for group in order + ['macros']:
        names = names_by_group[group]
        internal, switching, leakage, total = figures(names)
        rows.append([group, count(len(names)), area(sum(cell_area(name) for name in names)), mw(internal),
                     mw(switching), mw(leakage, 3), mw(total)])
    internal, switching, leakage, total = standard_power
    rows.insert(len(order), ['standard cells', count(len(standard)), area(sum(cell_area(n) for n in standard)),
                             mw(internal), mw(switching), mw(leakage, 3), mw(total)])
    every = list(power)
    internal, switching, leakage, total = figures(every)
    instances = [name for name in components if group_of[name] != 'fill, taps and decaps']
    rows.append(['all (the power table)', count(len(instances)), area(sum(cell_area(n) for n in instances)),
                 mw(internal), mw(switching), mw(leakage, 3), mw(total)])
    out.append('Power by group\n--------------\n')
    out.append('Each instance is in the first group of this order that it fits: macros, flip-flops (SDF*, DFF*), '
               'clock gates (ICG*), clock tree buffers (every buffer and inverter on a clock net traced from '
               f'{" and ".join(args.clocks)}, and every clkbuf_* cell), hold buffers (hold* and HB*), scan_en tree '
               'buffers (scan_en_*), repair buffers (buffers and inverters named by repair_design, repair_timing '
               'for setup, or buffer_ports), then other logic. Spare cells and the ECO\'s cells count as flip-flops '
               'or other logic by their cell.\n')
    out.append(table('Power at the typical corner by group (mW), area in um2',
                     ['group', 'cells', 'area', 'internal', 'switching', 'leakage', 'total'], rows))

    tree_by_name = len(clock_named)
    traced = len(design.tree)
    off_trace = len(clock_named - set(design.tree))
    unnamed = len(set(design.tree) - clock_named)
    out.append(f'The clock trace finds {traced:,} buffers and inverters on clock nets, {unnamed:,} of them not named '
               f'clkbuf_*. Of the {tree_by_name:,} clkbuf_* cells, {off_trace:,} are off the trace. '
               f'{len(design.gates):,} clock gates and {sum(design.macro_clocks.values()):,} macro clock pins are on '
               f'the trace.')
    if design.clock_other:
        out.append(' Other cells on clock nets: ' +
                   ', '.join(f'{pin} ({number})' for pin, number in sorted(design.clock_other.items())) + '.')
    out.append('\n')

    if report is not None:
        out.append(compare(design, report, additions, names_by_group, figures, standard))

    # flops by unit
    out.append('Flip-flops by unit\n------------------\n')
    out.append('A flop is clocked every cycle when its clock pin is reached from a clock port through buffers and '
               'inverters alone, and gated when a clock gate is on the way. An unclocked flop is reached from no '
               'clock port.\n')
    units = collections.defaultdict(lambda: {'every': [], 'gated': [], 'unclocked': []})
    for name in names_by_group['flip-flops']:
        if prefix_by_name[name] == 'spare':
            unit = 'spare field'
        elif '.' in name:
            unit = name.split('.')[0]
        else:
            unit = 'top level'
        clock = design.flop_clock.get(name)
        state = 'unclocked' if clock is None else ('gated' if clock[1] else 'every')
        units[unit][state].append(name)
    rows = []
    totals = {'every': [], 'gated': [], 'unclocked': []}

    def per_flop(names):
        return f'{figures(names)[3] * 1e6 / len(names):.2f}' if names else '-'

    every_cycle = sorted(power[name][4] for unit in units.values() for name in unit['every'])
    closed_below = every_cycle[len(every_cycle) // 2] / 2 if every_cycle else 0.0

    def closed(names):
        return sum(1 for name in names if power[name][4] < closed_below)

    def unit_key(unit):
        return -sum(len(names) for names in units[unit].values())

    for unit in sorted(units, key=unit_key):
        entry = units[unit]
        names = entry['every'] + entry['gated'] + entry['unclocked']
        for state in totals:
            totals[state] += entry[state]
        rows.append([unit, count(len(names)), count(len(entry['every'])), count(len(entry['gated'])),
                     count(closed(entry['gated'])), count(len(entry['unclocked'])), mw(figures(names)[3]),
                     per_flop(entry['every']), per_flop(entry['gated'])])
    names = totals['every'] + totals['gated'] + totals['unclocked']
    rows.append(['all', count(len(names)), count(len(totals['every'])), count(len(totals['gated'])),
                 count(closed(totals['gated'])), count(len(totals['unclocked'])), mw(figures(names)[3]),
                 per_flop(totals['every']), per_flop(totals['gated'])])
    out.append(f'A gated flop counts as mostly idle when it draws less than half the median power of the flops '
               f'clocked every cycle ({closed_below * 1e6:.2f} uW).\n')
    out.append(table('Flip-flops by unit, power at the typical corner',
                     ['unit', 'flops', 'every cycle', 'gated', 'gated, mostly idle', 'unclocked', 'power (mW)',
                      'uW a flop, every cycle', 'uW a flop, gated'], rows))
    by_clock = collections.Counter(clock for clock, gated in design.flop_clock.values())
    out.append('Flops by clock: ' + ', '.join(f'{clock} {by_clock[clock]:,}' for clock in args.clocks) + '.\n')

    # clock gates and what they clock
    out.append('Clock gates\n-----------\n')
    rows = []
    behind = design.behind_gates()
    kinds = collections.defaultdict(list)
    for gate in names_by_group['clock gates']:
        parts = gate.split('.')
        kinds['.'.join([re.sub(r'\[\d+\]', '[k]', part) for part in parts[:2]] + parts[2:])].append(gate)
    for kind in sorted(kinds):
        gates = kinds[kind]
        flops = [name for gate in gates for name in behind.get(gate, []) if FLOP.match(components[name])]
        macros = [name for gate in gates for name in behind.get(gate, []) if design.is_macro(name)]
        rows.append([kind, count(len(gates)), count(len(flops)), count(closed(flops)), count(len(macros)),
                     per_flop(flops), f'{figures(gates)[3] * 1e6 / len(gates):.2f}'])
    out.append('Gates are listed by instance path, with the indices of the first two levels of the path shown as '
               '[k]. The flops and macros behind a gate are those whose clock pin its output reaches through '
               'buffers and inverters.\n')
    out.append(table('Clock gates by instance path, power at the typical corner',
                     ['gates', 'count', 'flops behind them', 'of them mostly idle', 'macros behind them',
                      'uW a flop', 'uW a gate'], rows))

    # clock tree by size
    out.append('Clock tree buffers by size\n--------------------------\n')
    sizes = collections.defaultdict(list)
    for name in names_by_group['clock tree buffers']:
        sizes[base(components[name])].append(name)
    sinks = set()
    for name in names_by_group['clock tree buffers']:
        for net in design.output_nets(name):
            for load, pin in design.loads[net]:
                cell = components[load]
                if (FLOP.match(cell) and pin == 'CLK') or design.is_macro(load) or (GATE.match(cell) and pin == 'CLK'):
                    sinks.add(name)
    rows = []

    def size_key(cell):
        digits = re.search(r'x(\d+)', cell)
        return (re.sub(r'x.*', '', cell), int(digits.group(1)) if digits else 0, cell)

    for cell in sorted(sizes, key=size_key):
        names = sizes[cell]
        gated = sum(1 for name in names if design.tree.get(name, (None, False))[1])
        axi = sum(1 for name in names if design.tree.get(name, ('clk',))[0] == 'axi_clk')
        rows.append([cell, count(len(names)), count(sum(1 for name in names if name in sinks)), count(gated),
                     count(axi), area(sum(cell_area(name) for name in names)), mw(figures(names)[3])])
    names = names_by_group['clock tree buffers']
    rows.append(['all', count(len(names)), count(len(sinks)),
                 count(sum(1 for name in names if design.tree.get(name, (None, False))[1])),
                 count(sum(1 for name in names if design.tree.get(name, ('clk',))[0] == 'axi_clk')),
                 area(sum(cell_area(name) for name in names)), mw(figures(names)[3])])
    out.append(table('Clock tree buffers by cell, power at the typical corner',
                     ['cell', 'buffers', 'driving sinks', 'behind a gate', 'on axi_clk', 'area (um2)',
                      'power (mW)'], rows))
    out.append('A buffer drives sinks when a flop\'s or clock gate\'s clock pin or a macro pin hangs on its output.\n')

    # hold buffers by endpoint
    out.append('Hold buffers by endpoint\n------------------------\n')
    holds = set(names_by_group['hold buffers'])
    ends = design.hold_ends(holds)
    buffers = collections.defaultdict(list)
    pins = collections.defaultdict(set)
    others = collections.Counter()
    for name in holds:
        kinds = set()
        for instance, pin in ends[name]:
            kind = design.end_kind(instance, pin)[0]
            kinds.add(kind)
            pins[kind].add((instance, pin))
        kind = kinds.pop() if len(kinds) == 1 else ('no load' if not kinds else 'several kinds')
        buffers[kind].append(name)
    for instance, pin in pins['other']:
        others[design.end_kind(instance, pin)[1]] += 1
    rows = []
    for kind in HOLD_KINDS:
        names = buffers[kind]
        end_pins = count(len(pins[kind])) if kind in pins else '0'
        if kind in ('several kinds', 'no load'):
            end_pins = '-'
        rows.append([kind, count(len(names)), end_pins, mw(figures(names)[3], 3)])
    rows.append(['all', count(len(holds)), count(len(set().union(*ends.values())) if ends else 0),
                 mw(figures(list(holds))[3], 3)])
    out.append('Each hold buffer is traced forward through further hold buffers to the pins at the end of its chain. '
               'It counts under a kind when every such pin is of that kind. End pins are counted once each.\n')
    out.append(table('Hold buffers by the pins that their chains drive',
                     ['end pins', 'hold buffers', 'end pins reached', 'power (mW)'], rows))
    if others:
        out.append('Other end pins: ' + ', '.join(f'{pin} {number:,}' for pin, number in others.most_common(12)) +
                   ('' if len(others) <= 12 else f' and {len(others) - 12} more kinds') + '.\n')
    onward = collections.Counter()
    for name in buffers['other']:
        kinds = set()
        for instance, pin in ends[name]:
            if instance != 'PIN':
                kinds |= design.through_logic(instance)
        onward[' and '.join(sorted(kinds)) or 'nothing'] += 1
    if onward:
        out.append('Traced on through logic to the next flop, clock gate, macro or port, the chains of the '
                   f'{len(buffers["other"]):,} hold buffers of kind other end at: ' +
                   ', '.join(f'{kinds} {number:,}' for kinds, number in onward.most_common()) + '.\n')
    mixed = collections.Counter()
    for name in buffers['several kinds']:
        mixed[' + '.join(sorted({design.end_kind(instance, pin)[0] for instance, pin in ends[name]}))] += 1
    if mixed:
        out.append('Several kinds: ' + ', '.join(f'{kinds} {number:,}' for kinds, number in mixed.most_common()) +
                   '.\n')
    by_cell = collections.Counter(base(components[name]) for name in holds)
    out.append('Hold buffers by cell: ' + ', '.join(f'{cell} {number:,}' for cell, number in sorted(by_cell.items()))
               + '.\n')

    # cells by name prefix
    out.append('Cells by name prefix\n--------------------\n')
    prefixes = collections.defaultdict(list)
    for name in components:
        prefixes[prefix_by_name[name]].append(name)
    known = {prefix: (maker, meaning, basis) for prefix, pattern, maker, meaning, basis in PREFIXES}
    rows = []
    for prefix in sorted(prefixes, key=lambda key: -len(prefixes[key])):
        names = prefixes[prefix]
        if prefix in ('fill', 'taps'):
            continue
        groups = collections.Counter(group_of[name] for name in names)
        buffered = sum(1 for name in names if BUFFER.match(components[name]) or INVERTER.match(components[name]))
        if prefix == 'synthesis':
            maker, meaning, basis = 'synthesis', 'cells of the synthesized netlist', 'names kept from synthesis'
        elif prefix in known:
            maker, meaning, basis = known[prefix]
        else:
            maker, meaning, basis = 'unknown', 'unknown', 'none'
        rows.append([prefix, maker, count(len(names)), count(buffered), mw(figures(names)[3]),
                     ', '.join(f'{group} {number:,}' for group, number in groups.most_common()), meaning, basis])
    out.append('Names are matched whole (rebuffer and a number, clkbuf\\_ and anything). A name with a dot or of the '
               'form _N_ comes from synthesis. Where the basis says "name only", the command and the meaning are '
               'inferred from the layout tool\'s name alone; the cells that the project\'s scripts add are named in '
               'those scripts.\n')
    out.append(table('Cells by name prefix, power at the typical corner',
                     ['prefix', 'made by', 'cells', 'buffers and inverters', 'power (mW)', 'groups', 'meaning',
                      'basis of the meaning'], rows))

    # repair buffers by reason
    out.append('Repair buffers by reason\n------------------------\n')
    rows = []
    for prefix in sorted(REPAIR_PREFIXES, key=lambda key: -len(prefixes.get(key, []))):
        names = [name for name in prefixes.get(prefix, []) if group_of[name] == 'repair buffers']
        if not names:
            continue
        maker, meaning, basis = known[prefix]
        inverters = sum(1 for name in names if INVERTER.match(components[name]))
        rows.append([prefix, maker, count(len(names)), count(inverters), area(sum(cell_area(n) for n in names)),
                     mw(figures(names)[3], 3), meaning, basis])
    names = names_by_group['repair buffers']
    rows.append(['all', 'repair', count(len(names)),
                 count(sum(1 for name in names if INVERTER.match(components[name]))),
                 area(sum(cell_area(n) for n in names)), mw(figures(names)[3], 3), 'the repair buffers group', '-'])
    out.append(table('Repair buffers by name prefix',
                     ['prefix', 'made by', 'cells', 'of them inverters', 'area (um2)', 'power (mW)', 'meaning',
                      'basis of the meaning'], rows))
    for prefix in ('remap', 'clone'):
        if prefix in prefixes:
            names = prefixes[prefix]
            buffered = sum(1 for name in names if BUFFER.match(components[name]) or INVERTER.match(components[name]))
            out.append(f'The {len(names):,} {prefix} cells that repair_timing made are logic gates ({buffered:,} of '
                       'them buffers or inverters) and count as other logic.\n')

    # area and wire length
    out.append('Cell area and wire length\n-------------------------\n')
    kinds = collections.defaultdict(list)
    for name, cell in components.items():
        if FILL.match(cell):
            kinds['fill'].append(name)
        elif TAP.match(cell):
            kinds['taps'].append(name)
        elif DECAP.match(cell):
            kinds['decaps'].append(name)
        elif design.is_macro(name):
            kinds['macros'].append(name)
        else:
            kinds['standard cells'].append(name)
    rows = []
    for kind in ('standard cells', 'fill', 'taps', 'decaps', 'macros'):
        names = kinds[kind]
        rows.append([kind, count(len(names)), area(sum(cell_area(name) for name in names))])
    macros = set(kinds['macros'])
    rows.append(['standard cells with fill, taps and decaps', count(len(components) - len(macros)),
                 area(sum(cell_area(name) for name in components if name not in macros))])
    rows.append(['all cells', count(len(components)), area(sum(cell_area(name) for name in components))])
    x0, y0, x1, y1 = layout.die
    die = (x1 - x0) * (y1 - y0) / dbu ** 2
    rows.append(['die', '1', area(die)])
    out.append(table('Cell area (um2) from the LEF sizes', ['cells', 'count', 'area'], rows))
    wire = sum(layout.wire.values()) / dbu
    rows = [[layer, f'{length / dbu:,.1f}'] for layer, length in sorted(layout.wire.items())]
    rows.append(['all', f'{wire:,.1f}'])
    out.append(table('Wire length of the signal and clock nets (um), from the DEF\'s routes', ['layer', 'length'],
                     rows))
    if layout.points_after_via:
        layers = (f'{layout.points_after_via:,} wires continue past a via within a path and count on the via\'s '
                  'other metal layer.')
    else:
        layers = 'No wire continues past a via within a path, so each length counts on the layer that its path names.'
    out.append(f'The routes hold {sum(layout.vias.values()):,} vias. Patches (RECT) and vias add no length. {layers}\n')
    if stages:
        out.append(stage_table(stages, prefix_by_name))
    return '\n'.join(out)


def compare(design, report, additions, names_by_group, figures, standard):
    figures_json = report.get('figures', {})
    needed = ['power_mw', 'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'clock_power_mw',
              'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw']
    missing = [key for key in needed if key not in figures_json]
    if missing:
        raise InputError(f'report.json lacks {", ".join(missing)}')
    macros = names_by_group['macros']
    added = 0.0
    for name in macros:
        cell = design.layout.components[name]
        added += additions.get(cell, 0.0)
    every = figures(list(design.power))
    clock = figures(names_by_group['clock tree buffers'] + names_by_group['clock gates'])
    sequential = figures(names_by_group['flip-flops'])
    macro = figures(macros)
    apart = set(names_by_group['clock tree buffers'] + names_by_group['clock gates'] + names_by_group['flip-flops'])
    combinational = figures([name for name in standard if name not in apart])
    rows = [
        ['power_mw', figures_json['power_mw'], every[3] * 1e3 + added, 'every instance, and the configuration\'s '
         f'{added:.2f} mW on the macros'],
        ['internal_power_mw', figures_json['internal_power_mw'], every[0] * 1e3, 'every instance'],
        ['switching_power_mw', figures_json['switching_power_mw'], every[1] * 1e3, 'every instance'],
        ['leakage_power_mw', figures_json['leakage_power_mw'], every[2] * 1e3, 'every instance'],
        ['clock_power_mw', figures_json['clock_power_mw'], clock[3] * 1e3, 'clock tree buffers and clock gates'],
        ['sequential_power_mw', figures_json['sequential_power_mw'], sequential[3] * 1e3, 'flip-flops'],
        ['combinational_power_mw', figures_json['combinational_power_mw'], combinational[3] * 1e3,
         'hold, repair and scan_en buffers and other logic'],
        ['macro_power_mw', figures_json['macro_power_mw'], macro[3] * 1e3 + added,
         f'macros, and the configuration\'s {added:.2f} mW on them'],
    ]
    out = ['Against the run\'s figures\n--------------------------\n']
    parts = ', '.join(f'{cell} {value:g} mW' for cell, value in sorted(additions.items()))
    out.append(f'Sign-off\'s power_mw adds the configuration\'s power of each macro instance ({parts or "none"}), '
               'which the per-instance table does not hold. The figures below are in mW.\n')
    table_rows = []
    worst = 0.0
    for key, value, mine, basis in rows:
        difference = mine - value
        worst = max(worst, abs(difference))
        table_rows.append([key, f'{value:.3f}', f'{mine:.3f}', f'{difference:+.3f}', basis])
    # the sums must come out at sign-off's figures, else the table and the report are not of one run
    if worst > 0.01:
        raise InputError(f'the table\'s sums miss report.json\'s power figures by up to {worst:.3f} mW')
    out.append(table('Sign-off figures against the sums of this table',
                     ['figure', 'report.json', 'this table', 'difference', 'sum of'], table_rows))
    cells = report['figures'].get('cell_area_um2')
    wire = report['figures'].get('wire_length_um')
    out.append(f'The largest difference is {worst:.3f} mW. The run gives cell_area_um2 '
               f'{cells if cells is None else format(cells, ",.1f")} and wire_length_um '
               f'{wire if wire is None else format(wire, ",.1f")}, for the tables below.\n')
    return '\n'.join(out)


if __name__ == '__main__':
    main()
