# ----------------------------------------------------------------------------
# floorplan.tcl : top outline, lane rows, channels, pins and taps
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

# Design
read_physical
read_libraries $place_corners
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Outline from the lane's size
# ----------------------------------------------------------------------------
set lane [[ord::get_db] findMaster $lane_master]
set lane_width  [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]

set lanes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $lane} continue
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "floorplan: no lane index in [$inst getName]" }
    lappend lanes [list $index $inst]
}
set lanes [lsort -integer -index 0 $lanes]
set columns [expr {[llength $lanes] / 2}]

set lane_pitch [expr {$lane_pitch_step * ceil(($lane_width + $least_channel) / $lane_pitch_step)}]
set channel [expr {$lane_pitch - $lane_width}]
if {$channel > $most_channel} { error "floorplan: channel of [format %.2f $channel] um over $most_channel um" }

set lane_rows  [expr {int(round($lane_height / $row_height))}]
set spine_rows [expr {int(round($spine_height / $row_height))}]
set core_height [expr {(2 * $lane_rows + $spine_rows) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set lanes_width [expr {$end_column + ($columns - 1) * $lane_pitch + $lane_width}]
set die_width  [expr {ceil(($lanes_width + $end_column) / $site_width - 1e-6) * $site_width}]

puts [format "Outline: lane %.3f x %.3f um, pitch %.1f um, channel %.3f um, spine %.2f um, die %.3f x %.3f um" \
    $lane_width $lane_height $lane_pitch $channel [expr {$spine_rows * $row_height}] $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lanes 0 to 3 stand in the north row (R0) and 4 to 7 in the south row (MX), lane l in
# column l mod 4 from the west, so every port edge faces the spine. place_macro moves
# each lane by less than a track, so that its M5 pins land on the top's tracks.
set north_y [expr {$die_height - $core_margin_y - $lane_height}]
foreach entry $lanes {
    lassign $entry index inst
    set column [expr {$index % $columns}]
    set x [expr {$end_column + $column * $lane_pitch}]
    if {$index < $columns} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $core_margin_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] placed_x placed_y
    puts [format "Lane %d: column %d, %s at %.3f %.3f um" $index $column [$inst getOrient] [um $placed_x] [um $placed_y]]
}

# Channels stay plain: no cells between the lanes of a row.
foreach entry $lanes {
    lassign $entry index inst
    if {$index % $columns == $columns - 1} continue
    set box [$inst getBBox]
    set next [[lindex [lsearch -inline -integer -index 0 $lanes [expr {$index + 1}]] 1] getBBox]
    create_blockage -region [list [um [$box xMax]] [um [$box yMin]] [um [$next xMin]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The x halo spans half a channel, so no row is left inside one.
set lane_halo_x [expr {$channel / 2 + $site_width}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $lane_halo_x -halo_width_y $lane_halo_y

# ----------------------------------------------------------------------------
# West and east pins in lane order
# ----------------------------------------------------------------------------
# Each bus has one slice a lane. Lane 0 takes the north end of the edge and lane 7 the
# south end; within a lane the buses keep the order of the settings.
proc lane_bits {bus lane lanes} {
    set bits [lsort -dictionary [lmap port [get_ports -quiet $bus*] { get_full_name $port }]]
    set width [expr {[llength $bits] / $lanes}]
    set slice {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        set name [expr {$width == 1 && [llength $bits] == 1 ? $bus : "$bus\[$bit\]"}]
        if {[lsearch -exact $bits $name] < 0} { error "pins: no port $name" }
        lappend slice $name
    }
    return $slice
}

set pin_pitch_m4 0.048
set pin_offset_m4 0.012
proc on_track {value pitch offset} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }

foreach {side buses} $lane_pin_order {
    set names {}
    for {set index 0} {$index < [llength $lanes]} {incr index} {
        foreach bus $buses { lappend names {*}[lane_bits $bus $index [llength $lanes]] }
    }
    set x [expr {$side eq "west" ? 0 : $die_width}]
    set step [expr {$die_height / [llength $names]}]
    set position 0
    foreach name $names {
        set y [on_track [expr {$die_height - ($position + 0.5) * $step}] $pin_pitch_m4 $pin_offset_m4]
        place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -force_to_die_boundary
        incr position
    }
    puts [format "Pins: %s %d, step %.3f um" $side [llength $names] $step]
}

# ----------------------------------------------------------------------------
# North pins at the mouth of the centre channel
# ----------------------------------------------------------------------------
# Every other port enters here. clk takes the free track nearest the channel's centre,
# and the rest fill the gaps between M7 straps outward from it, in name order.
set west_lane [lindex [lsearch -inline -integer -index 0 $lanes [expr {$columns / 2 - 1}]] 1]
set east_lane [lindex [lsearch -inline -integer -index 0 $lanes [expr {$columns / 2}]] 1]
set mouth [expr {([um [[$west_lane getBBox] xMax]] + [um [[$east_lane getBBox] xMin]]) / 2}]

set north_names {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set bterm [$block findBTerm $port]
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]]} continue
    if {$port ne "clk"} { lappend north_names $port }
}
set north_names [linsert $north_names 0 clk]

# Free M7 tracks: clear of every strap by a track and a half.
set m7_pitch 0.064
set m7_offset 0.016
set clearance [expr {$m7_strap_width / 2 + 1.5 * $m7_pitch}]
set strap_origin [expr {$end_column + $m7_vdd_offset}]
proc free_track {x} {
    set half_period [expr {$::m7_strap_pitch / 2}]
    set distance [expr {abs(fmod($x - $::strap_origin, $half_period))}]
    set distance [expr {min($distance, $half_period - $distance)}]
    expr {$distance >= $::clearance}
}
# Pins go every second track, alternately east and west of the centre, so the first
# free one is the nearest to the channel's centre and takes clk.
set centre [on_track $mouth $m7_pitch $m7_offset]
set tracks {}
for {set step 0} {[llength $tracks] < [llength $north_names]} {incr step} {
    foreach x [list [expr {$centre + $step * $north_pin_pitch}] [expr {$centre - ($step + 1) * $north_pin_pitch}]] {
        if {[free_track $x] && [llength $tracks] < [llength $north_names]} { lappend tracks $x }
    }
}
set clk_x  [lindex $tracks 0]
set chosen [lsort -real [lrange $tracks 1 end]]
place_pin -pin_name clk -layer $north_pin_layer -location [list $clk_x $die_height] -force_to_die_boundary
foreach name [lrange $north_names 1 end] x $chosen {
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
}
puts [format "Pins: north %d from %.3f to %.3f um, clk at %.3f um, channel centre %.3f um" \
    [llength $north_names] [lindex $chosen 0] [lindex $chosen end] $clk_x $mouth]

# Every signal port has its pin.
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: no side places [join $missing {, }]" }

save_stage 1_floorplan
