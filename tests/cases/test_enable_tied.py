#!/usr/bin/env python3
import os
import sys

# no bytecode cache beside the scripts, since the checkout must stay clean
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_test_enable import BUFFER, CLOCK_GATE, INVERTER, Netlist, NetlistError, shown, written

source, target = sys.argv[1:3]
try:
    netlist = Netlist(source)
except (OSError, NetlistError) as error:
    sys.exit(f"cannot read {source}: {error}")


# scan flops clocked by a gate, through the clock buffers and inverters below it
def flops(gate):
    count = 0
    output = netlist.instances[gate].pins.get("GCLK")
    nets = list(output.bits) if output else []
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, pin, _ in netlist.connections[net]:
            master = netlist.instances[name].master
            output = netlist.instances[name].pins.get("Y")
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and output:
                for next_net in output.bits:
                    if next_net not in seen:
                        seen.add(next_net)
                        nets.append(next_net)
            elif pin == "CLK" and master.startswith("SDF"):
                count += 1
    return count


# a gate copy that clocks scan flops, so that the scan shift fails on the same case
gates = sorted((name for name, instance in netlist.instances.items() if CLOCK_GATE.match(instance.master)),
               key=shown)
if not gates:
    sys.exit(f"no clock gates in {source}")
clocking = [gate for gate in gates if flops(gate)]
copies = [gate for gate in gates if shown(gate).startswith("clone_")]
preferred = [gate for gate in clocking if gate in copies] or clocking or copies or gates
gate = preferred[0]

ties = sorted((name for name, instance in netlist.instances.items()
               if instance.master.startswith("TIELO") and instance.pins.get("L") and instance.pins["L"].bits),
              key=shown)
if ties:
    tie = ties[0]
    net = netlist.instances[tie].pins["L"].bits[0]
    low = written(net)
    source_text = f"the output of {netlist.instances[tie].master} {shown(tie)} (net {shown(net)})"
else:
    low = "1'b0"
    source_text = "1'b0"

try:
    text = netlist.edit([(gate, "SE", low)])
except NetlistError as error:
    sys.exit(str(error))
with open(target, "w") as file:
    file.write(text)
count = flops(gate)
print(f"tied the test enable of {shown(gate)} low, to {source_text}; it clocks {count} scan "
      f"flop{'' if count == 1 else 's'}")
