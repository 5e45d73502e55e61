# ----------------------------------------------------------------------------
# flow.sdc : top clocks and mode for layout (1100 MHz)
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 909 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# test_mode has no function, and its case value only names the mode.
set_case_analysis 0 [get_ports test_mode]
# BIST is off and the banks belong to the pulse pipeline.
set_case_analysis 0 [get_ports mbist_en]
# scan_en is left free, so that the shift paths through SI and the enable itself get
# hold repair.

# Scan enable
# scan_en reaches the scan flops of both clocks, so it is budgeted against each, launched
# on the rising edge.
# scan_en changes only in scan shift, at 10 ns, so in layout it has no outside delay,
# which still holds its tree to one functional cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$core -max 0   [get_ports scan_en]
set_input_delay {*}$core -min 0   [get_ports scan_en]
set_input_delay {*}$ring -max 0   -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0   -add_delay [get_ports scan_en]
# The copy launched by one clock also reaches the other clock's flops, where the copy of
# that clock times the same pin in full. As a crossing it keeps a bound, but the clock
# latency and the budget alone use up the 909 ps of budgets.sdc, so it gets 2 ns, a fifth of
# the shift period. Its hold is cut with every crossing's in budgets.sdc.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# The ring_clk copy at the clk flops and lanes, bounded as above
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
