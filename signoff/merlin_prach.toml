include = "signoff/merlin_prach.limits.toml"
design = "designs/merlin_prach.json"
patience = 3

# The lane's views default to the routed lane's. Before they exist, --early
# runs on the placed lane's abstract by -D lane_lef=... and so on.
[vars]
lane_lef = "build/views/prach_lane/prach_lane.lef"
lane_slow = "build/views/prach_lane/prach_lane_ss.lib"
lane_typical = "build/views/prach_lane/prach_lane_tt.lib"
lane_fast = "build/views/prach_lane/prach_lane_ff.lib"

[files]
synth = "build/synth/merlin_prach/merlin_prach.v"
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
lef = "$lane_lef"
gds = "build/pnr/prach_lane/final.gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }
report = "build/signoff/prach_lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/merlin_prach.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/merlin_prach.sdc"]

# The register file takes 32-bit words alone, answers every burst and
# protection type alike, and tells a transfer (NONSEQ, SEQ) from none (IDLE,
# BUSY) by htrans[1], so these AHB-Lite inputs reach no logic.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "word-aligned 32-bit registers; burst and protection information is not used by the slave, and htrans[1] alone marks a transfer"

# configuration, hclk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request"]
reason = "configuration request of each carrier, a four-phase handshake into request_core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.shadow_0", "u_cdc.shadow_1"]
reason = "configuration shadows, unchanged from two hclk edges before the request until the acknowledge; the core takes them only on a synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.take_held"]
reason = "configuration acknowledge of each carrier, back into take_fabric_sync"

# status, core_clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.status_request"]
reason = "status request, a four-phase handshake into status_fabric_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
reason = "status word, held from the edge that raises the request until the acknowledge; the register file loads it only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.status_ack"]
reason = "status acknowledge, back into status_core_sync"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_sync.stage2"]
reason = "core reset level, shown to the fabric side through reset_fabric_sync"

# Only func is searched, since scan_shift shifts the chains alone. The test
# bypass of reset_sync is a separate term that test_mode holds off in func.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, asserted at any time and passed on both edges by reset_sync"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[8]", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, and after a first placement the top's core flops are stitched into each core chain behind the lanes and the hclk flops into the fabric chain"

# Bumps stand on a 50 um pitch per rail, VSS offset by 25 um in y from VDD,
# each on the M9 strap of its net.
[power]
mode = "func"
macro_mw.fakeram7_256x32 = 2.0
sources.VDD = [
  ["M9", 33.68, 25.0], ["M9", 83.68, 25.0], ["M9", 133.68, 25.0], ["M9", 183.68, 25.0], ["M9", 233.68, 25.0], ["M9", 283.68, 25.0], ["M9", 333.68, 25.0], ["M9", 383.68, 25.0], ["M9", 433.68, 25.0], ["M9", 483.68, 25.0],
  ["M9", 33.68, 75.0], ["M9", 83.68, 75.0], ["M9", 133.68, 75.0], ["M9", 183.68, 75.0], ["M9", 233.68, 75.0], ["M9", 283.68, 75.0], ["M9", 333.68, 75.0], ["M9", 383.68, 75.0], ["M9", 433.68, 75.0], ["M9", 483.68, 75.0],
  ["M9", 33.68, 125.0], ["M9", 83.68, 125.0], ["M9", 133.68, 125.0], ["M9", 183.68, 125.0], ["M9", 233.68, 125.0], ["M9", 283.68, 125.0], ["M9", 333.68, 125.0], ["M9", 383.68, 125.0], ["M9", 433.68, 125.0], ["M9", 483.68, 125.0],
  ["M9", 33.68, 175.0], ["M9", 83.68, 175.0], ["M9", 133.68, 175.0], ["M9", 183.68, 175.0], ["M9", 233.68, 175.0], ["M9", 283.68, 175.0], ["M9", 333.68, 175.0], ["M9", 383.68, 175.0], ["M9", 433.68, 175.0], ["M9", 483.68, 175.0],
  ["M9", 33.68, 225.0], ["M9", 83.68, 225.0], ["M9", 133.68, 225.0], ["M9", 183.68, 225.0], ["M9", 233.68, 225.0], ["M9", 283.68, 225.0], ["M9", 333.68, 225.0], ["M9", 383.68, 225.0], ["M9", 433.68, 225.0], ["M9", 483.68, 225.0],
  ["M9", 33.68, 275.0], ["M9", 83.68, 275.0], ["M9", 133.68, 275.0], ["M9", 183.68, 275.0], ["M9", 233.68, 275.0], ["M9", 283.68, 275.0], ["M9", 333.68, 275.0], ["M9", 383.68, 275.0], ["M9", 433.68, 275.0], ["M9", 483.68, 275.0],
  ["M9", 33.68, 325.0], ["M9", 83.68, 325.0], ["M9", 133.68, 325.0], ["M9", 183.68, 325.0], ["M9", 233.68, 325.0], ["M9", 283.68, 325.0], ["M9", 333.68, 325.0], ["M9", 383.68, 325.0], ["M9", 433.68, 325.0], ["M9", 483.68, 325.0],
]
sources.VSS = [
  ["M9", 31.08, 50.0], ["M9", 81.08, 50.0], ["M9", 131.08, 50.0], ["M9", 181.08, 50.0], ["M9", 231.08, 50.0], ["M9", 281.08, 50.0], ["M9", 331.08, 50.0], ["M9", 381.08, 50.0], ["M9", 431.08, 50.0], ["M9", 481.08, 50.0],
  ["M9", 31.08, 100.0], ["M9", 81.08, 100.0], ["M9", 131.08, 100.0], ["M9", 181.08, 100.0], ["M9", 231.08, 100.0], ["M9", 281.08, 100.0], ["M9", 331.08, 100.0], ["M9", 381.08, 100.0], ["M9", 431.08, 100.0], ["M9", 481.08, 100.0],
  ["M9", 31.08, 150.0], ["M9", 81.08, 150.0], ["M9", 131.08, 150.0], ["M9", 181.08, 150.0], ["M9", 231.08, 150.0], ["M9", 281.08, 150.0], ["M9", 331.08, 150.0], ["M9", 381.08, 150.0], ["M9", 431.08, 150.0], ["M9", 481.08, 150.0],
  ["M9", 31.08, 200.0], ["M9", 81.08, 200.0], ["M9", 131.08, 200.0], ["M9", 181.08, 200.0], ["M9", 231.08, 200.0], ["M9", 281.08, 200.0], ["M9", 331.08, 200.0], ["M9", 381.08, 200.0], ["M9", 431.08, 200.0], ["M9", 481.08, 200.0],
  ["M9", 31.08, 250.0], ["M9", 81.08, 250.0], ["M9", 131.08, 250.0], ["M9", 181.08, 250.0], ["M9", 231.08, 250.0], ["M9", 281.08, 250.0], ["M9", 331.08, 250.0], ["M9", 381.08, 250.0], ["M9", 431.08, 250.0], ["M9", 481.08, 250.0],
  ["M9", 31.08, 300.0], ["M9", 81.08, 300.0], ["M9", 131.08, 300.0], ["M9", 181.08, 300.0], ["M9", 231.08, 300.0], ["M9", 281.08, 300.0], ["M9", 331.08, 300.0], ["M9", 381.08, 300.0], ["M9", 431.08, 300.0], ["M9", 481.08, 300.0],
  ["M9", 31.08, 350.0], ["M9", 81.08, 350.0], ["M9", 131.08, 350.0], ["M9", 181.08, 350.0], ["M9", 231.08, 350.0], ["M9", 281.08, 350.0], ["M9", 331.08, 350.0], ["M9", 381.08, 350.0], ["M9", 431.08, 350.0], ["M9", 481.08, 350.0],
]
