# ----------------------------------------------------------------------------
# power_grid.tcl : top rails, M7 to M9 mesh, lane pins and bumps
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

open_stage 1_floorplan $place_corners
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

# Supplies, lanes included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M7 repeats every 5 um from the west end column, so VDD lies 2.5 um and VSS 5.0 um
# east of each lane's west edge. M8 and M9 put each bump centre midway between a VDD
# and a VSS strap, so every pad covers whole straps of both rails. An offset places
# the centre of the first strap.
set m7_spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}]
set vdd_centre [expr {fmod($end_column + $m7_vdd_offset, $m7_strap_pitch)}]
set vss_centre [expr {fmod($vdd_centre + $m7_strap_pitch / 2, $m7_strap_pitch)}]
set m7_first   [expr {$vdd_centre < $vss_centre ? "POWER" : "GROUND"}]
set m7_offset  [expr {min($vdd_centre, $vss_centre)}]
if {$m7_offset < $m7_strap_width / 2} {
    set m7_first  [expr {$m7_first eq "POWER" ? "GROUND" : "POWER"}]
    set m7_offset [expr {$m7_offset + $m7_strap_pitch / 2}]
}
set m8_spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}]
set m9_spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}]
set m8_offset  [expr {fmod($bump_offset - $m8_strap_pitch / 4, $m8_strap_pitch)}]
set m9_offset  [expr {fmod($bump_offset - $m9_strap_pitch / 4, $m9_strap_pitch)}]

# The M9 straps are the block's supply pins, where the package bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_spacing -pitch $m7_strap_pitch \
    -offset $m7_offset -starts_with $m7_first
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_spacing -pitch $m8_strap_pitch \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_spacing -pitch $m9_strap_pitch \
    -offset $m9_offset -starts_with POWER
# Cut pitches that the deck's via spacing asks for, which the tool's own arrays miss.
# The rail stacks from M2 to M7 hold a row of V6 cuts under each M7 strap too. Seven
# cuts at that pitch would make each stack's M5 landing 0.492 um wide, over the deck's
# 0.48 um limit on M5 (M5.W.2), so a row holds six.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7 -max_columns $stack_cuts
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane's M6 straps are its supply pins; the core grid's M7 straps cross them.
define_pdn_grid -name lane -macro -cells $lane_master -voltage_domains CORE -starts_with POWER
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen -failed_via_report [report_file power_grid_failed_vias.rpt]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [report_file power_grid_$net.rpt]
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Bumps stand on a checkerboard, VDD where i + j is even. Each one feeds the M9 straps
# of its own rail that lie wholly under its pad, at points a few um apart along them.
set half_pad [expr {$bump_pad / 2}]
set point_offsets {}
for {set offset [expr {-$half_pad + $bump_point_step / 2}]} {$offset < $half_pad} {set offset [expr {$offset + $bump_point_step}]} {
    lappend point_offsets $offset
}

foreach net_name {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
    dict set points $net_name {}
    dict set bumps $net_name 0
    for {set i 0} {$bump_offset + $i * $bump_pitch + $half_pad <= $die_width} {incr i} {
        for {set j 0} {$bump_offset + $j * $bump_pitch + $half_pad <= $die_height} {incr j} {
            if {(($i + $j) % 2 == 0) != ($net_name eq "VDD")} continue
            set x [expr {$bump_offset + $i * $bump_pitch}]
            set y [expr {$bump_offset + $j * $bump_pitch}]
            set fed 0
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                if {$x0 < $x - $half_pad || $x1 > $x + $half_pad} continue
                foreach offset $point_offsets {
                    set point_y [expr {$y + $offset}]
                    if {$point_y < $y0 || $point_y > $y1} continue
                    dict lappend points $net_name [list [expr {($x0 + $x1) / 2}] $point_y]
                    incr fed
                }
            }
            if {!$fed} { error "bumps: $net_name bump at $x $y um finds no strap of its rail" }
            dict incr bumps $net_name
        }
    }
    puts "Bumps: $net_name [dict get $bumps $net_name], [llength [dict get $points $net_name]] feed points"
}

# Sources for the drop analysis of the flow, a file a rail
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set file [open [report_file bump_points_$net_name.csv] w]
    foreach point [dict get $points $net_name] { puts $file [format "%.3f,%.3f,%.3f,%.3f" {*}$point 0.2 $volts] }
    close $file
}

# The same points as the sign-off sources of the top
set file [open $level_dir/bump_sources.toml w]
puts $file "# Generated by flow/buc/power_grid.tcl: bump feed points on the M9 straps under each pad"
puts $file "\[power\]"
# Power from the workload's sustained window, the peak workload
puts $file {from_ns = "steady_start_ns"}
puts $file {to_ns = "steady_end_ns"}
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    puts $file [join [lmap point [dict get $points $net_name] { format {    ["M9", %.3f, %.3f]} {*}$point }] ",\n"]
    puts $file "\]"
}
close $file

save_stage 2_power_grid
