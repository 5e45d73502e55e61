# ----------------------------------------------------------------------------
# ir_drop.tcl : top power and static drop fed at the bumps
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

# The placed stage by default; the final one reads its extracted parasitics, and its
# reports carry the stage's name.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "4_place"}]
set prefix [expr {$stage eq "4_place" ? "" : "${stage}_"}]
if {$stage ne "4_place"} { set ::clock_tree_built 1 }
open_stage $stage {tt}
set block [ord::get_db_block]
if {$stage ne "4_place"} {
    set_propagated_clock [all_clocks]
    read_spef $level_dir/$stage.spef
}

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Trial power: every input toggles at the given activity, and the timer carries it
# through the top's logic. Each lane draws its own placed run's trial power, which its
# timing view does not carry.
set_power_activity -input -activity $trial_input_activity
report_power > [report_file ${prefix}ir_power.rpt]
report_power

set lane_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power_mw * 1e-3}]
    incr lane_count
}
puts "Lanes: $lane_count at $lane_power_mw mW"

# ----------------------------------------------------------------------------
# Drop at the bumps
# ----------------------------------------------------------------------------
set summary [open [report_file ${prefix}ir_summary.txt] w]
puts $summary [format "%-4s %12s %12s %12s" Rail "drop (mV)" "at 1.0 (%)" "at 1.25 (%)"]
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc [report_file bump_points_$net_name.csv] \
        -error_file [report_file ${prefix}ir_$net_name.err] -voltage_file [report_file ${prefix}ir_$net_name.csv]

    # Worst drop from the voltage of every pin on the rail
    set source_volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set worst 0.0
    set file [open [report_file ${prefix}ir_$net_name.csv]]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($volts - $source_volts))}]
    }
    close $file
    set percent [expr {100.0 * $worst / $supply_volts}]
    puts $summary [format "%-4s %12.2f %12.2f %12.2f" $net_name [expr {1e3 * $worst}] $percent [expr {1.25 * $percent}]]
}
close $summary
puts [exec cat [report_file ${prefix}ir_summary.txt]]
