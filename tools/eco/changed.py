#!/usr/bin/env python3
# registers whose next state differs, from the report of a points search with registers paired by name
import json
import re
import sys

report_file, list_file = sys.argv[1:3]
report = json.load(open(report_file))
verdict = report.get('verdict')
reasons = report.get('reasons') or []
if verdict == 'EQUIVALENT':
    sys.exit('changed registers: the two netlists are equivalent, so there is no change to make')
points = [reason for reason in reasons if reason.get('code') == 'points-left']
if verdict != 'INCONCLUSIVE' or len(points) != 1:
    sys.exit(f'changed registers: no list of points in {report_file} (verdict {verdict}, {report.get("why")})')
detail = points[0].get('detail', '')
counts = re.search(r'(\d+) compare points seem to differ and (\d+) are not decided', detail)
if not counts:
    sys.exit(f'changed registers: unparsed detail: {detail}')
differ, undecided = map(int, counts.groups())
if undecided:
    sys.exit(f'changed registers: {undecided} compare points are not decided')
objects = points[0].get('objects') or []
if len(objects) != differ or points[0].get('objects_count') != differ:
    sys.exit(f'changed registers: {differ} points differ, {len(objects)} listed')
registers = []
for name in objects:
    match = re.fullmatch(r'differs (.+):data', name)
    if not match:
        sys.exit(f'changed registers: a point that is no register data input: {name}')
    registers.append(match.group(1))
with open(list_file, 'w') as out:
    out.write(''.join(f'{register}\n' for register in registers))
print(f'changed registers: {len(registers)}, every other compare point proved equal')
