# ----------------------------------------------------------------------------
# route.tcl : detailed route
# ----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
open_stage 6_global_route $route_corners
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

# Decoupling capacitance in the free row space, ahead of the wires so that none breaks
# spacing to them. Every decap spans an even number of sites, so plain filler takes what
# is left of an odd gap.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1

# Router markers and opens stop the stage.
set check_file [report_file route_drc_check.rpt]
file delete $check_file
detailed_route -check_only -output_drc $check_file -verbose 0
if {![file exists $check_file]} { error "route: the router's check wrote no report" }
set report [open $check_file]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set opens [check_wiring]
puts "Route: $markers markers, $opens wiring faults"
if {$markers > 0 || $opens > 0} { error "route: $markers markers and $opens wiring faults left" }

save_stage 7_route
