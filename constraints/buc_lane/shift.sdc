# ----------------------------------------------------------------------------
# shift.sdc : lane clock and mode, scan shift
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 10000 [get_ports clk]

# Mode
# test_mode has no function, and its case value only names the mode.
set_case_analysis 1 [get_ports test_mode]
# BIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]

# Scan enable
# scan_en is left free, so that its setup and hold at every scan flop and clock gate are
# timed and the lane's shift view carries them. It changes in the low half of the shift
# clock, so its budget counts from the falling edge. From the rising edge at -min 0, hold
# at the flops behind the clock gates misses by under 1 ps at FF, since layout never timed
# this net.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -clock_fall -max 500 [get_ports scan_en]
set_input_delay {*}$outside -clock_fall -min 0   [get_ports scan_en]
