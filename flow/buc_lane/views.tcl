# ----------------------------------------------------------------------------
# views.tcl : lane abstract and timing view of one corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Timing views leave out the driving cell of the lane's inputs.
set ::timing_view 1
read_libraries [list $corner]
read_db $::env(VIEW_SOURCE)
read_constraints

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_model -library_name buc_lane_$corner -cell_name buc_lane $views_dir/buc_lane_$corner.lib
report_worst_slack -max
report_worst_slack -min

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
