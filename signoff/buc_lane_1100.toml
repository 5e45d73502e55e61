# ----------------------------------------------------------------------------
# buc_lane_1100.toml : sign-off of the lane partition, 1100 MHz grade
# ----------------------------------------------------------------------------
include = ["signoff/buc_lane_1100.limits.toml", "signoff/buc_lane_feed.toml"]
# The grade is laid out afresh from release 1.3's changed sources, which make eco-sources
# writes, and its lane is fed at the same M7 crossings of the top's grid.
design = "build/eco/src/designs/buc_lane_1100.json"

[files]
synth = "build/buc_lane_1100/synth/buc_lane.v"
def = "build/buc_lane_1100/final.def"
gds = "build/buc_lane_1100/final.gds"

# ----------------------------------------------------------------------------
# Drop-in for release 1.3
# ----------------------------------------------------------------------------
# Ports, pin shapes, their edge and order, and the outline stay those of release 1.3's
# delivered lane, which the same build lays out.
[frozen]
start = "build/buc_lane_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.3's lane in the same top outline and bump array"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/buc_lane_1100/func.sdc", "constraints/buc_lane_1100/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buc_lane_1100/shift.sdc", "constraints/buc_lane_1100/budgets.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/buc_lane_1100/bist.sdc", "constraints/buc_lane_1100/budgets.sdc"]

# Every port is registered next to its pin: half the period on each side.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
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
