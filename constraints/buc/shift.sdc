# ----------------------------------------------------------------------------
# shift.sdc : top clocks and mode, scan shift
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 10000 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# Test mode bypasses the reset synchronizers for scan.
set_case_analysis 1 [get_ports test_mode]
# Scan shift is on, so the flops take SI.
set_case_analysis 1 [get_ports scan_en]
# BIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]
# The resets are held off while the chains shift, as the scan shift test holds them.
# Test mode bypasses the reset synchronizers, so a free reset would otherwise reach
# every register within the asynchronous inputs' bound of one clk period.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
