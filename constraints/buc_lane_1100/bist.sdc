# ----------------------------------------------------------------------------
# bist.sdc : lane clock and mode, memory BIST (1100 MHz)
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 909 [get_ports clk]

# Mode
# mbist_en stays free here: at the lane it comes from a register of the top and
# rises and falls on clk, so its own port path is timed in this mode.
# test_mode has no function, and its case value only names the mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]
