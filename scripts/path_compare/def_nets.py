#!/usr/bin/env python3
"""print the connections and routed segments of named nets from a DEF as JSON"""
import json
import re
import sys

def_path, nets_arg = sys.argv[1], sys.argv[2]
wanted = set(nets_arg.split(','))
result = {}

with open(def_path) as layout:
    in_nets = False
    text = None
    name = None
    for line in layout:
        if not in_nets:
            in_nets = line.startswith('NETS ')
            continue
        if line.startswith('END NETS'):
            break
        stripped = line.strip()
        if stripped.startswith('- '):
            name = stripped.split()[1].replace('\\', '')
            text = [] if name in wanted else None
        if text is not None:
            text.append(stripped)
            if stripped.endswith(';'):
                body = ' '.join(text)
                pins = re.findall(r'\( (\S+) (\S+) \)', body.split('+')[0])
                routed = body.split('+ ROUTED', 1)[1] if '+ ROUTED' in body else ''
                segments = sorted(s.strip() for s in re.split(r'\bNEW\b', routed) if s.strip().rstrip(';').strip())
                result[name] = {'pins': sorted(' '.join(p) for p in pins), 'segments': segments}
                text = None

json.dump(result, sys.stdout, indent=1, sort_keys=True)
