# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitch, repair and legal placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

open_stage 3_scan $place_corners
set_routing_layers -signal $signal_layers

# First placement, for the chain order
global_placement -density $place_density -skip_io
stitch_chains $scan_chains

# Port buffers and timing-driven placement
buffer_ports
global_placement -density $place_density -timing_driven -incremental

# Spare clusters, anchored at legal cells
detailed_placement
place_spares $spare_pitch $spare_mix $spare_ties clk

# Repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks that stop the flow
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# Every supply pin on its net, and each net joined to the grid
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { lappend open_supplies [$inst getName]/[[$term getMTerm] getName] }
    }
}
if {[llength $open_supplies]} { error "supply: [llength $open_supplies] pins unconnected, [lrange $open_supplies 0 4]" }
foreach net {VDD VSS} { check_power_grid -net $net -error_file [report_file place_grid_$net.rpt] }

# Macros fixed, inside the core, apart and on the row grid
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] isBlock] }] 1]
set bad_macros {}
foreach entry $macros {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_rows [expr {([$box yMin] - [$core yMin]) % round($row_height * [$block getDbUnitsPerMicron]) == 0}]
    if {!$inside || !$on_rows || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad_macros [$inst getName] }
    foreach other $macros {
        set second [lindex $other 0]
        if {$second eq $inst} continue
        set box2 [$second getBBox]
        if {[$box xMax] > [$box2 xMin] && [$box xMin] < [$box2 xMax] && [$box yMax] > [$box2 yMin] && [$box yMin] < [$box2 yMax]} { lappend bad_macros [$inst getName] }
    }
}
if {[llength $bad_macros]} { error "macros: illegal place of [lsort -unique $bad_macros]" }

# No endpoint without a constraint
set unconstrained_file [report_file place_unconstrained.rpt]
check_setup -unconstrained_endpoints > $unconstrained_file
if {[file size $unconstrained_file] > 0} { error "timing: unconstrained endpoints, see $unconstrained_file" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [report_file place_setup.rpt]
report_checks -path_delay min -group_path_count 20 > [report_file place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_limits.rpt]
check_setup -verbose > [report_file place_check_setup.rpt]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# Congestion
global_route -verbose -allow_congestion -congestion_report_file [report_file place_congestion.rpt]

# Scan output nets
# The equivalence job takes the scan outputs off the netlist by their declaration and
# assignment, so each output net gets a name of its own in place of the port's.
set index 0
foreach {scan_in scan_out} $scan_chains {
    set net [[$block findBTerm $scan_out] getNet]
    if {[$net getName] eq $scan_out} { $net rename scan_end_$index }
    incr index
}

save_stage 4_place
