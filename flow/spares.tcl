# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters among the placed logic
# ----------------------------------------------------------------------------
# Sourced after global placement. The core is cut into rectangles of the spare pitch, and
# each one that holds rows gets one cluster, at the logic or tap cell nearest its centre,
# so every cluster stands in rows. Taps count because repair later fills rows that held
# no logic at this point. A cluster's inputs are tied low by its own tie cell and its
# outputs stay open; its flops are clocked by the main clock.

proc place_spares {pitch mix tie_masters clock_port} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign $pitch pitch_x pitch_y
    set pitch_x [expr {round($pitch_x * $dbu)}]
    set pitch_y [expr {round($pitch_y * $dbu)}]
    set clock_net [[$block findBTerm $clock_port] getNet]

    # Cell centres by rectangle
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE CORE_WELLTAP}} continue
        set box [$inst getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set column [expr {($x - [$core xMin]) / $pitch_x}]
        set row    [expr {($y - [$core yMin]) / $pitch_y}]
        lappend square($column,$row) [list $x $y]
    }

    # Cluster anchors
    set anchors {}
    foreach key [lsort -dictionary [array names square]] {
        lassign [split $key ,] column row
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        set best ""
        set best_distance 1e30
        foreach point $square($key) {
            lassign $point x y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $point }
        }
        lappend anchors $best
    }

    # Clusters
    set cluster 0
    set total 0
    foreach anchor $anchors {
        lassign $anchor anchor_x anchor_y
        set anchor_y [expr {[$core yMin] + (($anchor_y - [$core yMin]) / $row_dbu) * $row_dbu}]
        set tie_low [odb::dbNet_create $block spare_${cluster}_tie_low]

        # Cells side by side in rows of about 5 um, alternately above and below the anchor.
        # The tie cells come first; the high one is a spare constant for the change.
        set x $anchor_x
        set row_offset 0
        set row_count 0
        foreach {kind master_name count} [concat $tie_masters $mix] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
                if {$x - $anchor_x > 5.0 * $dbu} {
                    incr row_count
                    set row_offset [expr {($row_count % 2 ? 1 : -1) * (($row_count + 1) / 2)}]
                    set x $anchor_x
                }
                $inst setLocation $x [expr {$anchor_y + $row_offset * $row_dbu}]
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]

                foreach term [$inst getITerms] {
                    set mterm [$term getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                    if {[$mterm getName] eq "CLK"} {
                        $term connect $clock_net
                    } else {
                        $term connect $tie_low
                    }
                }
                if {$kind eq "tie_low"} { [$inst findITerm L] connect $tie_low }

                # The tree builder stops on a flop that it may not touch.
                if {![$master isSequential]} { $inst setDoNotTouch 1 }
                incr total
            }
        }
        $tie_low setDoNotTouch 1
        incr cluster
    }
    puts "Spares: $total cells in $cluster clusters at a pitch of [join $pitch { by }] um"
}
