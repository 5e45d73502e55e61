# ----------------------------------------------------------------------------
# finish.tcl : top fill, final database, extracted timing and clocks
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../finish.tcl
source $flow_dir/buc/clock_arrivals.tcl

# Arrivals of the top's clk registers and the lanes' targets on extracted wires
report_clock_arrivals $final_corners $block_lib [report_file final_arrivals.rpt]
