# ----------------------------------------------------------------------------
# cts.tcl : clock tree, port budgets and timing repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

open_stage 4_place $route_corners
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. Their clock pins leave the clock net while the tree is
# built and join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm $macro_clock_pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lappend macro_clocks $term
    $term disconnect
}
puts "Macro clock pins set aside: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# Each macro gets a leaf buffer of its own west of its clock pin, fed by the net that
# feeds the nearest register leaf, so it is clocked at the depth of the registers.
# Only leaves with nothing but buffers up to the clock port qualify, so no clock gate
# stops a macro.
proc ungated {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}

set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isOutputSignal]} {
            if {[string match BUF* [$master getName]]} { set driver [$term getInst] }
        } elseif {[$master isSequential] && [[$term getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver ne "" && $registers > 0 && [ungated $net]} {
        lappend leaves [list $driver {*}[$driver getLocation]]
    }
}
if {![llength $leaves]} { error "cts: no register leaf found for the macro clock pins" }
puts "Register leaves on the ungated tree: [llength $leaves]"

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach term $macro_clocks {
    set macro [$term getInst]
    lassign [$term getAvgXY] found pin_x pin_y
    if {!$found} { lassign [$macro getLocation] pin_x pin_y }
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $driver }
    }
    set feed [[$best findITerm A] getNet]
    set feed_y $pin_y
    foreach feed_term [$feed getITerms] {
        if {[$feed_term isOutputSignal]} { set feed_y [lindex [[$feed_term getInst] getLocation] 1] }
    }
    $term connect $feed

    # Halfway up from the feeding buffer, so neither wire is long enough to slow the edge
    set location [list [expr {double($pin_x) / $dbu - $macro_buffer_offset}] [expr {($feed_y + $pin_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list [$macro getName]/$macro_clock_pin] \
        -location $location -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index
    puts [format "Macro clock: %s fed beside leaf %s, %.1f um away" [$macro getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The SDC is read again on estimated wires, so that the budgets count from the mean
# arrival of the wired tree, and the wires are estimated once more because a load
# set after them is not seen until then.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_files
estimate_parasitics -placement

report_clock_skew > [report_file cts_skew_before_repair.rpt]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_clock_skew -hold >> [report_file cts_skew.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [report_file cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [report_file cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file cts_limits.rpt]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_cts
