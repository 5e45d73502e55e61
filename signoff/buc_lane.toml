# ----------------------------------------------------------------------------
# buc_lane.toml : sign-off of the lane partition
# ----------------------------------------------------------------------------
include = ["signoff/buc_lane.limits.toml", "signoff/buc_lane_feed.toml"]
# The lane as delivered: release 1.2's routed lane with the parity blanking change in
# metal. Its design files name the changed sources, which make eco-sources writes.
design = "build/eco/src/designs/buc_lane.json"

[files]
synth = "build/buc_lane_eco/synth/buc_lane.v"
def = "build/buc_lane_eco/final.def"
gds = "build/buc_lane_eco/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The change joins spare cells by wires alone. Cells, fill, decap, ports, pins, outline
# and the clock tree stay as in the rebuilt base lane, whose DEF is release 1.2's.
[frozen]
start = "build/buc_lane/final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline", "clock_tree"]
layers = ["M6"]
reason = "parity blanking on release 1.2's spare cells: nets routed anew keep to M2 to M4 and extended nets to M2 to M5, so M6, whose tracks the top shares, is held"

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
