# ----------------------------------------------------------------------------
# cts.tcl : top clock trees, port budgets and timing repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl
source $flow_dir/buc/clock_arrivals.tcl

open_stage 4_place $route_corners
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The lanes are sinks with the clock tree paths of their timing views, so the tree
# clocks each lane pin early by the lane's insertion delay and every top register at
# the lanes' own register arrival. ring_clk gets a tree of its own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance

# Both clock pins sit at the mouth of the centre channel, where no cell may stand. Each
# root buffer moves to the spine's north row under its pin, so the port's own wire
# down the channel is as short as it can be and its slew stays low.
set dbu [$block getDbUnitsPerMicron]
set north_row_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $lane_master && [$inst getOrient] eq "R0" ? [[$inst getBBox] yMin] : [continue]}
}]]
set root_y [expr {$north_row_bottom - round(($lane_halo_y + $row_height) * $dbu)}]
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    set loads [lmap term [[$bterm getNet] getITerms] { $term getInst }]
    if {[llength $loads] != 1} { error "cts: $port drives [llength $loads] cells, not one root buffer" }
    set root [lindex $loads 0]
    set pin_x [[$bterm getBBox] xCenter]
    $root setLocation $pin_x $root_y
    puts [format "Clock root: %s at %.2f %.2f um" [$root getName] [expr {double($pin_x) / $dbu}] [expr {double($root_y) / $dbu}]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

report_clock_skew > [report_file cts_skew_before_repair.rpt]
report_clock_arrivals $route_corners $block_lib [report_file cts_arrivals_before_repair.rpt]
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
# A grade may leave hold to the global route's wires, which placement estimates overstate.
if {$tree_hold_repair} { repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options }
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop of the top and every lane through buffers alone.
proc buffer_tree {net depth} {
    set loads 0
    set worst_fanout 0
    set deepest $depth
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        incr loads
        set inst [$term getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_sinks below_fanout below_depth
            incr sinks $below_sinks
            set worst_fanout [expr {max($worst_fanout, $below_fanout)}]
            set deepest [expr {max($deepest, $below_depth)}]
        } else {
            incr sinks
        }
    }
    list $sinks [expr {max($worst_fanout, $loads)}] $deepest
}
# Spare flops hold SE on their cluster's tie net, off the tree.
set scan_pins 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [string match spare_*_tie_low [[$enable getNet] getName]]} continue
    if {$enable ne "NULL" || [[$inst getMaster] getName] eq $lane_master} { incr scan_pins }
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet] 0] sinks fanout depth
puts "Scan enable: $sinks of $scan_pins pins, largest fanout $fanout, $depth buffer levels"
if {$sinks < $scan_pins || $depth == 0} { error "scan_en: no buffer tree to its $scan_pins pins" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.rpt]
report_clock_skew -hold >> [report_file cts_skew.rpt]
report_clock_arrivals $route_corners $block_lib [report_file cts_arrivals.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [report_file cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [report_file cts_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file cts_limits.rpt]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_cts
