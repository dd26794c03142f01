#!/usr/bin/env python3
"""Routed wire of the clock tree's nets against the estimate that the tree was sized on.

The estimate is a rectilinear spanning tree over the placed cells of a net's pins at the clock-tree stage, which
is what a straight-line estimate gives; the routed length is the sum of the wire segments of the final DEF.
"""
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        sys.exit(f"FAIL: no COMPONENTS in {path}")
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", block.group(1), re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)))
    nets = {}
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not block:
        sys.exit(f"FAIL: no NETS in {path}")
    for entry in re.split(r"\n\s*- ", "\n" + block.group(1))[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        length = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("RECT")[0])
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        nets[name] = (pins, length / units)
    return units, components, nets


def spanning_length(points):
    if len(points) < 2:
        return 0.0
    left = points[1:]
    reach = [abs(p[0] - points[0][0]) + abs(p[1] - points[0][1]) for p in left]
    total = 0.0
    while left:
        index = min(range(len(left)), key=reach.__getitem__)
        total += reach[index]
        point = left.pop(index)
        reach.pop(index)
        reach = [min(r, abs(p[0] - point[0]) + abs(p[1] - point[1])) for r, p in zip(reach, left)]
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="DEF of the clock-tree stage")
    parser.add_argument("--routed", required=True, help="final DEF")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    units, components, _ = read_def(args.estimate)
    _, routed_components, routed_nets = read_def(args.routed)
    rows = []
    for name, (pins, length) in routed_nets.items():
        drivers = [cell for cell, pin in pins if cell in routed_components and pin in ("Y", "GCLK")
                   and (cell.startswith("clkbuf") or routed_components[cell][0].startswith("ICG"))]
        if not drivers:
            continue
        places = [(components[cell][1] / units, components[cell][2] / units) for cell, pin in pins if cell in components]
        # the port nets join a pin to its first buffer, and nets that the clock-tree stage did not have are left out
        if len(places) < 2 or len(places) < len(pins):
            continue
        estimate = spanning_length(places)
        rows.append((length - estimate, name, len(pins) - 1, estimate, length))
    if not rows:
        sys.exit("FAIL: no clock tree nets found")
    rows.sort(reverse=True)
    kinds = {}
    for cell, (master, _, _) in routed_components.items():
        if master.startswith("ICG") or cell.startswith("clkbuf"):
            key = ("gate" if master.startswith("ICG") else "buffer", master)
            kinds[key] = kinds.get(key, 0) + 1
    print("clock tree cells by kind and size: " + ", ".join(f"{count} {kind} {master}" for (kind, master), count
                                                           in sorted(kinds.items())))
    print(f"clock tree nets: {len(rows)}, routed {sum(r[4] for r in rows):.0f} um against an estimate of "
          f"{sum(r[3] for r in rows):.0f} um")
    print(f"{'net':40s} {'loads':>5s} {'estimate':>9s} {'routed':>8s} {'over':>7s}")
    for over, name, loads, estimate, length in rows[:args.count]:
        print(f"{name:40s} {loads:5d} {estimate:9.1f} {length:8.1f} {over:7.1f}")


if __name__ == "__main__":
    main()
