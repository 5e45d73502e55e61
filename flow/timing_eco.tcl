# ----------------------------------------------------------------------------
# timing_eco.tcl : hold buffers trimmed on the routed, extracted level
# ----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl
source $flow_dir/hold_trim.tcl

set ::clock_tree_built 1
open_stage 7_route $route_corners
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Extracted wires, read as the final stage reads them: the SDC's loads and port budgets
# are seen only once the parasitics are read again after it.
proc extract_and_time {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::level_dir/$name.spef
    read_spef $::level_dir/$name.spef
    read_sdc_files
    read_spef $::level_dir/$name.spef
}
set_extraction_rules_file $extraction_rules
extract_and_time 7_route
report_worst_slack -max
report_worst_slack -min
report_tns

# Trim
global_route -start_incremental
set trimmed [trim_hold_buffers $route_corners $trim_hold_margin $trim_setup_target]

# The driver's net of each buffer taken off now reaches its loads: its wire is routed anew.
set rerouted {}
dict for {name pins} $trimmed {
    foreach pin $pins {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {[llength $net]} { dict set rerouted [get_full_name $net] 1 }
    }
}

# Hold padding where the routed clock tree leaves an end under the margin
# The decap cells beside each such end make room, so that its buffer stands next to it
# and no long wire breaks the slew limit. Every placed cell is locked, so only the new
# buffers move. The nets of each new buffer are routed anew.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round($decap_clear_x * $dbu)}]
set reach_y [expr {round($decap_clear_y * $dbu)}]
set hold_ends {}
foreach scene $route_corners {
    foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $trim_hold_margin] {
        set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
        if {[llength $cell]} { dict set hold_ends [get_full_name $cell] 1 }
    }
}
set cleared 0
foreach name [dict keys $hold_ends] {
    set end [$block findInst $name]
    if {$end eq "NULL"} continue
    lassign [$end getLocation] end_x end_y
    foreach inst [$block getInsts] {
        if {![string match DECAP* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $end_x) <= $reach_x && abs($y - $end_y) <= $reach_y} {
            odb::dbInst_destroy $inst
            incr cleared
        }
    }
}
puts "Timing ECO: [dict size $hold_ends] ends under the hold margin, $cleared decap cells cleared beside them"

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
repair_timing -hold -hold_margin $trim_hold_margin -hold_missed_only
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set padded 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr padded
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set rerouted [$net getName] 1 }
    }
}
puts "Timing ECO: $padded hold buffers added"

# Decap cells again in the row space that the trim and the clearing left, ahead of the
# route, as in the routing stage. Where the placer leaves a run of plain filler that a
# decap would fit, the run is cleared and filled again, the decap then taking it.
proc filler_runs {block width} {
    set rows {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst [string match FILLER* [[$inst getMaster] getName]]]
    }
    set runs {}
    dict for {y cells} $rows {
        set run {}
        set run_start 0
        set run_end 0
        foreach cell [concat [lsort -integer -index 0 $cells] {{0 0 {} 0}}] {
            lassign $cell x end inst plain
            if {$plain && [llength $run] && $x == $run_end} {
                lappend run $inst
                set run_end $end
                continue
            }
            if {[llength $run] && $run_end - $run_start >= $width} { lappend runs $run }
            set run [expr {$plain ? [list $inst] : {}}]
            set run_start $x
            set run_end $end
        }
    }
    return $runs
}
set decap_width [tcl::mathfunc::min {*}[lmap name $decap_cells { [[ord::get_db] findMaster $name] getWidth }]]
filler_placement [concat $decap_cells $filler_cells]
for {set round 1} {$round <= 3} {incr round} {
    set runs [filler_runs $block $decap_width]
    puts "Timing ECO: fill round $round, [llength $runs] runs of plain filler that a decap fits"
    if {![llength $runs]} break
    foreach run $runs { foreach inst $run { odb::dbInst_destroy $inst } }
    filler_placement [concat $decap_cells $filler_cells]
}
global_connect
foreach net_name [dict keys $rerouted] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file [report_file eco_timing_congestion.rpt]
puts "Timing ECO: [dict size $trimmed] hold buffers taken off, $padded added, [dict size $rerouted] nets routed again"

detailed_route -output_drc [report_file eco_timing_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1

# Router markers and opens stop the stage.
set check_file [report_file eco_timing_drc_check.rpt]
file delete $check_file
detailed_route -check_only -output_drc $check_file -verbose 0
if {![file exists $check_file]} { error "timing eco: the router's check wrote no report" }
set report [open $check_file]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set opens [check_wiring]
puts "Timing ECO route: $markers markers, $opens wiring faults"
if {$markers > 0 || $opens > 0} { error "timing eco: $markers markers and $opens wiring faults left" }

# Trimmed buffers on record
set trim_file [open [report_file eco_timing_trimmed.txt] w]
dict for {name pins} $trimmed { puts $trim_file "$name [llength $pins] loads" }
close $trim_file

# Timing after the route
extract_and_time 7_eco
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 7_eco
