# ----------------------------------------------------------------------------
# check_spares.tcl : spare clusters of a final database
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/common.tcl

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        lappend members($cluster) $inst
        dict incr kinds($cluster) $kind
        if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { lappend failures "[$inst getName] is not dont_touch" }
    } else {
        lappend logic $inst
    }
}
set clusters [lsort -integer [array names members]]
if {![llength $clusters]} { puts "FAIL  no spare cluster in $::env(SPARES_DB)"; exit 1 }

set expected {}
foreach {kind master count} [concat $spare_ties $spare_mix] { dict set expected $kind $count }

puts [format "%-8s %6s %9s %9s %8s %8s" cluster cells x_um y_um width_um height_um]
set centres {}
set spare_count 0
foreach cluster $clusters {
    set x_min 1e30; set y_min 1e30; set x_max -1e30; set y_max -1e30
    foreach inst $members($cluster) {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set x [expr {($x_min + $x_max) / 2.0}]
    set y [expr {($y_min + $y_max) / 2.0}]
    lappend centres [list $cluster $x $y]
    incr spare_count [llength $members($cluster)]
    puts [format "%-8s %6d %9.2f %9.2f %8.2f %8.2f" $cluster [llength $members($cluster)] [um $x] [um $y] \
        [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]]]
    dict for {kind count} $expected {
        if {![dict exists $kinds($cluster) $kind] || [dict get $kinds($cluster) $kind] != $count} { lappend failures "cluster $cluster lacks its $kind cells" }
    }
    if {[dict size $kinds($cluster)] != [dict size $expected]} { lappend failures "cluster $cluster holds kinds beyond its mix" }
}
puts ""
puts "kinds of each cluster: $expected"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
set farthest 0.0
set farthest_cell ""
set farthest_cluster ""
foreach inst $logic {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set nearest 1e30
    foreach centre $centres {
        lassign $centre cluster cluster_x cluster_y
        set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
        if {$distance < $nearest} { set nearest $distance; set nearest_cluster $cluster }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
        set farthest_cluster $nearest_cluster
        set farthest_at [list [um $x] [um $y]]
    }
}
set share [expr {100.0 * $spare_count / [llength $logic]}]
puts [format "spares: %d cells in %d clusters, %.2f%% of %d other logic cells" $spare_count [llength $clusters] $share [llength $logic]]
puts [format "farthest logic cell: %s at (%.2f, %.2f) um, %.1f um from cluster %s (reach %.1f um)" \
    $farthest_cell {*}$farthest_at [um $farthest] $farthest_cluster $spare_reach]
if {[um $farthest] > $spare_reach} { lappend failures [format "%s lies %.1f um from the nearest cluster" $farthest_cell [um $farthest]] }
if {$share < 1.5 || $share > 3.0} { lappend failures [format "spares are %.2f%% of the logic cells" $share] }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Inputs on the cluster's tie net (a flop's clock on a clock net), outputs open, and every
# signal pin with an access point of the router
# The router makes no access point for an open pin, so each open output gets a probe net
# of its own in this session, which is not saved. dont_touch is read before that.
set probes 0
set probe_terms {}
foreach cluster $clusters {
    foreach inst $members($cluster) {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" || [[$term getMTerm] getIoType] ne "OUTPUT" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
            $inst setDoNotTouch 0
            $term connect [odb::dbNet_create $block spare_probe_[incr probes]]
            lappend probe_terms $term
        }
    }
}
set_routing_layers -signal $signal_layers
pin_access

# Cells are clear where no hard placement blockage, macro or obstruction on the pin
# layers M1 to M3 covers them. The soft blockages of the lane's SRAM channels only steer
# global placement, and the logic in those channels needs its own clusters.
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M1 M2 M3}} { lappend obstructions $box }
}
foreach blockage [$block getBlockages] { if {![$blockage isSoft]} { lappend obstructions [$blockage getBBox] } }
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend obstructions [$inst getBBox] } }

set counts {inputs 0 tied 0 outputs 0 open 0 pins 0 accessible 0 cells 0 clear 0}
foreach cluster $clusters {
    foreach inst $members($cluster) {
        dict incr counts cells
        set box [$inst getBBox]
        set clear 1
        foreach other $obstructions {
            if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
                set clear 0
                lappend failures "[$inst getName] lies under a blockage or macro"
            }
        }
        if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} { set clear 0; lappend failures "[$inst getName] is not placed" }
        if {$clear} { dict incr counts clear }

        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$term getNet]
            set name [$inst getName]/[$mterm getName]
            if {[$mterm getIoType] eq "INPUT"} {
                dict incr counts inputs
                if {[$mterm getName] eq "CLK"} {
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { dict incr counts tied } else { lappend failures "$name is on no clock net" }
                } elseif {$net ne "NULL" && [$net getName] eq "spare_${cluster}_tie_low"} {
                    dict incr counts tied
                } else {
                    lappend failures "$name is not tied"
                }
            } elseif {[regexp {_tie_low_} [$inst getName]]} {
                if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_low"} { lappend failures "$name drives no tie net" }
            } else {
                dict incr counts outputs
                if {$term in $probe_terms} { dict incr counts open } else { lappend failures "$name drives [$net getName]" }
            }

            dict incr counts pins
            set points [llength [$term getPrefAccessPoints]]
            if {$points} { dict incr counts accessible } else { set failures [linsert $failures 0 "$name has no access point"] }
        }
    }
}
dict with counts {
    puts "inputs tied: $tied of $inputs (flop clocks on the tree)"
    puts "outputs open: $open of $outputs"
    puts "pins with an access point: $accessible of $pins"
    puts "cells placed clear of blockages and macros: $clear of $cells"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 19] { puts "FAIL  $failure" }
if {[llength $failures]} {
    puts "FAIL  [llength $failures] faults"
    exit 1
}
puts "PASS  spare clusters of [file tail $::env(SPARES_DB)]"
