# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed lane or top held to floorplan targets
# ----------------------------------------------------------------------------
# Reads the placed database named by PLACED_DB and the level's layout settings, and
# prints one line a rule. Any failed rule ends the run with exit status 1. The top's
# rules come first; the lane's follow.

source [file dirname [info script]]/../flow/common.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set failures 0
proc rule {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ----------------------------------------------------------------------------
# Top: lane rows and channels
# ----------------------------------------------------------------------------
if {$level eq "buc"} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master} continue
        regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend lanes [list $index $inst]
    }
    set lanes [lsort -integer -index 0 $lanes]
    set columns [expr {[llength $lanes] / 2}]

    # Release 1.3 and its grade carry eight lanes. A derivative sets its own count with the
    # BUC_LANES macro of the design file that its sign-off settings name.
    set expected_lanes 8
    set config [open $::env(SIGNOFF_CONFIG)]
    set config_text [read $config]
    close $config
    # The settings' paths may name entries of their [vars] table, at their defaults.
    set vars {}
    set in_vars 0
    foreach line [split $config_text \n] {
        if {[regexp {^\[} $line]} { set in_vars [expr {[string trim $line] eq {[vars]}}]; continue }
        if {$in_vars && [regexp {^(\w+)\s*=\s*"([^"]*)"} $line -> name value]} { lappend vars "\$$name" $value }
    }
    if {[regexp -line {^design\s*=\s*"([^"]+)"} $config_text -> design_file]} {
        set design_file [string map $vars $design_file]
        set design [open $design_file]
        regexp {"BUC_LANES=(\d+)"} [read $design] -> expected_lanes
        close $design
    }
    set valid_bits [llength [get_ports pulse_valid*]]
    set count_ok [expr {[llength $lanes] == $expected_lanes && $valid_bits == $expected_lanes}]
    rule lane_count $count_ok [expr {$count_ok ? "[llength $lanes] lanes" : "[llength $lanes] lanes, pulse_valid $valid_bits bits, $expected_lanes expected"}]

    set misplaced {}
    foreach entry $lanes {
        lassign $entry index inst
        set box [$inst getBBox]
        if {$index < $columns} {
            set ok [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]}]
        } else {
            set ok [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}]
        }
        if {!$ok} { lappend misplaced "$index [$inst getOrient]" }
    }
    set last [expr {[llength $lanes] - 1}]
    rule lane_rows [expr {![llength $misplaced]}] \
        "north row R0 (lanes 0 to [expr {$columns - 1}]), south row MX ($columns to $last); wrong: [join $misplaced {, }]"

    # Columns, channels and pitch, each row west to east
    set wrong_columns {}
    set channels {}
    set pitches {}
    foreach row {0 1} {
        set members {}
        foreach entry $lanes { if {[lindex $entry 0] / $columns == $row} { lappend members $entry } }
        set by_x [lsort -integer -index 1 [lmap entry $members { list [lindex $entry 0] [[[lindex $entry 1] getBBox] xMin] [[[lindex $entry 1] getBBox] xMax] }]]
        set column 0
        set previous ""
        foreach entry $by_x {
            lassign $entry index x0 x1
            if {$index % $columns != $column} { lappend wrong_columns $index }
            if {$previous ne ""} {
                lappend channels [format %.3f [um [expr {$x0 - [lindex $previous 2]}]]]
                lappend pitches  [format %.3f [um [expr {$x0 - [lindex $previous 1]}]]]
            }
            set previous $entry
            incr column
        }
        if {$row == 0} {
            set west_column [um [lindex $by_x 0 1]]
            set east_column [expr {$die_width - [um [lindex $by_x end 2]]}]
        }
    }
    rule lane_columns [expr {![llength $wrong_columns]}] "lane l in column l mod $columns from the west; wrong: $wrong_columns"
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    rule lane_channels [expr {$narrowest > 0 && $widest <= 10.0}] "channels [lsort -unique $channels] um (at most 10)"
    # place_macro moves a lane by less than one M5 track to put its pins on the top's tracks.
    set off_grid 0
    foreach pitch $pitches { if {abs($pitch - 5.0 * round($pitch / 5.0)) > 0.048} { incr off_grid } }
    rule lane_pitch [expr {!$off_grid}] "pitches [lsort -unique $pitches] um (a multiple of 5 within a track)"
    rule end_columns [expr {$west_column >= 10.0 && $west_column <= 15.0 && $east_column >= 10.0 && $east_column <= 15.0}] \
        [format "west %.2f um, east %.2f um (10 to 15)" $west_column $east_column]

    # Channels plain
    set in_channel 0
    foreach entry $lanes {
        lassign $entry index inst
        if {$index % $columns == $columns - 1} continue
        set box  [$inst getBBox]
        set next [[lindex [lsearch -inline -integer -index 0 $lanes [expr {$index + 1}]] 1] getBBox]
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock]} continue
            set cell_box [$cell getBBox]
            if {[$cell_box xMax] > [$box xMax] && [$cell_box xMin] < [$next xMin] && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} { incr in_channel }
        }
    }
    rule channels_plain [expr {$in_channel == 0}] "$in_channel cells between lanes of a row"

    # ----------------------------------------------------------------------------
    # Top: outline of a derivative
    # ----------------------------------------------------------------------------
    # A derivative keeps release 1.3's height, stays within its own locked area, and has a
    # width that leaves every bump pad whose centre lies on the die whole on it. Release
    # 1.3's eight-lane outline is released as it stands, so these rules apply below eight
    # lanes only.
    if {$expected_lanes < 8} {
        set release_height 185.76
        rule die_height [expr {abs($die_height - $release_height) < 0.001}] \
            [format "height %.3f um (release 1.3: %.3f)" $die_height $release_height]

        regexp -line {^include\s*=\s*"([^"]+)"} $config_text -> limits_file
        set limits [open $limits_file]
        set area_goal ""
        regexp {figure\s*=\s*"die_area_um2"\s+max\s*=\s*([0-9.]+)} [read $limits] -> area_goal
        close $limits
        set die_area [expr {$die_width * $die_height}]
        rule die_area [expr {$area_goal ne "" && $die_area <= $area_goal}] \
            [format "%.0f um2 (%.3f x %.3f um), goal at most %s um2" $die_area $die_width $die_height $area_goal]

        # A die edge from a bump centre to half a pad beyond it would cut that bump's pad,
        # as from 425 to 435 um for the ninth column.
        set half_pad [expr {$bump_pad / 2}]
        set cut {}
        foreach {extent name} [list $die_width width $die_height height] {
            set centre [expr {$bump_offset + $bump_pitch * floor(($extent - $bump_offset) / $bump_pitch)}]
            if {$extent < $centre + $half_pad} { lappend cut [format "%s %.0f to %.0f um" $name $centre [expr {$centre + $half_pad}]] }
            set whole($name) [expr {int(floor(($extent - $bump_offset - $half_pad) / $bump_pitch)) + 1}]
        }
        set next_centre [expr {$bump_offset + $bump_pitch * ceil(($die_width - $bump_offset) / $bump_pitch)}]
        set band [expr {[llength $cut] ? "edge in the pad band of [join $cut {, }]" : [format "clear of %.0f to %.0f um" $next_centre [expr {$next_centre + $half_pad}]]}]
        rule die_width [expr {![llength $cut]}] [format "width %.3f um, %d x %d bumps with whole pads, %s" $die_width $whole(width) $whole(height) $band]
    }

    # ----------------------------------------------------------------------------
    # Top: pins
    # ----------------------------------------------------------------------------
    set west_lane [lindex [lsearch -inline -integer -index 0 $lanes [expr {$columns / 2 - 1}]] 1]
    set east_lane [lindex [lsearch -inline -integer -index 0 $lanes [expr {$columns / 2}]] 1]
    set mouth [expr {([um [[$west_lane getBBox] xMax]] + [um [[$east_lane getBBox] xMin]]) / 2}]
    # An odd column count has no centre channel, and the north pins take the one west of the
    # middle column.
    set mouth_name [expr {$columns % 2 ? "channel of columns [expr {$columns / 2 - 1}] and [expr {$columns / 2}]" : "centre channel"}]

    set wrong_side {}
    set far_north {}
    set high_layers {}
    set lane_spans {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [$bterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set routing_level [[$shape getTechLayer] getRoutingLevel]
                if {$routing_level < 2 || $routing_level > 7} { lappend high_layers $name }
            }
        }
        if {[regexp {^(pulse|drive)_[a-z]+(?:\[(\d+)\])?$} $name -> side bit]} {
            set edge_ok [expr {$side eq "pulse" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
            if {!$edge_ok} { lappend wrong_side $name }
            set bus [lindex [split $name {[}] 0]
            set width [expr {[llength [get_ports $bus*]] / [llength $lanes]}]
            set lane [expr {$bit eq "" ? 0 : $bit / $width}]
            dict lappend lane_spans $side,$lane $y
        } else {
            if {[$box yMax] != [$die yMax]} { lappend wrong_side $name }
            if {abs($x - $mouth) > 15.0} { lappend far_north $name }
            if {$name eq "clk"} { set clk_x $x }
        }
    }
    rule top_pin_sides [expr {![llength $wrong_side]}] "pulse west, drive east, the rest north; wrong: [llength $wrong_side] [lrange $wrong_side 0 4]"
    rule north_pins_mouth [expr {![llength $far_north]}] [format "%d north pins over 15 um from the %s at %.2f um %s" [llength $far_north] $mouth_name $mouth [lrange $far_north 0 4]]
    rule clock_pin_mouth [expr {[info exists clk_x] && abs($clk_x - $mouth) <= 1.0}] [format "clk at %.2f um, channel centre %.2f um" [expr {[info exists clk_x] ? $clk_x : -1}] $mouth]
    rule top_pin_layers [expr {![llength $high_layers]}] "[llength $high_layers] pins off M2 to M7"

    # Lane order: every pin of lane l lies north of every pin of lane l + 1.
    set out_of_order {}
    foreach side {pulse drive} {
        for {set lane 1} {$lane < [llength $lanes]} {incr lane} {
            if {![dict exists $lane_spans $side,$lane] || ![dict exists $lane_spans $side,[expr {$lane - 1}]]} { lappend out_of_order "$side $lane missing"; continue }
            if {[tcl::mathfunc::max {*}[dict get $lane_spans $side,$lane]] >= [tcl::mathfunc::min {*}[dict get $lane_spans $side,[expr {$lane - 1}]]]} { lappend out_of_order "$side $lane" }
        }
    }
    rule edge_pin_order [expr {![llength $out_of_order]}] "pulse and drive pins in lane order, north to south; wrong: $out_of_order"

    # ----------------------------------------------------------------------------
    # Top: layers, M7 crossings and the M8 and M9 mesh
    # ----------------------------------------------------------------------------
    lassign [split $signal_layers -] low high
    rule top_signal_layers [expr {$low eq "M2" && $high eq "M7"}] "signals on $signal_layers (M2-M7)"

    # Signal nets: no special wire at all, and no route guide on M8 or M9
    set on_power_layers {}
    set guides 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getSWires]]} { lappend on_power_layers [$net getName] }
        foreach guide [$net getGuides] {
            incr guides
            if {[[$guide getLayer] getName] in {M8 M9}} { lappend on_power_layers [$net getName] }
        }
    }
    rule m8_m9_power_only [expr {![llength $on_power_layers] && $guides > 0}] \
        "[llength [lsort -unique $on_power_layers]] signal nets on M8 or M9 among $guides route guides"

    # Straps by net and layer
    foreach net_name {VDD VSS} {
        foreach layer {M7 M8 M9} { dict set straps $net_name $layer {} }
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M7 M8 M9}} continue
                dict with straps { dict lappend $net_name $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
            }
        }
    }

    set die_area [expr {$die_width * $die_height}]
    set shares {}
    set thin 0
    foreach net_name {VDD VSS} {
        foreach layer {M8 M9} {
            set area 0.0
            foreach box [dict get $straps $net_name $layer] {
                lassign $box x0 y0 x1 y1
                set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
            }
            set share [expr {100.0 * $area / $die_area}]
            lappend shares [format "%s %s %.1f%%" $net_name $layer $share]
            if {$share < 40.0} { incr thin }
        }
    }
    rule m8_m9_share [expr {!$thin}] "[join $shares {, }] (at least 40% each)"

    # Every planned lane feed point (VDD 2.5 um, VSS 5.0 um from the lane's west edge,
    # then every 5 um) lies on an M7 strap of its rail that crosses all the lane's M6
    # pins of that rail.
    set missed {}
    set crossings 0
    foreach entry $lanes {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        set x0 [um [$box xMin]]
        set x1 [um [$box xMax]]
        foreach {net_name first} {VDD 2.5 VSS 5.0} {
            set pins [[$inst findITerm $net_name] getBBox]
            for {set x [expr {$x0 + $first}]} {$x < $x1} {set x [expr {$x + 5.0}]} {
                set found 0
                foreach strap [dict get $straps $net_name M7] {
                    lassign $strap sx0 sy0 sx1 sy1
                    if {$x >= $sx0 && $x <= $sx1 && $sy0 <= [um [$pins yMin]] && $sy1 >= [um [$pins yMax]]} { set found 1; break }
                }
                if {$found} { incr crossings } else { lappend missed [format "%s %s %.2f" [lindex $entry 0] $net_name $x] }
            }
        }
    }
    rule m7_crossings [expr {![llength $missed] && $crossings > 0}] "$crossings lane feed points on M7 straps (5 um per rail); missed: [llength $missed] [lrange $missed 0 3]"

    # ----------------------------------------------------------------------------
    # Top: bump sources of the sign-off settings
    # ----------------------------------------------------------------------------
    # Points of each rail: on an M9 strap of that rail, inside the 20 um pad of a bump of
    # that rail on the checkerboard (VDD where i + j is even), and every bump fed. A bump
    # stands only where its whole pad lies on the die.
    set sources {VDD {} VSS {}}
    set current ""
    foreach line [split $config_text \n] {
        if {[regexp {^sources\.(VDD|VSS)\s*=} $line -> current]} continue
        if {[regexp {^\]} $line]} { set current ""; continue }
        if {$current ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
            dict lappend sources $current [list $layer $x $y]
        }
    }

    set bad_points {}
    set fed_bumps {}
    foreach net_name {VDD VSS} {
        foreach point [dict get $sources $net_name] {
            lassign $point layer x y
            set i [expr {int(floor($x / 50.0))}]
            set j [expr {int(floor($y / 50.0))}]
            set on_pad [expr {abs($x - (25.0 + 50 * $i)) <= 10.0 && abs($y - (25.0 + 50 * $j)) <= 10.0 &&
                              25.0 + 50 * $i + 10.0 <= $die_width && 25.0 + 50 * $j + 10.0 <= $die_height}]
            set own_rail [expr {(($i + $j) % 2 == 0) == ($net_name eq "VDD")}]
            set on_strap 0
            foreach strap [dict get $straps $net_name M9] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} { set on_strap 1; break }
            }
            if {$layer ne "M9" || !$on_pad || !$own_rail || !$on_strap} { lappend bad_points "$net_name $x $y" } else { dict set fed_bumps $net_name,$i,$j 1 }
        }
    }
    set unfed {}
    set bump_count 0
    for {set i 0} {25.0 + 50 * $i + 10.0 <= $die_width} {incr i} {
        for {set j 0} {25.0 + 50 * $j + 10.0 <= $die_height} {incr j} {
            set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            incr bump_count
            if {![dict exists $fed_bumps $net_name,$i,$j]} { lappend unfed "$net_name $i $j" }
        }
    }
    set point_count [expr {[llength [dict get $sources VDD]] + [llength [dict get $sources VSS]]}]
    rule bump_points [expr {$point_count > 0 && ![llength $bad_points]}] "$point_count points, [llength $bad_points] off their rail's M9 strap or pad [lrange $bad_points 0 2]"
    rule bumps_fed [expr {![llength $unfed]}] "$bump_count bumps at 50 um, [llength $unfed] without a point [lrange $unfed 0 3]"

    puts "check_floorplan: $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set ratio [expr {$die_width / $die_height}]
rule aspect [expr {abs($ratio - 1.7) <= 0.1}] [format "width %.2f um, height %.2f um, 1:%.2f (1:1.7 +- 0.1)" $die_width $die_height $ratio]

set used 0.0
set srams {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend srams $inst } else { incr cell_count }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
rule utilization [expr {abs($utilization - 52.0) <= 2.0}] [format "%.1f%% of %.0f um2 (cells, taps and macros; 52 +- 2)" $utilization $core_area]

set unplaced [llength [lsearch -all -exact [lmap inst [$block getInsts] { $inst getPlacementStatus }] NONE]]
rule placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------
rule sram_count [expr {[llength $srams] == 4}] "[llength $srams] macros"
set orients [lsort -unique [lmap inst $srams { $inst getOrient }]]
rule sram_orientation [expr {$orients eq "R0"}] "orientations $orients"

set tops [lmap inst $srams { um [[$inst getBBox] yMax] }]
set gap [expr {[um [$core yMax]] - [tcl::mathfunc::min {*}$tops]}]
rule sram_north_edge [expr {$gap <= 2.16 && [tcl::mathfunc::max {*}$tops] <= [um [$core yMax]]}] \
    [format "tops %.2f to %.2f um, core top %.2f um" [tcl::mathfunc::min {*}$tops] [tcl::mathfunc::max {*}$tops] [um [$core yMax]]]
set bottoms [lsort -unique [lmap inst $srams { [$inst getBBox] yMin }]]
rule sram_one_row [expr {[llength $bottoms] == 1}] "[llength $bottoms] distinct bottom edges"

# Channels: 14 um free of macros west of each SRAM, and no logic placed in them but
# buffers that repair puts there.
set sorted [lsort -real -index 1 [lmap inst $srams { list $inst [um [[$inst getBBox] xMin]] }]]
set left [um [$core xMin]]
set narrowest 1e9
foreach entry $sorted {
    set x [lindex $entry 1]
    set narrowest [expr {min($narrowest, $x - $left)}]
    set left [um [[[lindex $entry 0] getBBox] xMax]]
}
rule sram_channels [expr {$narrowest >= 14.0}] [format "narrowest west channel %.2f um (at least 14)" $narrowest]

set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
rule channel_blockages [expr {$soft >= [llength $srams]}] "$soft soft placement blockages"

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set other [$sram getBBox]
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} { incr intruders }
    }
}
rule macro_keepout [expr {$intruders == 0}] "$intruders cells over an SRAM"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set off_edge {}
set west_wrong {}
set east_wrong {}
set high_layers {}
set middle [expr {[um [$die xMin]] + $die_width / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} { lappend off_edge $name }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match pulse_* $name] && $x >= $middle} { lappend west_wrong $name }
    if {[string match drive_* $name] && $x <= $middle} { lappend east_wrong $name }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 6} { lappend high_layers $name }
        }
    }
    if {$name eq "clk"} { set clk_x $x }
}
rule pins_south_edge [expr {![llength $off_edge]}] "[llength $off_edge] signal pins off the south edge [lrange $off_edge 0 4]"
rule pulse_pins_west [expr {![llength $west_wrong]}] "[llength $west_wrong] pulse pins east of the centre"
rule drive_pins_east [expr {![llength $east_wrong]}] "[llength $east_wrong] drive pins west of the centre"
rule clock_pin_centre [expr {abs($clk_x - $middle) <= 1.0}] [format "clk at %.2f um, centre %.2f um" $clk_x $middle]
rule pin_layers [expr {![llength $high_layers]}] "[llength $high_layers] pins above M6"

# ----------------------------------------------------------------------------
# Routing layers, M6 bands and feed pitch
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] low high
rule signal_layers [expr {$low eq "M2" && $high eq "M6"}] "signals on $signal_layers (M2-M6)"

# The bands: M6 obstructions, together a third of the height, at one pitch.
set band_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} { lappend band_boxes [list [um [$box yMin]] [um [$box yMax]]] }
}
set band_boxes [lsort -real -index 0 $band_boxes]
set covered 0.0
set pitches {}
set previous ""
foreach band $band_boxes {
    set covered [expr {$covered + [lindex $band 1] - [lindex $band 0]}]
    if {$previous ne ""} { lappend pitches [format %.3f [expr {[lindex $band 0] - $previous}]] }
    set previous [lindex $band 0]
}
set share [expr {100.0 * $covered / $die_height}]
rule m6_band_share [expr {abs($share - 33.3) <= 3.0}] [format "%d bands, %.1f%% of the height (33.3 +- 3)" [llength $band_boxes] $share]
rule m6_band_pitch [expr {[llength [lsort -unique $pitches]] == 1}] "pitches [lsort -unique $pitches] um"

# No supply strap of the lane may lie in a band.
set strap_in_band 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            foreach band $band_boxes {
                if {[um [$box yMax]] > [lindex $band 0] && [um [$box yMin]] < [lindex $band 1]} { incr strap_in_band }
            }
        }
    }
}
rule m6_bands_free [expr {$strap_in_band == 0}] "$strap_in_band M6 supply shapes in a band"
rule m7_feed_pitch [expr {$m7_feed_pitch <= 10.0}] "M7 crossings every $m7_feed_pitch um per rail (at most 10)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# A spare flop takes D, SI and SE from tie cells and drives nothing; it stays off the chains.
proc tied {term} {
    set net [$term getNet]
    if {$net eq "NULL"} { return 0 }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc spare_flop {inst} {
    foreach pin {D SI SE} { if {![tied [$inst findITerm $pin]]} { return 0 } }
    expr {[[$inst findITerm QN] getNet] eq "NULL"}
}

set flops {}
set spares 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && [spare_flop $inst]} {
        incr spares
    } elseif {[string match SDFH* $name]} {
        lappend flops $inst
    }
    if {[string match DFF* $name]} { incr plain }
}
rule scan_flops [expr {$plain == 0}] "[llength $flops] scan flops, $plain plain flops, $spares spare flops off the chains"

# Walk each chain from its input port along SI and QN. Repair may have put buffers and
# inverters on any of these nets, so each step searches through such trees.
proc repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc next_stage {net} {
    set queue [list $net]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} { return [list flop $inst] }
            if {[repeater $inst]} { lappend queue [[$inst findITerm Y] getNet] }
        }
        foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
    }
    return [list ports [expr {[info exists ends] ? $ends : {}}]]
}

set seen {}
set lengths {}
set broken {}
foreach {scan_in scan_out} $scan_chains {
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    while 1 {
        lassign [next_stage $net] kind found
        if {$kind eq "ports"} {
            if {$scan_out ni $found} { lappend broken "$scan_in does not reach $scan_out" }
            break
        }
        if {[dict exists $seen [$found getName]]} { lappend broken "$scan_in loops"; break }
        dict set seen [$found getName] 1
        incr length
        set net [[$found findITerm QN] getNet]
    }
    lappend lengths $length
}
rule scan_chains [expr {![llength $broken] && [dict size $seen] == [llength $flops]}] \
    "lengths $lengths, [dict size $seen] of [llength $flops] flops on a chain [join $broken {, }]"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
rule scan_balance [expr {$spread <= 1}] "longest minus shortest chain: $spread"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
