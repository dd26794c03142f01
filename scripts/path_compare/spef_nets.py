#!/usr/bin/env python3
"""print the parasitics of named nets from a SPEF as JSON: total, ground and per-neighbour coupling cap (fF)"""
import json
import sys

spef_path, nets_arg = sys.argv[1], sys.argv[2]
wanted = set(nets_arg.split(','))
names = {}
result = {}
scale = 1000.0
current = None

with open(spef_path) as spef:
    section = None
    for line in spef:
        if line.startswith('*C_UNIT'):
            value, unit = line.split()[1:3]
            scale = float(value) * {'PF': 1000.0, 'FF': 1.0}[unit.upper()]
        elif line.startswith('*NAME_MAP'):
            section = 'map'
        elif section == 'map' and line.startswith('*') and line[1:2].isdigit():
            index, name = line.split(maxsplit=1)
            names[index] = name.strip().replace('\\', '')
        elif line.startswith('*D_NET'):
            section = 'net'
            _, index, total = line.split()
            name = names.get(index, index)
            current = None
            if name in wanted:
                current = {'total': float(total) * scale, 'ground': 0.0, 'coupling': {}, 'res': 0.0, 'nodes': {index}}
                result[name] = current
        elif current is None:
            continue
        elif line.startswith('*CAP') or line.startswith('*RES') or line.startswith('*CONN'):
            section = line.strip()[1:]
        elif line.startswith('*END'):
            current = None
        else:
            words = line.split()
            if not words:
                continue
            if section == 'CONN' and words[0] in ('*I', '*P'):
                current['nodes'].add(words[1])
            elif section == 'CAP' and len(words) == 3:
                current['ground'] += float(words[2]) * scale
            elif section == 'CAP' and len(words) == 4:
                first, second = words[1], words[2]
                own = first in current['nodes'] or first.split(':')[0] in current['nodes']
                other = (second if own else first).split(':')[0]
                other = names.get(other, other)
                current['coupling'][other] = current['coupling'].get(other, 0.0) + float(words[3]) * scale
            elif section == 'RES' and len(words) == 4:
                current['res'] += float(words[3])

for net in result.values():
    net.pop('nodes')
json.dump(result, sys.stdout, indent=1, sort_keys=True)
