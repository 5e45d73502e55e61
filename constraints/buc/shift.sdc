# ----------------------------------------------------------------------------
# shift.sdc : top clocks and mode, scan shift
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 10000 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# test_mode has no function, and its case value only names the mode.
set_case_analysis 1 [get_ports test_mode]
# Scan shift is on, so the flops take SI.
set_case_analysis 1 [get_ports scan_en]
# BIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]
# The resets are held off while the chains shift, as the scan shift test holds them.
# Every reset is synchronous and no scan flop has an asynchronous reset, so each pin
# reaches only the D input of its synchronizer's first stage, which the flop ignores
# while scan_en is high. Holding the pins keeps that unused path out of this mode.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
