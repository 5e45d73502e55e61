# ----------------------------------------------------------------------------
# buc_lane.toml : sign-off of the lane partition
# ----------------------------------------------------------------------------
include = ["signoff/buc_lane.limits.toml", "signoff/buc_lane_feed.toml"]
design = "designs/buc_lane.json"

[files]
synth = "build/buc_lane/synth/buc_lane.v"
def = "build/buc_lane/final.def"
gds = "build/buc_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/buc_lane/func.sdc", "constraints/buc_lane/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buc_lane/shift.sdc", "constraints/buc_lane/budgets.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/buc_lane/bist.sdc", "constraints/buc_lane/budgets.sdc"]

# Every port is registered next to its pin: half the period on each side.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Macros and scan
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "reserved port with no function at either level, since every reset is synchronous and scan needs no reset bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after the first placement"
