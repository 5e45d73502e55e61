# ----------------------------------------------------------------------------
# views.tcl : lane abstract and timing view of one corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Timing views leave out the driving cell of the lane's inputs, and count from the
# routed tree's latency.
set ::timing_view 1
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $::env(VIEW_SOURCE)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_PARASITICS)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
set view_file $views_dir/buc_lane_$corner.lib
write_timing_model -library_name buc_lane_$corner -cell_name buc_lane $view_file
report_worst_slack -max
report_worst_slack -min
report_clock_latency -include_internal_latency

# The model's clock tree paths span the SRAM clock pins, which the lane clocks apart
# from its registers, and the top's tree balances its registers to them. Both paths are
# set to the mean register arrival instead, keeping the model's slope against the slew
# at the clk pin, so the top clocks its registers with the lane's.
set arrivals [::clock_arrival::sinks clk]
set register_times [dict values [dict get $arrivals [lindex [dict keys $arrivals] 0]]]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

set file [open $view_file]
set text [read $file]
close $file
set tree_path {timing_type : max_clock_tree_path;\s*cell_rise\([^)]+\) \{\s*values\("([^"]+)"\)}
if {![regexp $tree_path $text -> model_values]} { error "views: no max_clock_tree_path in $view_file" }
set model_values [split $model_values ,]
set shift [expr {$register_mean - [lindex $model_values 0]}]
set mean_values [join [lmap value $model_values { format %.2f [expr {$value + $shift}] }] ,]
# Each clock tree path holds a rise and a fall table.
set count 0
foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $type;" $text]
    if {$start < 0} { error "views: no $type in $view_file" }
    foreach edge {rise fall} {
        if {![regexp -indices -start $start {values\("([^"]+)"\)} $text -> range]} { error "views: no $type table in $view_file" }
        set text [string replace $text {*}$range $mean_values]
        set start [lindex $range 1]
        incr count
    }
}
set file [open $view_file w]
puts -nonewline $file $text
close $file
puts [format "Clock tree path: %d registers, mean %.1f ps, model's longest %.1f ps" \
    [llength $register_times] $register_mean [lindex $model_values 0]]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Written once, from the slow corner's session. The lane routes M1 to M5 everywhere and
# M6 outside the bands, so those layers are closed over the whole lane and M6 is closed
# only between the bands. The session is not saved.
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set m6    [$tech findLayer M6]

    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m6} continue
        lappend bands [list [$box yMin] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
    if {![llength $bands]} { error "views: the lane has no M6 bands" }

    set y [$die yMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band band_bottom band_top
        if {$band_bottom > $y} { odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] $band_bottom }
        set y $band_top
    }
    if {$y < [$die yMax]} { odb::dbObstruction_create $block $m6 [$die xMin] $y [$die xMax] [$die yMax] }

    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_factor 0 $views_dir/buc_lane.lef
    puts "Abstract: [llength $bands] M6 bands left open"
}
