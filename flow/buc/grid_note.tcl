# ----------------------------------------------------------------------------
# grid_note.tcl : top drop at each lane's M6 pins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

open_stage final {tt}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   $::env(GRID_NOTE_DIR)
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ----------------------------------------------------------------------------
# Power from the workload
# ----------------------------------------------------------------------------
# The top's own cells take sign-off's per-instance power of the workload, each lane
# copy its own figure from the lane power table.
set file [open $::env(TOP_INSTANCE_POWER)]
gets $file
set top_mw 0.0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$cell eq $lane_master || $total == 0.0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]] }
    if {$inst eq "NULL"} { error "instance power: $name is not in the layout" }
    set_pdnsim_inst_power -inst [$inst getName] -power $total
    set top_mw [expr {$top_mw + 1e3 * $total}]
}
close $file

set file [open $::env(LANE_COPY_POWER)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] copy lane_mw
    dict set copy_mw $copy $lane_mw
}
close $file

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> copy
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $copy_mw $copy]}]
    dict set lanes $copy $inst
}
puts [format "Power: top cells %.2f mW, lanes %s" $top_mw [dict values $copy_mw]]

# ----------------------------------------------------------------------------
# Feed points over each lane
# ----------------------------------------------------------------------------
# M7 straps over each copy, as x in the lane's own frame. The lane's analysis is fed at
# the same crossings only if every copy gives the same list.
set feed [open $out/top_feed.csv w]
puts $feed "copy,net,orient,m7_x_um"
foreach copy [lsort -integer [dict keys $lanes]] {
    set inst [dict get $lanes $copy]
    set box  [$inst getBBox]
    foreach net_name {VDD VSS} {
        set xs {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
                if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} continue
                if {[$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} continue
                lappend xs [format %.3f [expr {(([$shape xMin] + [$shape xMax]) / 2.0 - [$box xMin]) / $dbu}]]
            }
        }
        puts $feed "$copy,$net_name,[$inst getOrient],[join [lsort -unique -real $xs] { }]"
    }
}
close $feed

# ----------------------------------------------------------------------------
# Drop at the bumps
# ----------------------------------------------------------------------------
# The voltage that the analysis writes for a lane's supply pin is the worst over the
# nodes on its M6 pin shapes, where the lane's current is drawn.
set table [open $out/top_drop.csv w]
puts $table "copy,net,volts,drop_mv,drop_pct"
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $::env(BUMP_POINTS_DIR)/bump_points_$net_name.csv \
        -voltage_file $out/top_$net_name.csv
    set source_volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set file [open $out/top_$net_name.csv]
    gets $file
    set worst 0.0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set volts  [lindex $fields end]
        set drop   [expr {abs($volts - $source_volts)}]
        set worst  [expr {max($worst, $drop)}]
        if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane$} [lindex $fields 0] -> copy]} continue
        puts $table [format "%d,%s,%.6f,%.4f,%.4f" $copy $net_name $volts [expr {1e3 * $drop}] [expr {100 * $drop / $supply_volts}]]
    }
    close $file
    puts $table [format "top,%s,,%.4f,%.4f" $net_name [expr {1e3 * $worst}] [expr {100 * $worst / $supply_volts}]]
}
close $table
puts [exec cat $out/top_drop.csv]
