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
# Patch table of a metal-only change
# ----------------------------------------------------------------------------
# Rows hold instance, cluster, function words, pin and net. A row of cluster "-" moves a
# pin of other logic. Without SPARES_PATCH every spare must be idle.
set used {}
set moved_pins {}
set patch_file [expr {[info exists ::env(SPARES_PATCH)] ? $::env(SPARES_PATCH) : ""}]
if {$patch_file ne ""} {
    set handle [open $patch_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] < 5} { lappend failures "short row in the patch table: $line"; continue }
        set instance_name [lindex $words 0]
        set cluster       [lindex $words 1]
        set function      [join [lrange $words 2 end-2]]
        set pin           [lindex $words end-1]
        set net_text      [lindex $words end]
        dict set moved_pins $instance_name/$pin 1
        set is_spare [regexp {^spare_(\d+)_} $instance_name -> name_cluster]
        if {$cluster eq "-"} {
            if {$is_spare} { lappend failures "the patch table gives $instance_name no cluster" }
            continue
        }
        if {![dict exists $used $instance_name] && (!$is_spare || $name_cluster ne $cluster)} {
            lappend failures "the patch table puts $instance_name in cluster $cluster"
        }
        set functions [expr {[dict exists $used $instance_name functions] ? [dict get $used $instance_name functions] : {}}]
        if {$function ni $functions} { lappend functions $function }
        dict set used $instance_name cluster $cluster
        dict set used $instance_name functions $functions
        dict set used $instance_name pins $pin $net_text
    }
    close $handle
}

# Net that a row names: a new net by name, or the net of INSTANCE/PIN where the change
# leaves that pin in place. A pin that the change moves no longer shows its old net, so
# such a row gives no name to compare.
proc patch_net_name {net_text} {
    if {![regexp {^net\((.+)/([^/]+)\)$} $net_text -> instance_name pin]} { return $net_text }
    if {[dict exists $::moved_pins $instance_name/$pin]} { return "" }
    set inst [$::block findInst $instance_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { return "?" }
    set net [[$inst findITerm $pin] getNet]
    return [expr {$net eq "NULL" ? "?" : [$net getName]}]
}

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

# Spare map: each cluster's place and the cells that the change left unused, by kind
set header [format "%-8s %6s %9s %9s %8s %8s %5s %5s" cluster cells x_um y_um width_um height_um used left]
foreach kind [dict keys $expected] { append header [format " %*s" [string length $kind] $kind] }
puts $header
set centres {}
set spare_count 0
set used_count 0
set left_total {}
foreach cluster $clusters {
    set x_min 1e30; set y_min 1e30; set x_max -1e30; set y_max -1e30
    set left $kinds($cluster)
    set cluster_used 0
    foreach inst $members($cluster) {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
        if {[dict exists $used [$inst getName]]} {
            regexp {^spare_\d+_(.+)_\d+$} [$inst getName] -> kind
            dict incr left $kind -1
            incr cluster_used
        }
    }
    set x [expr {($x_min + $x_max) / 2.0}]
    set y [expr {($y_min + $y_max) / 2.0}]
    lappend centres [list $cluster $x $y]
    incr spare_count [llength $members($cluster)]
    incr used_count $cluster_used
    set line [format "%-8s %6d %9.2f %9.2f %8.2f %8.2f %5d %5d" $cluster [llength $members($cluster)] [um $x] [um $y] \
        [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]] $cluster_used [expr {[llength $members($cluster)] - $cluster_used}]]
    foreach kind [dict keys $expected] {
        set count [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]
        dict incr left_total $kind $count
        append line [format " %*d" [string length $kind] $count]
    }
    puts $line
    dict for {kind count} $expected {
        if {![dict exists $kinds($cluster) $kind] || [dict get $kinds($cluster) $kind] != $count} { lappend failures "cluster $cluster lacks its $kind cells" }
    }
    if {[dict size $kinds($cluster)] != [dict size $expected]} { lappend failures "cluster $cluster holds kinds beyond its mix" }
}
set line [format "%-8s %6d %9s %9s %8s %8s %5d %5d" total $spare_count "" "" "" "" $used_count [expr {$spare_count - $used_count}]]
foreach kind [dict keys $expected] { append line [format " %*d" [string length $kind] [dict get $left_total $kind]] }
puts $line
puts ""
puts "kinds of each cluster: $expected"
puts "spares used by the change: $used_count, left unused: [expr {$spare_count - $used_count}] of $spare_count"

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
# signal pin with an access point of the router. A pin that the patch table names must
# instead be on a driven net (an input) or drive a loaded net (an output).
dict for {instance_name fields} $used {
    set inst [$block findInst $instance_name]
    if {$inst eq "NULL"} {
        lappend failures "$instance_name, used by the patch table, is not in the database"
        continue
    }
    foreach pin [dict keys [dict get $fields pins]] {
        if {[$inst findITerm $pin] eq "NULL"} { lappend failures "$instance_name has no pin $pin, which the patch table names" }
    }
}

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

proc tie_net {net} {
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* [$master getName]]} { return 1 }
    }
    return [regexp {^spare_\d+_tie_low$} [$net getName]]
}

# Drivers or loads of a net, its own pin left out
proc net_pins {net term direction} {
    set count 0
    foreach other [$net getITerms] {
        if {$other eq $term} continue
        set io [[$other getMTerm] getIoType]
        if {$io eq "INOUT" || ($direction eq "driver" ? $io eq "OUTPUT" : $io eq "INPUT")} { incr count }
    }
    foreach port [$net getBTerms] {
        set io [$port getIoType]
        if {$io eq "INOUT" || ($direction eq "driver" ? $io eq "INPUT" : $io eq "OUTPUT")} { incr count }
    }
    return $count
}

set counts {inputs 0 tied 0 outputs 0 open 0 named 0 joined 0 pins 0 accessible 0 cells 0 clear 0}
set used_lines {}
foreach cluster $clusters {
    foreach inst $members($cluster) {
        dict incr counts cells
        set inst_name [$inst getName]
        set is_used [dict exists $used $inst_name]
        set table_note ""
        if {$is_used} {
            set table_note ", and the patch table does not name the pin"
        } elseif {$patch_file ne ""} {
            set table_note ", and the patch table does not name the cell"
        }
        set joins {}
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
            set pin [$mterm getName]
            set name $inst_name/$pin
            set input [expr {[$mterm getIoType] eq "INPUT"}]
            if {$is_used && [dict exists $used $inst_name pins $pin]} {
                dict incr counts named
                set net_text [dict get $used $inst_name pins $pin]
                set expected_net [patch_net_name $net_text]
                set fault ""
                if {$term in $probe_terms} { set net NULL }
                if {$net eq "NULL"} {
                    set fault "$name is open, but the patch table joins it to $net_text"
                } elseif {[tie_net $net]} {
                    set fault "$name is on the tie net [$net getName], but the patch table joins it to $net_text"
                } elseif {$input && ![net_pins $net $term driver]} {
                    set fault "$name is on [$net getName], which has no driver"
                } elseif {!$input && ![net_pins $net $term load]} {
                    set fault "$name drives [$net getName], which has no load"
                } elseif {$expected_net ne "" && [$net getName] ne $expected_net} {
                    set fault "$name is on [$net getName], but the patch table joins it to $net_text ($expected_net)"
                }
                if {$fault eq ""} { dict incr counts joined } else { lappend failures $fault }
                lappend joins "$pin [expr {$net eq "NULL" ? "open" : [$net getName]}]"
            } elseif {$input} {
                dict incr counts inputs
                if {$pin eq "CLK"} {
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { dict incr counts tied } else { lappend failures "$name is on no clock net" }
                } elseif {$net ne "NULL" && [$net getName] eq "spare_${cluster}_tie_low"} {
                    dict incr counts tied
                } else {
                    lappend failures "$name is not tied$table_note"
                }
            } elseif {[regexp {_tie_low_} $inst_name]} {
                if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_low"} { lappend failures "$name drives no tie net" }
            } else {
                dict incr counts outputs
                if {$term in $probe_terms} { dict incr counts open } else { lappend failures "$name drives [$net getName]$table_note" }
            }

            dict incr counts pins
            set points [llength [$term getPrefAccessPoints]]
            if {$points} { dict incr counts accessible } else { set failures [linsert $failures 0 "$name has no access point"] }
        }
        if {$is_used} {
            lappend used_lines [format "%-20s %-7s %-20s %-22s %s" $inst_name $cluster [[$inst getMaster] getName] \
                [join [dict get $used $inst_name functions] {, }] [join $joins {, }]]
        }
    }
}
dict with counts {
    puts "inputs tied: $tied of $inputs (flop clocks on the tree)"
    puts "outputs open: $open of $outputs"
    if {$patch_file ne ""} { puts "pins joined by the change: $joined of $named" }
    puts "pins with an access point: $accessible of $pins"
    puts "cells placed clear of blockages and macros: $clear of $cells"
}
if {[llength $used_lines]} {
    puts ""
    puts [format "%-20s %-7s %-20s %-22s %s" "used spare" cluster cell function pins]
    foreach line $used_lines { puts $line }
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
