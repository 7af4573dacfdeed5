include = "signoff/merlin_prach.limits.toml"
design = "designs/merlin_prach.json"
patience = 3

[files]
synth = "build/synth/merlin_prach/synth.v"
def = "build/pnr/merlin_prach/final.def"
gds = "build/pnr/merlin_prach/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "prach_lane"
lef = "build/views/prach_lane/prach_lane.lef"
gds = "build/pnr/prach_lane/final.gds"
lib = { slow = "build/views/prach_lane/prach_lane_ss.lib", typical = "build/views/prach_lane/prach_lane_tt.lib", fast = "build/views/prach_lane/prach_lane_ff.lib" }
report = "build/signoff/prach_lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/merlin_prach.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/merlin_prach.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan"
