include = "signoff/prach_lane.limits.toml"
design = "designs/prach_lane.json"
patience = 3

[files]
synth = "build/synth/prach_lane/prach_lane.v"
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
sdc = ["constraints/prach_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/prach_lane.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the floorplan"

# Lane ports are registered on both sides. In func the top takes 45% of the
# period outside the lane on data ports and 25% on test ports; in scan_shift
# every port has 2.5 ns.
[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["rst_n", "clk_en", "in_*", "cmd_*", "drain_start", "drain_slot*", "stat_*", "drain_valid", "drain_data*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

# hazard of the design review
[[fault]]
patch = "tests/cases/fault_root_without_inverse.patch"
fails = "bench:run/test=directed"
