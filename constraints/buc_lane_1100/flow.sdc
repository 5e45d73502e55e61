# ----------------------------------------------------------------------------
# flow.sdc : lane clock and merged modes for layout (1100 MHz)
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 909 [get_ports clk]

# Mode
# test_mode has no function, and its case value only names the mode.
set_case_analysis 0 [get_ports test_mode]
# mbist_en is left free, so that layout buffers its port and repairs the functional
# and the BIST paths in one session.
# scan_en is left free, so that the shift paths through SI and the enable itself get
# hold repair.
