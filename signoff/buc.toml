# ----------------------------------------------------------------------------
# buc.toml : sign-off of the top level
# ----------------------------------------------------------------------------
include = "signoff/buc.limits.toml"
design = "design.json"

[files]
synth = "build/buc/synth/buc.v"
def = "build/buc/final.def"
gds = "build/buc/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/buc/func.sdc", "constraints/buc/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buc/shift.sdc", "constraints/buc/budgets.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/buc/bist.sdc", "constraints/buc/budgets.sdc"]

# The longest bound on an asynchronous input or crossing
[timing]
max_delay_ns = 1.0

# Ports that the specification leaves to the team (BIST status, scan), and every port
# in shift, where its own budget is kept: at least the shortest budget on clk.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*[4]"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each through the two-flop synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that scan controls the resets"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "asynchronous BIST request pin"

# ----------------------------------------------------------------------------
# Macros and scan
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "buc_lane"
lef = "build/buc_lane/views/buc_lane.lef"
gds = "build/buc_lane/final.gds"
lib = { slow = "build/buc_lane/views/buc_lane_ss.lib", typical = "build/buc_lane/views/buc_lane_tt.lib", fast = "build/buc_lane/views/buc_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after the first placement"
