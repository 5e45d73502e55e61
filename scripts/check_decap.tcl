# ----------------------------------------------------------------------------
# check_decap.tcl : decap cells and plain filler of a final database
# ----------------------------------------------------------------------------
read_db $::env(DECAP_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set corner [expr {[info exists ::env(DECAP_CORNER)] ? $::env(DECAP_CORNER) : "TT"}]

# ----------------------------------------------------------------------------
# Estimated capacitance and leakage of each decap cell
# ----------------------------------------------------------------------------
set estimates {}
set file [open $::env(DECAP_TABLE)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match cell,* $line]} continue
    lassign [split $line ,] cell flavour row_corner - - width area cap - - - leakage_nw
    if {$row_corner ne $corner} continue
    dict set estimates ${cell}_ASAP7_75t_$flavour [list $cap $leakage_nw]
}
close $file
if {![dict size $estimates]} { puts "FAIL  no $corner rows in $::env(DECAP_TABLE)"; exit 1 }

# ----------------------------------------------------------------------------
# Decap and filler by row
# ----------------------------------------------------------------------------
# A run of plain filler or empty sites as wide as the smallest decap is row space that a
# decap could have taken.
set smallest 1e30
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match DECAP* [$cell getName]]} { set smallest [expr {min($smallest, [$cell getWidth])}] }
    }
}

set occupied {}
set decaps {}
set decap_area 0
set filler_count 0
set filler_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set name [$master getName]
    if {[string match DECAP* $name]} {
        dict incr decaps $name
        set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {[string match FILLER* $name]} {
        incr filler_count
        set filler_area [expr {$filler_area + [$master getWidth] * [$master getHeight]}]
        continue
    }
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend occupied [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cells by row height, macros across every row they cover. A row height can hold several
# rows, cut apart by macros.
set row_cells {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_cells [$box yMin] {}
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $occupied {
    lassign $box x_min y_min x_max y_max
    foreach row $rows {
        lassign $row row_x_min row_y_min row_x_max row_y_max
        if {$y_min < $row_y_max && $y_max > $row_y_min} { dict lappend row_cells $row_y_min [list $x_min $x_max] }
    }
}

set open_runs 0
set open_area 0
set first_open ""
foreach row $rows {
    lassign $row row_x_min row_y_min row_x_max row_y_max
    set x $row_x_min
    foreach span [lsort -integer -index 0 [dict get $row_cells $row_y_min]] {
        lassign $span x_min x_max
        if {$x_max <= $row_x_min || $x_min >= $row_x_max} continue
        if {$x_min - $x >= $smallest} {
            incr open_runs
            set open_area [expr {$open_area + ($x_min - $x) * ($row_y_max - $row_y_min)}]
            if {$first_open eq ""} { set first_open [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($row_y_min) / $dbu}]] }
        }
        set x [expr {max($x, $x_max)}]
    }
    if {$row_x_max - $x >= $smallest} {
        incr open_runs
        set open_area [expr {$open_area + ($row_x_max - $x) * ($row_y_max - $row_y_min)}]
        if {$first_open eq ""} { set first_open [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($row_y_min) / $dbu}]] }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set area_unit [expr {double($dbu) * $dbu}]
set count 0
set capacitance 0.0
set leakage 0.0
set missing {}
puts [format "%-24s %8s" cell count]
foreach name [lsort [dict keys $decaps]] {
    set number [dict get $decaps $name]
    incr count $number
    puts [format "%-24s %8d" $name $number]
    if {![dict exists $estimates $name]} { lappend missing $name; continue }
    lassign [dict get $estimates $name] cap leakage_nw
    set capacitance [expr {$capacitance + $number * $cap}]
    set leakage [expr {$leakage + $number * $leakage_nw}]
}
puts ""
puts [format "decap cells: %d, %.1f um2" $count [expr {$decap_area / $area_unit}]]
puts [format "decap estimate at %s: %.1f pF, leakage %.3f uW" $corner [expr {$capacitance / 1000.0}] [expr {$leakage / 1000.0}]]
puts [format "plain filler: %d cells, %.1f um2" $filler_count [expr {$filler_area / $area_unit}]]
puts [format "row space as wide as a decap without one: %d runs, %.2f um2" $open_runs [expr {$open_area / $area_unit}]]

set failures 0
if {!$count} { puts "FAIL  no decap cell in [file tail $::env(DECAP_DB)]"; incr failures }
if {[llength $missing]} { puts "FAIL  no estimate for [join $missing {, }]"; incr failures }
if {$open_runs} { puts "FAIL  $open_runs runs of filler or empty row space fit a decap, the first at ($first_open) um"; incr failures }
if {$failures} { exit 1 }
puts "PASS  decap cells of [file tail $::env(DECAP_DB)]"
