# ----------------------------------------------------------------------------
# shift.sdc : lane clock and mode, scan shift (1100 MHz)
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 10000 [get_ports clk]

# Mode
# test_mode has no function, and its case value only names the mode.
set_case_analysis 1 [get_ports test_mode]
# BIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]
# scan_en is left free; budgets.sdc launches it on the rising edge, as scan_in.
