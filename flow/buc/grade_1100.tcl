# ----------------------------------------------------------------------------
# grade_1100.tcl : top settings of the 1100 MHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# At 0.909 ns the top's worst paths run from the pulse and grid ports, through the hold
# buffers that their ends took on placement estimates, to the port registers.
set repair_effort      top
# Hold is first repaired on the global route's wires.
set tree_hold_repair   0

# ----------------------------------------------------------------------------
# Timing ECO on the routed top
# ----------------------------------------------------------------------------
# Hold buffers come off the paths under this setup slack, where the extracted hold slack
# allows, and ends that the routed clock tree leaves under the hold margin are padded.
set trim_setup_target  15
# Decap cells cleared beside an end that needs a hold buffer: 3 um each way in x and a
# row above and below
set decap_clear_x      3.0
set decap_clear_y      0.6
