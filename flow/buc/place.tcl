# ----------------------------------------------------------------------------
# place.tcl : top global placement, scan stitch, repair and legal placement
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl
source $flow_dir/buc/scan_stitch.tcl
source $flow_dir/spares.tcl

open_stage 3_scan $place_corners
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Lanes by row, north west to east, then south east to west
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set box [$inst getBBox]
    lappend lanes [list $inst [$box xMin] [$box yMin]]
}
set north [lsort -integer -index 1 [lsearch -all -inline -exact -index 2 $lanes [tcl::mathfunc::max {*}[lmap entry $lanes { lindex $entry 2 }]]]]
set south [lsort -integer -decreasing -index 1 [lsearch -all -inline -exact -index 2 $lanes [tcl::mathfunc::min {*}[lmap entry $lanes { lindex $entry 2 }]]]]
set lane_order [lmap entry [concat $north $south] { lindex $entry 0 }]

# First placement, for the chain order
global_placement -density $place_density -skip_io
stitch_top_chains $scan_chains $ring_chain $lane_order

# Port buffers and timing-driven placement
buffer_ports

# buffer_ports passes over inputs under case analysis (mbist_en in the functional
# mode), so each input that still meets logic gets its buffer here. Clock ports get
# the root buffers of their trees.
set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }

proc buffer_bare_inputs {block clock_ports port_buffer keep} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        set bare 0
        foreach term [$net getITerms] { if {![string match BUF* [[[$term getInst] getMaster] getName]]} { set bare 1 } }
        if {!$bare} continue
        set pin_x [[$bterm getBBox] xCenter]
        set pin_y [[$bterm getBBox] yCenter]
        set name [string map {[ _ ] _} [$bterm getName]]
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_$name -net_name input_$name \
            -location [list [expr {double($pin_x) / [$block getDbUnitsPerMicron]}] [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]]
        if {$keep} { set_dont_touch [get_cells input_$name] }
        puts "Input buffer: [$bterm getName]"
    }
}

buffer_bare_inputs $block $clock_ports $port_buffer 0
global_placement -density $place_density -timing_driven -incremental

# Spare clusters, anchored at legal cells
detailed_placement
place_spares $spare_pitch $spare_mix $spare_ties clk

# Repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup

# Setup repair may take a port buffer out where the input's first cell sits by the pin
# (ring_rst_n at its synchronizer), which leaves the port meeting logic. Such an input
# gets its buffer again, and the tree and route stages may not take it out.
buffer_bare_inputs $block $clock_ports $port_buffer 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks that stop the flow
# ----------------------------------------------------------------------------
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { lappend open_supplies [$inst getName]/[[$term getMTerm] getName] }
    }
}
if {[llength $open_supplies]} { error "supply: [llength $open_supplies] pins unconnected, [lrange $open_supplies 0 4]" }
foreach net {VDD VSS} { check_power_grid -net $net -error_file [report_file place_grid_$net.rpt] }

# Lanes fixed, inside the core, on the row grid and apart
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set bad_macros {}
foreach entry $lanes {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_rows [expr {([$box yMin] - [$core yMin]) % $row_dbu == 0}]
    if {!$inside || !$on_rows || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad_macros [$inst getName] }
    foreach other $lanes {
        set box2 [[lindex $other 0] getBBox]
        if {[lindex $other 0] eq $inst} continue
        if {[$box xMax] > [$box2 xMin] && [$box xMin] < [$box2 xMax] && [$box yMax] > [$box2 yMin] && [$box yMin] < [$box2 yMax]} { lappend bad_macros [$inst getName] }
    }
}
if {[llength $bad_macros]} { error "lanes: illegal place of [lsort -unique $bad_macros]" }

# check_setup also lists the reset synchronizers' first stages, which only the
# set_max_delay from their pins bounds. An endpoint passes only with such a bound.
set unconstrained_file [report_file place_unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set unbounded {}
set file [open $unconstrained_file]
foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![llength [find_timing_paths -to $pin -path_delay max]]} { lappend unbounded $name }
}
close $file
if {[llength $unbounded]} { error "timing: [llength $unbounded] unconstrained endpoints, such as [lrange $unbounded 0 4]" }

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

save_stage 4_place
