include = "signoff/vlane.limits.toml"
design = "build/vlane_eco_1_2/src/design.json"
# axi_clk is clk divided by two in the cluster, in phase with it, so paths between them are timed and not crossings
related_clocks = [["axi_clk", "clk"]]

# release 1.2's build folder; its start is release 1.1's layout, made by the same make call
[vars]
build = "build/vlane_eco_1_2"
start = "build/vlane_eco"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# the wires, vias and fill above M7, which the fix leaves as they are (release 1.2 record, Layers and masks)
layers = ["M8", "V7", "M9", "V8"]
except = ["spare_45_flop_0"]
reason = "the SAT register is a spare flip-flop of release 1.1, now a sink of the clk leaf clknet_leaf_62_clk (release 1.2 record, The fix)"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is low in functional operation"

[[allow]]
what = "unread_input"
names = ["iss_data[25]", "iss_data[26]", "iss_data[27]", "iss_data[28]", "iss_data[29]", "iss_data[30]", "iss_data[31]"]
reason = "bits 31 to 25 of the issue word are reserved and ignored by the lane (interface, Issue format)"


# a metal-only fix: no cell added, removed, resized or moved, and the nets that the router may touch bounded by the
# fix's size (release 1.2 record, Targets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 94
