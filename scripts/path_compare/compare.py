#!/usr/bin/env python3
# one timing path between two traced layouts: stages, launch reference, net loads and new neighbours
import json
import re
import sys

old_dir, new_dir, old_label, new_label = sys.argv[1:5]
threshold = float(sys.argv[5]) if len(sys.argv) > 5 else 0.05
number = r'(-?\d+\.\d+)'


def read_path(folder):
    text = open(f'{folder}/path.txt').read()
    if 'data arrival time' not in text:
        sys.exit(f'compare: no path in {folder}/path.txt')
    lines = text.splitlines()
    path = {'stages': [], 'nets': []}
    launch_at = next(i for i, line in enumerate(lines) if 'input external delay' in line)
    reference = re.match(r'\s+' + number + r'\s+' + number + r'\s+' + number + r' \^ (\S+)', lines[launch_at - 1])
    path['reference_pin'], path['reference_late'] = reference.group(4), float(reference.group(3))
    path['external'] = float(re.findall(number, lines[launch_at])[0])
    net = None
    for line in lines[launch_at + 1:]:
        if 'data arrival time' in line:
            path['arrival'] = float(re.findall(number, line)[0])
            break
        named = re.match(r'\s+(\S+) \(net\)$', line)
        if named:
            net = named.group(1)
            path['nets'].append(net)
            continue
        output = re.match(r'\s+(\d+)\s+' + r'\s+'.join([number] * 4) + r' [v^] (\S+) \((\S+)\)', line)
        if output:
            fanout, cap, slew, delay, time, pin, cell = output.groups()
            path['stages'].append({'pin': pin, 'cell': cell, 'fanout': int(fanout), 'cap': float(cap),
                                   'slew': float(slew), 'delay': float(delay), 'time': float(time)})
            continue
        entry = re.match(r'\s+' + r'\s+'.join([number] * 3) + r' [v^] (\S+) \((\S+)\)', line)
        if entry:
            slew, delay, time, pin, cell = entry.groups()
            path['stages'].append({'pin': pin, 'cell': cell, 'net': net, 'slew': float(slew), 'delay': float(delay),
                                   'time': float(time)})
    required = [line for line in lines if line.strip().endswith('data required time')]
    path['required'] = float(re.findall(number, required[0])[0])
    path['slack'] = float(re.findall(number, next(line for line in lines if 'slack (' in line))[0])
    path['capture'] = path['required']
    return path


def read_reference(folder):
    facts = {}
    for line in open(f'{folder}/reference.txt'):
        words = line.split()
        facts[words[0] + ('_' + words[1] if words[0] in ('reference', 'mean_arrival_ps', 'sinks') else '')] = words[2:]
    middles = {}
    for line in open(f'{folder}/sinks.txt'):
        pin, time = line.split()
        middles[pin] = float(time)
    return facts, middles


old, new = read_path(old_dir), read_path(new_dir)
old_facts, old_middles = read_reference(old_dir)
new_facts, new_middles = read_reference(new_dir)
old_spef = json.load(open(f'{old_dir}/spef_nets.json'))
new_spef = json.load(open(f'{new_dir}/spef_nets.json'))
old_def = json.load(open(f'{old_dir}/def_nets.json'))

# neighbours: an instance pin, a net that the change made, one that it rerouted, or one that it left alone
kinds = {}
neighbours_old = json.load(open(f'{new_dir}/neighbours_old.json'))
neighbours_new = json.load(open(f'{new_dir}/neighbours_new.json'))
changed = set(open(sys.argv[6]).read().split()) if len(sys.argv) > 6 and sys.argv[6] else set()
for name, net in neighbours_new.items():
    if name not in neighbours_old:
        kinds[name] = 'new net'
    elif neighbours_old[name] != net:
        kinds[name] = 'rerouted'
    else:
        kinds[name] = 'unchanged'
    if name in changed:
        kinds[name] += ', listed as changed'
new_def = json.load(open(f'{new_dir}/def_nets.json'))

print(f'slack {old["slack"]:.4f} -> {new["slack"]:.4f} ps ({new["slack"] - old["slack"]:+.4f})')
print()

# launch reference
launch_change = new['reference_late'] - old['reference_late']
print('launch reference (late clock arrival at the register the port budget is set against)')
for label, path, facts, middles in ((old_label, old, old_facts, old_middles), (new_label, new, new_facts, new_middles)):
    mean = float(facts['mean_arrival_ps_clk'][0])
    pin = path['reference_pin']
    print(f'  {label:12s} {pin}  late {path["reference_late"]:.4f}  midpoint {middles.get(pin, float("nan")):.4f}'
          f'  mean {mean:.4f}  sinks {facts["sinks_clk"][0]}')
for pin in sorted({old['reference_pin'], new['reference_pin']}):
    print(f'  midpoint of {pin}: {old_middles.get(pin, float("nan")):.4f} -> {new_middles.get(pin, float("nan")):.4f}')
print(f'  launch change {launch_change:+.4f} ps')
print()

# stage by stage
old_stages = {stage['pin']: stage for stage in old['stages']}
new_stages = {stage['pin']: stage for stage in new['stages']}
same_pins = [stage['pin'] for stage in old['stages']] == [stage['pin'] for stage in new['stages']]
print('stages' + ('' if same_pins else ' (the two paths differ; pins of one layout only are marked)'))
print(f'  {"pin":58s} {"cell":20s} {"load fF":>17s} {"slew ps":>15s} {"delay ps":>17s} {"change":>8s}')
data_change = 0.0
pins = [stage['pin'] for stage in old['stages']] + [s['pin'] for s in new['stages'] if s['pin'] not in old_stages]
for pin in pins:
    before, after = old_stages.get(pin), new_stages.get(pin)
    if before is None or after is None:
        only = before or after
        print(f'  {pin:58s} {only["cell"]:20s} only in {old_label if before else new_label}, delay {only["delay"]:.4f}')
        data_change += (after['delay'] if after else -before['delay'])
        continue
    change = after['delay'] - before['delay']
    data_change += change
    load = f'{before["cap"]:.3f}>{after["cap"]:.3f}' if 'cap' in before else ''
    print(f'  {pin:58s} {before["cell"]:20s} {load:>17s} {before["slew"]:6.2f}>{after["slew"]:6.2f} '
          f'{before["delay"]:7.3f}>{after["delay"]:7.3f} {change:+8.4f}')
capture_change = new['capture'] - old['capture']
print(f'  data path change {data_change:+.4f} ps, capture (required time) change {capture_change:+.4f} ps')
print(f'  check: {-launch_change - data_change + capture_change:+.4f} ps against the slack change '
      f'{new["slack"] - old["slack"]:+.4f}')
print()

# nets of the path
print('nets of the path (extraction in fF, wires and pins from the DEF)')
neighbours = set()
for net in dict.fromkeys(old['nets'] + new['nets']):
    before, after = old_spef.get(net), new_spef.get(net)
    if before is None or after is None:
        print(f'  {net:14s} only in {old_label if before else new_label}')
        continue
    wires = 'wires same' if old_def.get(net, {}).get('segments') == new_def.get(net, {}).get('segments') else 'wires differ'
    connected = 'pins same' if old_def.get(net, {}).get('pins') == new_def.get(net, {}).get('pins') else 'pins differ'
    coupling = lambda net_spef: sum(net_spef['coupling'].values())
    print(f'  {net:14s} total {before["total"]:7.4f}>{after["total"]:7.4f} ({after["total"] - before["total"]:+.4f}) '
          f'coupling {coupling(before):.4f}>{coupling(after):.4f} R {before["res"]:.0f}>{after["res"]:.0f} '
          f'{wires}, {connected}')
    for other in sorted(set(before['coupling']) | set(after['coupling']),
                        key=lambda name: -abs(after['coupling'].get(name, 0) - before['coupling'].get(name, 0))):
        change = after['coupling'].get(other, 0) - before['coupling'].get(other, 0)
        if abs(change) < threshold / 10:
            continue
        neighbours.add(other)
        print(f'      {other:34s} {before["coupling"].get(other, 0):.4f}>{after["coupling"].get(other, 0):.4f} '
              f'({change:+.4f}) {kinds.get(other, "")}')

print()
verdict = abs(new['slack'] - old['slack']) >= threshold
print(f'moved {"net":14s} {"kind":28s} coupling change to the path (fF)')
totals = {}
for net in dict.fromkeys(old['nets'] + new['nets']):
    if net in old_spef and net in new_spef:
        for other in set(old_spef[net]['coupling']) | set(new_spef[net]['coupling']):
            change = new_spef[net]['coupling'].get(other, 0) - old_spef[net]['coupling'].get(other, 0)
            totals[other] = totals.get(other, 0) + change
for other, change in sorted(totals.items(), key=lambda item: -abs(item[1])):
    if abs(change) >= threshold / 10:
        print(f'      {other:14s} {kinds.get(other, "instance pin"):28s} {change:+.4f}')
print()
print(f'VERDICT path {"moved" if verdict else "did not move"}: {new["slack"] - old["slack"]:+.4f} ps '
      f'(launch {-launch_change:+.4f}, data {-data_change:+.4f}, capture {capture_change:+.4f}); '
      f'threshold {threshold} ps')
