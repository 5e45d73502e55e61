# ----------------------------------------------------------------------------
# bist.sdc : top clocks and mode, memory BIST (1100 MHz)
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 909 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# mbist_en is left free: it is asynchronous and bounded into its synchronizer below.
# test_mode has no function, and its case value only names the mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports scan_en]
