# ----------------------------------------------------------------------------
# power_grid.tcl : lane rails, M5 and M6 straps, SRAM connections
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

open_stage 1_floorplan $place_corners
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M6 straps are the lane's supply pins. Each pair sits in the two thirds of a band period
# that the top leaves to the lane, spaced evenly there.
set free_height [expr {$band_pitch - $band_height}]
set m6_gap      [expr {($free_height - 2 * $m6_strap_width) / 3.0}]
set m6_offset   [expr {$band_offset + $band_height + $m6_gap - $core_lly}]

define_pdn_grid -name lane -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width -spacing $m6_gap \
    -pitch $band_pitch -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their supply pins run across the macro on M4, under the core grid's M5 straps.
define_pdn_grid -name bank -macro -cells $sram_master -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid bank -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 4}]
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen -failed_via_report [report_file power_grid_failed_vias.rpt]

# ----------------------------------------------------------------------------
# SRAM pin vias
# ----------------------------------------------------------------------------
# pdngen fills each crossing of an M5 strap and an SRAM pin with two cuts in an M4
# enclosure as tall as the pin, 0.096 um. The SRAM has no layout, so that enclosure
# stands alone in the GDS, and an even multiple of the M4 width is barred on a short
# piece (M4.W.3). Each such via is redrawn as one cut in a 0.072 um enclosure, inside
# the pin.
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "M4" || ![$via hasParams]} continue
    set params [$via getViaParams]
    set rows   [$params getNumCutRows]
    set cut    [$params getYCutSize]
    set height [expr {$rows * $cut + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
    if {$height % (2 * $m4_width) != 0} continue
    $params setNumCutRows 1
    $params setYBottomEnclosure [expr {$m4_width + ($m4_width - $cut) / 2}]
    $via setViaParams $params
    puts [format "SRAM pin via %s: M4 enclosure %d nm, now %d nm with one cut" \
        [$via getName] [expr {$height * 1000 / $dbu}] [expr {[[$via getBBox] dy] * 1000 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file [report_file power_grid_$net.rpt]
}

save_stage 2_power_grid
