#!/usr/bin/env python3
import sys

# no bytecode cache beside the scripts, since the checkout must stay clean
sys.dont_write_bytecode = True
from check_test_enable import CLOCK_GATE, Netlist, NetlistError, shown

source, target = sys.argv[1:3]
try:
    netlist = Netlist(source)
except (OSError, NetlistError) as error:
    sys.exit(f"FAIL: cannot read {source}: {error}")
gates = sorted((name for name, instance in netlist.instances.items() if CLOCK_GATE.match(instance.master)),
               key=shown)
if not gates:
    sys.exit(f"FAIL: no clock gates in {source}")
try:
    text = netlist.edit([(gate, "ENA", "1'b0") for gate in gates])
except NetlistError as error:
    sys.exit(f"FAIL: {error}")
with open(target, "w") as file:
    file.write(text)

# read the copy back, so that a gate left open fails here and not in the simulation
copy = Netlist(target)
open_gates = [gate for gate in gates if copy.instances[gate].pins["ENA"].bits != ["1'b0"]]
if open_gates or len(copy.instances) != len(netlist.instances):
    sys.exit(f"FAIL: {len(open_gates)} clock gates keep their enable in {target}")
print(f"tied the functional enables of {len(gates)} clock gates low in {target}")
