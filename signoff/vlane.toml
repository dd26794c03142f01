include = "signoff/vlane.limits.toml"
design = "design.json"
# axi_clk is clk divided by two in the cluster, in phase with it, so paths between them are timed and not crossings
related_clocks = [["axi_clk", "clk"]]

# build folder of the layout under judgement; another can be judged with -D build=build/NAME
[vars]
build = "build/vlane"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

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
