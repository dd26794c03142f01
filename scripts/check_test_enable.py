#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  )""", re.X | re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DIGIT_BITS = {"b": 1, "o": 3, "h": 4}

BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(CK)?INV")
TIE = re.compile(r"TIE(LO|HI)")
CLOCK_GATE = re.compile(r"ICGx")
MACRO_ENABLES = ("ren_in", "wen_in")

Connection = collections.namedtuple("Connection", "bits start end")
Instance = collections.namedtuple("Instance", "master pins position")
Trace = collections.namedtuple("Trace", "end depth inversions detail")


class NetlistError(Exception):
    pass


def shown(name):
    return name[1:] if name.startswith("\\") else name


def written(net):
    # an escaped name ends at white space, so it takes a space before whatever follows
    return net + " " if net.startswith("\\") and " [" not in net else net


def is_constant(net):
    return net[0].isdigit()


def constant_bits(text):
    size, _, base, digits = re.fullmatch(r"(\d+)'([sS]?)([bBoOdDhH])(.+)", text).groups()
    size = int(size)
    base = base.lower()
    digits = digits.replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"cannot read the constant {text}")
        bits = format(int(digits), "b")
    else:
        width = DIGIT_BITS[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * width
            elif int(digit, 16) < 1 << width:
                bits += format(int(digit, 16), "b").zfill(width)
            else:
                raise NetlistError(f"cannot read the constant {text}")
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "pins": {}, "range": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                    base = bus.group(1) if bus else pin
                    master["pins"][base] = words[1]
                    if bus:
                        low, high = master["range"].get(base, (int(bus.group(2)), int(bus.group(2))))
                        master["range"][base] = (min(low, int(bus.group(2))), max(high, int(bus.group(2))))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            self.text = file.read()
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.connections = collections.defaultdict(list)
        self.drivers = None
        self.tokens = self.scan()
        self.token = next(self.tokens)
        modules = []
        while self.token[0] != "end":
            modules.append(self.module())
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules, where a flat netlist has one")

    # tokens
    def scan(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind != "comment":
                yield kind, match.group(kind), match.start(kind), position
        if self.text[position:].strip():
            raise NetlistError(f"line {self.line(position)}: cannot read {self.text[position:].split()[0][:40]!r}")
        yield "end", "", len(self.text), len(self.text)

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message):
        raise NetlistError(f"line {self.line(self.token[2])}: {message}")

    def advance(self):
        token = self.token
        self.token = next(self.tokens)
        return token

    def expect(self, value):
        if self.token[1] != value or self.token[0] not in ("symbol", "name"):
            self.fail(f"expected {value!r}, found {self.token[1]!r}")
        return self.advance()

    def identifier(self):
        kind, value = self.token[:2]
        if kind == "name":
            self.advance()
            return value
        if kind == "escaped":
            self.advance()
            return value[1:] if PLAIN_NAME.match(value[1:]) else value
        self.fail(f"expected a name, found {value!r}")

    def number(self):
        if self.token[0] != "number":
            self.fail(f"expected a number, found {self.token[1]!r}")
        return int(self.advance()[1])

    def bit_range(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    # module items
    def module(self):
        self.expect("module")
        name = self.identifier()
        if self.token[1] == "(":
            self.advance()
            while self.token[1] != ")":
                self.identifier()
                if self.token[1] == ",":
                    self.advance()
                elif self.token[1] != ")":
                    self.fail(f"cannot read the port list at {self.token[1]!r}")
            self.advance()
        self.expect(";")
        while self.token[1] != "endmodule" or self.token[0] != "name":
            if self.token[0] == "end":
                self.fail(f"module {name} has no endmodule")
            self.item()
        self.advance()
        return name

    def item(self):
        kind, value = self.token[:2]
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            self.declaration()
        elif kind == "name" and value == "assign":
            self.assign()
        elif kind in ("name", "escaped"):
            self.instance()
        else:
            self.fail(f"cannot read a statement that starts with {value!r}")

    def declaration(self):
        direction = self.advance()[1]
        if direction != "wire" and self.token[1] == "wire":
            self.advance()
        span = self.bit_range() if self.token[1] == "[" else None
        while True:
            name = self.identifier()
            if span:
                self.ranges[name] = span
            if direction != "wire":
                self.ports[name] = direction
            if self.token[1] != ",":
                break
            self.advance()
        self.expect(";")

    def assign(self):
        self.advance()
        while True:
            target = self.expression()
            self.expect("=")
            source = self.expression()
            if len(target) != len(source):
                self.fail(f"assign of {len(source)} bits to {len(target)}")
            for net, value in zip(target, source):
                if is_constant(net):
                    self.fail(f"assign to the constant {net}")
                self.assigns.append((net, value))
            if self.token[1] != ",":
                break
            self.advance()
        self.expect(";")

    def instance(self):
        position = self.token[2]
        master = self.identifier()
        name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {shown(name)} is written twice")
        self.expect("(")
        pins = {}
        while self.token[1] != ")":
            if self.token[1] != ".":
                self.fail(f"instance {shown(name)} has a connection that is not by pin name")
            self.advance()
            pin = self.identifier()
            self.expect("(")
            start = self.token[2]
            bits = [] if self.token[1] == ")" else self.expression()
            end = self.token[2]
            self.expect(")")
            if pin in pins:
                self.fail(f"pin {pin} of {shown(name)} is connected twice")
            pins[pin] = Connection(bits, start, end)
            for bit, net in enumerate(bits):
                if not is_constant(net):
                    self.connections[net].append((name, pin, bit))
            if self.token[1] == ",":
                self.advance()
            elif self.token[1] != ")":
                self.fail(f"cannot read the connections of {shown(name)} at {self.token[1]!r}")
        self.advance()
        self.expect(";")
        self.instances[name] = Instance(master, pins, position)

    def expression(self):
        kind, value = self.token[:2]
        if value == "{" and kind == "symbol":
            self.advance()
            bits = []
            while True:
                if self.token[0] == "number":
                    self.fail("replication is not read")
                bits += self.expression()
                if self.token[1] != ",":
                    break
                self.advance()
            self.expect("}")
            return bits
        if kind == "constant":
            self.advance()
            return constant_bits(value)
        name = self.identifier()
        if self.token[1] != "[":
            return self.expand(name, *self.ranges.get(name, (None, None)))
        self.advance()
        high = self.number()
        low = high
        if self.token[1] == ":":
            self.advance()
            low = self.number()
        self.expect("]")
        return self.expand(name, high, low)

    @staticmethod
    def expand(name, high, low):
        if high is None:
            return [name]
        separator = " " if name.startswith("\\") else ""
        step = -1 if high >= low else 1
        return [f"{name}{separator}[{bit}]" for bit in range(high, low + step, step)]

    # drivers of every net, from the pin directions of the cell library
    def find_drivers(self, masters):
        self.drivers = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction in ("input", "inout"):
                for net in self.expand(port, *self.ranges.get(port, (None, None))):
                    self.drivers[net].append(("port", net))
        for target, source in self.assigns:
            self.drivers[target].append(("assign", source))
        for name, instance in self.instances.items():
            master = masters.get(instance.master)
            if master is None:
                raise self.instance_error(name, f"its cell {instance.master} is in no LEF given")
            for pin, connection in instance.pins.items():
                direction = master["pins"].get(pin)
                if direction is None:
                    raise self.instance_error(name, f"{instance.master} has no pin {pin}")
                low, high = master["range"].get(pin, (0, 0))
                if connection.bits and len(connection.bits) != high - low + 1:
                    raise self.instance_error(name, f"{len(connection.bits)} bits on pin {pin}, "
                                                    f"which has {high - low + 1}")
                if direction not in ("OUTPUT", "INOUT"):
                    continue
                for bit, net in enumerate(connection.bits):
                    if not is_constant(net):
                        label = f"{pin}[{high - bit}]" if pin in master["range"] else pin
                        self.drivers[net].append(("cell", name, label))

    # line numbers are counted only for a message, since counting them for every instance takes minutes
    def instance_error(self, name, message):
        return NetlistError(f"{shown(name)} (line {self.line(self.instances[name].position)}): {message}")

    # netlist text with pins connected anew, each change an instance, a pin and the expression it takes
    def edit(self, changes):
        spans = []
        for name, pin, text in changes:
            connection = self.instances[name].pins.get(pin)
            if connection is None:
                raise NetlistError(f"{shown(name)} has no pin {pin} to connect")
            spans.append((connection.start, connection.end, text))
        pieces = []
        position = 0
        for start, end, text in sorted(spans):
            pieces += [self.text[position:start], text]
            position = end
        pieces.append(self.text[position:])
        return "".join(pieces)


def role(master):
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    if TIE.match(master):
        return "tie"
    return "logic"


# from a net back to its source, through buffers, inverters and assigns
def trace(netlist, net):
    depth = 0
    inversions = 0
    seen = set()
    while True:
        if is_constant(net):
            return Trace("constant", depth, inversions, net)
        if net in seen:
            return Trace("loop", depth, inversions, net)
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            return Trace("open", depth, inversions, f"net {shown(net)} has no driver")
        if len(drivers) > 1:
            return Trace("drivers", depth, inversions, (net, len(drivers)))
        kind, name, *pin = drivers[0]
        if kind == "port":
            return Trace("port", depth, inversions, name)
        if kind == "assign":
            net = name
            continue
        instance = netlist.instances[name]
        cell_role = role(instance.master)
        if cell_role in ("buffer", "inverter"):
            source = instance.pins.get("A")
            if source is None or not source.bits:
                return Trace("open", depth, inversions, f"input A of {instance.master} {shown(name)} is unconnected")
            depth += 1
            inversions += cell_role == "inverter"
            net = source.bits[0]
            continue
        if cell_role == "tie":
            return Trace("tie", depth, inversions, (instance.master, name))
        return Trace("logic", depth, inversions, (instance.master, name, pin[0]))


def cells(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def path(depth, inversions):
    return f"{cells(depth - inversions, 'buffer')} and {cells(inversions, 'inverter')}"


def through(result):
    return f" through {path(result.depth, result.inversions)}" if result.depth else ""


# result class and reason of one clock gate's test enable
def judge(netlist, gate, port):
    connection = netlist.instances[gate].pins.get("SE")
    if connection is None:
        return "open", "SE unconnected (no SE pin)"
    if not connection.bits:
        return "open", "SE unconnected (empty connection)"
    result = trace(netlist, connection.bits[0])
    if result.end == "port" and result.detail == port:
        if result.inversions % 2:
            return "inverted", f"SE takes {port} inverted, through {path(result.depth, result.inversions)}"
        return "pass", result.depth
    if result.end == "port":
        return "port", f"SE driven by port {shown(result.detail)}, not {port}{through(result)}"
    if result.end in ("constant", "tie"):
        if result.end == "constant":
            value = result.detail[-1]
            source = result.detail
        else:
            value = "0" if "LO" in result.detail[0] else "1"
            source = f"tie cell {result.detail[0]} {shown(result.detail[1])}"
        if value in "01":
            level = "low" if (int(value) + result.inversions) % 2 == 0 else "high"
            return "tied", f"SE tied {level} by {source}{through(result)}"
        return "tied", f"SE tied to {source}{through(result)}"
    if result.end == "logic":
        master, name, pin = result.detail
        return "logic", f"SE driven by logic cell {master} {shown(name)} (pin {pin}){through(result)}"
    if result.end == "open":
        return "open", f"SE unconnected ({result.detail}){through(result)}"
    if result.end == "drivers":
        net, count = result.detail
        return "drivers", f"SE on net {shown(net)}, which has {count} drivers"
    return "loop", f"SE on a loop of buffers and inverters at net {shown(result.detail)}"


CLASSES = {
    "inverted": "take {port} inverted on SE",
    "tied": "have SE tied to a constant or a tie cell",
    "logic": "have SE driven by logic",
    "port": "have SE driven by another port",
    "open": "have SE unconnected",
    "drivers": "have SE on a net with several drivers",
    "loop": "have SE on a loop of buffers and inverters",
}


# read and write enables of the macros, for information only
def macro_enables(netlist, masters, port):
    found = 0
    direct = 0
    one_cell = collections.Counter()
    lines = []
    for name, instance in sorted(netlist.instances.items()):
        if masters[instance.master]["class"] != "BLOCK":
            continue
        for pin in MACRO_ENABLES:
            connection = instance.pins.get(pin)
            if connection is None or not connection.bits:
                continue
            found += 1
            result = trace(netlist, connection.bits[0])
            label = f"{shown(name)} {pin}"
            if result.end == "port" and result.detail == port:
                direct += 1
                lines.append(f"  {label}: {port} through {path(result.depth, result.inversions)}")
                continue
            if result.end != "logic":
                lines.append(f"  {label}: not from {port} ({result.end})")
                continue
            master, cell, _ = result.detail
            entries = []
            for input_pin, input_connection in sorted(netlist.instances[cell].pins.items()):
                if masters[master]["pins"].get(input_pin) != "INPUT" or not input_connection.bits:
                    continue
                upstream = trace(netlist, input_connection.bits[0])
                if upstream.end == "port" and upstream.detail == port:
                    entries.append(f"{input_pin} through {path(upstream.depth, upstream.inversions)}"
                                   if upstream.depth else f"{input_pin} directly")
            if entries:
                one_cell[master] += 1
                after = f"then {path(result.depth, result.inversions)}" if result.depth else "which drives it"
                lines.append(f"  {label}: {port} enters {master} {shown(cell)} on {', '.join(entries)}, {after}")
            else:
                lines.append(f"  {label}: driven by {master} {shown(cell)}, not on a path from {port}")
    return found, direct, one_cell, lines


def main():
    parser = argparse.ArgumentParser(description="test enables of the clock gates against the scan enable port")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--port", default="scan_en")
    arguments = parser.parse_args()
    port = arguments.port

    try:
        masters = read_lef(arguments.lef)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL: cannot read the cell library: {error}")
        return 1
    try:
        netlist = Netlist(arguments.netlist)
        netlist.find_drivers(masters)
    except (OSError, NetlistError, UnicodeDecodeError) as error:
        print(f"FAIL: cannot read {arguments.netlist}: {error}")
        return 1
    if netlist.ports.get(port) != "input" or port in netlist.ranges:
        print(f"FAIL: {arguments.netlist} has no one-bit input port {port}")
        return 1

    gates = sorted((name for name, instance in netlist.instances.items() if CLOCK_GATE.match(instance.master)),
                   key=shown)
    if not gates:
        print(f"FAIL: no clock gates (ICG cells) in {arguments.netlist}")
        return 1
    copies = sum(shown(gate).startswith("clone_") for gate in gates)
    print(f"clock gates: {len(gates)} ICG cells, {copies} of them copies named clone_*")

    # each gate's test enable
    results = collections.defaultdict(list)
    for gate in gates:
        verdict, detail = judge(netlist, gate, port)
        results[verdict].append((gate, detail))

    depths = collections.Counter(depth for _, depth in results["pass"])
    if depths:
        print("depth  gates")
        for depth, count in sorted(depths.items()):
            print(f"{depth:5d}  {count:5d}")

    # macro enables
    found, direct, one_cell, lines = macro_enables(netlist, masters, port)
    print("macro enables:")
    for line in lines:
        print(line)
    if found:
        masters_used = ", ".join(f"{master} {count}" for master, count in sorted(one_cell.items()))
        print(f"INFO: {found} macro read and write enables: {direct} on a buffer and inverter path from {port}, "
              f"{sum(one_cell.values())} take {port} at one logic cell before the pin"
              + (f" ({masters_used})" if masters_used else "")
              + f", {found - direct - sum(one_cell.values())} otherwise")
    else:
        print(f"INFO: no macro has a {' or '.join(MACRO_ENABLES)} pin")

    # verdict
    if results["pass"]:
        passed = len(results["pass"])
        print(f"PASS: {cells(passed, 'clock gate')} take{'s' if passed == 1 else ''} {port} on SE through buffers and "
              f"an even number of inverters (depth {min(depths)} to {max(depths)})")
    failed = 0
    for verdict, phrase in CLASSES.items():
        if results[verdict]:
            failed += len(results[verdict])
            print(f"FAIL: {len(results[verdict])} of {len(gates)} clock gates {phrase.format(port=port)}")
    for verdict in CLASSES:
        for gate, reason in results[verdict]:
            print(f"FAIL: {shown(gate)}: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
