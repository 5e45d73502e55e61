# ----------------------------------------------------------------------------
# global_route.tcl : global route and repair on its wires
# ----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 5_cts $route_corners
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

# Route; an overflow stops the stage
global_route -congestion_report_file [report_file grt_congestion.rpt] -verbose

# Repair on the routes
# Port budgets are measured again on the routed wires before the repair.
estimate_parasitics -global_routing
read_sdc_files
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [report_file grt_congestion_final.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_clock_skew > [report_file grt_skew.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [report_file grt_setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [report_file grt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file grt_limits.rpt]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 6_global_route
write_guides $level_dir/6_global_route.guide
