# ----------------------------------------------------------------------------
# floorplan.tcl : lane outline, bank row, pins, bands and taps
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
# Outline from the netlist
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend srams [$inst getName] }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set srams [lsort -dictionary $srams]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# Taps: an end cap at each end of every row piece (the bank row cuts its rows into one
# piece per SRAM), and about one tap a row for each four tap distances of width.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set first_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
set first_width [expr {sqrt($first_area * $aspect_ratio)}]
set rows_estimate [expr {$first_width / $aspect_ratio / $row_height}]
set bank_rows [expr {$sram_height / $row_height}]
set taps_estimate [expr {2 * ($rows_estimate + $bank_rows * ([llength $srams] - 1)) + $rows_estimate * $first_width / (4 * $tap_distance)}]

set core_area [expr {($cell_area * $cell_growth + $taps_estimate * $tap_area + $macro_area) / $target_utilization}]
set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_area / $core_width}]

# The bank row sets the least width: four SRAMs, each with its channel.
set bank_row [expr {[llength $srams] * ($sram_width + $sram_channel)}]
if {$core_width < $bank_row} {
    puts "Note: bank row of [format %.2f $bank_row] um widens the core from [format %.2f $core_width] um"
    set core_width $bank_row
    set core_height [expr {$core_area / $core_width}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
# A drop-in keeps the outline of the lane that it replaces, whatever its cell area.
if {[info exists fixed_core]} {
    lassign $fixed_core sites fixed_rows
    set core_height [expr {$fixed_rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]

# The SRAM's M4 pins sit on the M4 track grid only where its origin lies on 0.048 um,
# so the bank row's place and the row count are chosen together, with the least gap to the core top.
set rows_target [expr {int(round($core_height / $row_height))}]
set best_gap 1e9
set rows_span [expr {[info exists fixed_core] ? 0 : 4}]
for {set rows [expr {$rows_target - $rows_span}]} {$rows <= $rows_target + $rows_span} {incr rows} {
    set core_top [expr {$core_margin + $rows * $row_height}]
    set step [expr {int(floor(($core_top - $sram_height - $core_margin) / $row_height))}]
    while {$step > 0} {
        set bank_y [expr {$core_margin + $step * $row_height}]
        if {round($bank_y * $dbu) % round(0.048 * $dbu) == 0} break
        incr step -1
    }
    set gap [expr {$core_top - $bank_y - $sram_height}]
    if {$gap < $best_gap - 1e-6} { set best_gap $gap; set best_rows $rows; set best_bank_y $bank_y }
}
set core_height [expr {$best_rows * $row_height}]
set bank_y $best_bank_y

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set die_urx  [expr {$core_urx + $core_margin}]
set die_ury  [expr {$core_ury + $core_margin}]

puts [format "Outline: cells %.1f um2 (x %.2f), taps about %.0f, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $cell_growth $taps_estimate $macro_area $core_width $core_height $die_urx $die_ury]

initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------
# Pins face west, so each SRAM has its channel on that side. The row ends flush with the core's
# east edge, and whatever width is left over widens the first channel as plain rows.
set x $core_urx
foreach name [lreverse $srams] {
    set x [expr {$x - $sram_width}]
    set x [expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}]
    place_macro -macro_name $name -location [list $x $bank_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM

    # Soft blockage keeps placement out of the channel and leaves it to repair buffers.
    create_blockage -region [list [expr {$x - $sram_channel}] [expr {$bank_y - $sram_halo}] $x $core_ury] -soft
    set x [expr {$x - $sram_channel}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# ----------------------------------------------------------------------------
# Pins on the south edge
# ----------------------------------------------------------------------------
set pin_pitch 0.048
set pin_offset 0.012
proc pin_x {x} { expr {$::pin_offset + round(($x - $::pin_offset) / $::pin_pitch) * $::pin_pitch} }

place_pin -pin_name clk -layer $pin_layer -location [list [pin_x [expr {$die_urx / 2}]] 0] -force_to_die_boundary

foreach {group start end patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]] {
            if {$name ne "clk" && $name ni $names} { lappend names $name }
        }
    }
    set x0 [expr {$start * $die_urx}]
    set step [expr {($end - $start) * $die_urx / [llength $names]}]
    set index 0
    foreach name $names {
        set x [expr {$x0 + ($index + 0.5) * $step}]
        # Keep the centre track for clk.
        if {abs([pin_x $x] - [pin_x [expr {$die_urx / 2}]]) < $pin_pitch} { set x [expr {$x + $pin_pitch}] }
        place_pin -pin_name $name -layer $pin_layer -location [list [pin_x $x] 0] -force_to_die_boundary
        incr index
    }
    puts "Pins: $group [llength $names] from [format %.2f $x0] um, step [format %.3f $step] um"
}

# Every signal port has its pin.
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: no group places [join $missing {, }]" }

# ----------------------------------------------------------------------------
# M6 bands for the top
# ----------------------------------------------------------------------------
set m6 [[ord::get_db_tech] findLayer M6]
set bands 0
for {set y $band_offset} {$y + $band_height <= $die_ury} {set y [expr {$y + $band_pitch}]} {
    odb::dbObstruction_create $block $m6 0 [expr {round($y * $dbu)}] \
        [expr {round($die_urx * $dbu)}] [expr {round(($y + $band_height) * $dbu)}]
    incr bands
}
puts "Bands: $bands on M6, [format %.2f $band_height] um every [format %.2f $band_pitch] um"

save_stage 1_floorplan
