# ----------------------------------------------------------------------------
# buc6.toml : sign-off of the six-lane top level
# ----------------------------------------------------------------------------
include = "signoff/buc6.limits.toml"
# The derivative's design file names its patched copy of the changed sources, which
# make DERIVATIVE=buc6 buc6-sources writes.
design = "build/buc6_src/designs/buc6.json"

[files]
synth = "build/buc6/synth/buc.v"
def = "build/buc6/final.def"
gds = "build/buc6/final.gds"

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

# The longest bound on an asynchronous input or crossing: 1 ns, and 2 ns on the copies of
# scan_en that reach the other clock's flops in scan shift
[timing]
max_delay_ns = 2.0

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
scheme = "synchroniser"
from = ["mbist_en"]
reason = "asynchronous BIST request pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_control.snapshot_acknowledge", "u_ring.u_core_control.transfer_acknowledge",
        "u_ring.u_snapshot.snapshot_request", "u_ring.u_transfer.transfer_request"]
reason = "requests and acknowledges of the transfer and snapshot handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["control_reset_n"]
reason = "core reset state into the ring domain through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_control.snapshot_data"]
to = ["u_ring.u_snapshot.shadow"]
reason = "snapshot data held until the synchronized acknowledge loads the shadow"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_transfer.transfer_payload"]
to = ["u_ring.u_core_control.payload"]
reason = "transfer data held until the synchronized request loads the core copy"

# ----------------------------------------------------------------------------
# Macros and scan
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "buc_lane"
lef = "build/buc6/lane_views/buc_lane.lef"
gds = "build/buc_lane_eco/final.gds"
lib = { slow = "build/buc6/lane_views/buc_lane_ss.lib", typical = "build/buc6/lane_views/buc_lane_tt.lib", fast = "build/buc6/lane_views/buc_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after the first placement"

[power]
sources.VDD = []
sources.VSS = []
