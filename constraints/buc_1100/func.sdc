# ----------------------------------------------------------------------------
# func.sdc : top clocks and mode, functional (1100 MHz)
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 909 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# test_mode has no function, and its case value only names the mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so the flops take D.
set_case_analysis 0 [get_ports scan_en]
# BIST is off and the banks belong to the pulse pipeline.
set_case_analysis 0 [get_ports mbist_en]
