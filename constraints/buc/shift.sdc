# ----------------------------------------------------------------------------
# shift.sdc : top clocks and mode, scan shift
# ----------------------------------------------------------------------------

# clk
create_clock -name clk -period 10000 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_clk
# The tester's shift timing, with no pin, for scan_en alone. scan_en reaches the flops of
# both clocks, and budgets.sdc bounds every path between clk and ring_clk to 1 ns, which
# its budget and about 700 ps of buffers at SS cannot meet. Launched from this clock, it
# is a timed transfer into the flops of either.
create_clock -name scan_clk -period 10000

# Mode
# test_mode has no function, and its case value only names the mode.
set_case_analysis 1 [get_ports test_mode]
# BIST stays off while the chains shift.
set_case_analysis 0 [get_ports mbist_en]
# The resets are held off while the chains shift, as the scan shift test holds them.
# Every reset is synchronous and no scan flop has an asynchronous reset, so each pin
# reaches only the D input of its synchronizer's first stage, which the flop ignores
# while scan_en is high. Holding the pins keeps that unused path out of this mode.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Scan enable
# scan_en is left free, so that its setup and hold at every scan flop and clock gate are
# timed and the block's shift view carries them. It changes in the low half of the shift
# clocks, as at the lanes, so its budget counts from the falling edge. That edge has no
# tree, so 1 ns covers the shortest budget on clk, 450 ps, after the mean arrival of
# either clock (397 ps at most, clk at SS).
set_input_delay -clock scan_clk -clock_fall -max 1000 [get_ports scan_en]
set_input_delay -clock scan_clk -clock_fall -min 0    [get_ports scan_en]
