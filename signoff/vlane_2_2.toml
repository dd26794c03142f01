include = "signoff/vlane.limits.toml"
design = "build/vlane_2_2/src/design.json"
# axi_clk is clk divided by two in the cluster, in phase with it, so paths between them are timed and not crossings
related_clocks = [["axi_clk", "clk"]]

# release 2.2's build folder; its start is release 2.1's layout, made by the same make call
[vars]
build = "build/vlane_2_2"
start = "build/vlane_2_1"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# a functional ECO on release 2.1's final layout: three cells added, none moved, resized or removed
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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

# release 2.1's goals: release 2.0's for power and area, and setup at SS with 10 ps to spare
[[goal]]
figure = "power_mw"
max = 155

[[goal]]
figure = "cell_area_um2"
max = 14000

[[goal]]
figure = "setup_slack_ns"
min = 0.010
