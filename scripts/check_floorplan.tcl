# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed lane held to floorplan and scan targets
# ----------------------------------------------------------------------------
# Reads the placed database named by PLACED_DB and the lane's layout settings, and
# prints one line a rule. Any failed rule ends the run with exit status 1.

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
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} { lappend flops $inst }
    if {[string match DFF* $name]} { incr plain }
}
rule scan_flops [expr {$plain == 0}] "[llength $flops] scan flops, $plain plain flops"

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
