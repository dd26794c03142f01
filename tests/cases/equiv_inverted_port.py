#!/usr/bin/env python3
"""Copy a routed netlist with the buffer that drives one output port made an inverter."""
import re
import sys

netlist, result, port = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(netlist).read()

# instances are 'CELL NAME ( .PIN(NET), ... );' with the port's own name as the net
pattern = re.compile(r'(?m)^(\s*)(BUFx\w+?_ASAP7_75t_(L|SL|R))(\s+\S+\s*\((?:[^;]*?)\.Y\(' + re.escape(port) + r'\)[^;]*;)')
found = pattern.findall(text)
if len(found) != 1:
    print(f"FAIL: {len(found)} buffers drive {port} in {netlist}, not one")
    sys.exit(1)

def invert(match):
    return f"{match.group(1)}INVx1_ASAP7_75t_{match.group(3)}{match.group(4)}"

text = pattern.sub(invert, text, count=1)
open(result, 'w').write(text)
instance = found[0][3].split()[0]
print(f"inverted {port}: its driver {instance} is now an INVx1 in place of {found[0][1]}")
