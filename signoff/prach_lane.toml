include = "signoff/prach_lane.limits.toml"
design = "designs/prach_lane.json"
patience = 3

[files]
synth = "build/synth/prach_lane/synth.v"
def = "build/pnr/prach_lane/final.def"
gds = "build/pnr/prach_lane/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/prach_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/prach_lane.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan"
