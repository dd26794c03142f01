#!/usr/bin/env python3
"""Fold the clock-gate copies of a routed netlist back into their gates, for the equivalence proof.

A copy is folded into a gate that has a name of the RTL when the two take their clock, enable and test enable
from the same nets through buffers and pairs of inverters. Its registers then hang on that gate's output,
and the copy is left out. A copy without such a gate stops the script.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body + ")")}
        instances.append((cell, name.strip(), pins, match.span()))
    drivers = {}
    for cell, name, pins, _ in instances:
        for pin in ("Y", "GCLK"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, name, pins)

    def root(net):
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell, _, pins = drivers[net]
            if re.match(r"(BUF|HB)", cell):
                net = pins.get("A", "")
            elif re.match(r"(CK)?INV", cell):
                net = pins.get("A", "")
                inverted = not inverted
            else:
                break
        return net, inverted

    gates = [(cell, name, pins, span) for cell, name, pins, span in instances if cell.startswith("ICG")]
    if not gates:
        sys.exit(f"FAIL: no clock gates in {source}")
    groups = {}
    for gate in gates:
        key = tuple(root(gate[2].get(pin, "")) for pin in ("CLK", "ENA", "SE"))
        groups.setdefault(key, []).append(gate)
    rename = {}
    dropped = []
    failed = []
    for key, members in groups.items():
        named = [gate for gate in members if not gate[1].startswith("clone_") and "_leaf_" not in gate[1]]
        copies = [gate for gate in members if gate not in named]
        if not copies:
            continue
        if not named:
            failed += [gate[1] for gate in copies]
            continue
        for gate in copies:
            rename[gate[2]["GCLK"]] = named[0][2]["GCLK"]
            dropped.append(gate[3])
    if failed:
        for name in failed:
            print(f"FAIL: copy {name} shares its clock, enable and test enable with no gate of the RTL")
        sys.exit(1)
    pieces = []
    last = 0
    for start, end in sorted(dropped):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    def replace(match):
        net = match.group(2).strip()
        return f".{match.group(1)}({rename.get(net, net)})"

    text = re.sub(r"\.(\w+)\(([^()]*)\)", replace, text)
    open(target, "w").write(text)
    named = sum(1 for members in groups.values() for gate in members
                if not gate[1].startswith("clone_") and "_leaf_" not in gate[1])
    print(f"folded {len(dropped)} gate copies into their gates, {named} gates of the RTL left; each copy takes "
          f"its clock, enable and test enable from its gate's nets through buffers and pairs of inverters")


if __name__ == "__main__":
    main()
