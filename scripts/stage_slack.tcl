# ----------------------------------------------------------------------------
# stage_slack.tcl : worst setup slack by register group
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../flow/common.tcl

read_libraries {ss}
read_db $::env(STAGE_DB)
read_constraints

# The clock stays ideal, as it is before the tree.
estimate_parasitics -placement

set block [ord::get_db_block]
set worst [dict create]
set count [dict create]
set unconstrained 0

proc add_endpoint {group slack} {
    global worst count unconstrained
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr unconstrained
        return
    }
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
    dict incr count $group
}

# ----------------------------------------------------------------------------
# Register D pins, block and macro inputs
# ----------------------------------------------------------------------------
# Only data pins of setup checks count, because the slack of a macro's clock pin is
# that of the paths through it.
foreach pin [all_registers -edge_triggered -data_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set master [[$block findInst $name] getMaster]
    if {[$master isBlock]} {
        set group [expr {[string match fakeram* [$master getName]] ? "sram inputs" : "lane inputs"}]
    } elseif {[get_name $pin] eq "D"} {
        regsub {\$_.*$} $name {} group
        regsub -all {\[[0-9]+\]} $group {} group
    } else {
        continue
    }
    add_endpoint $group [get_property $pin slack_max]
}

# ----------------------------------------------------------------------------
# Output ports
# ----------------------------------------------------------------------------
foreach port [all_outputs] {
    add_endpoint "ports out" [get_property $port slack_max]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set rows [lsort -real -index 2 [lmap group [dict keys $worst] { list $group [dict get $count $group] [dict get $worst $group] }]]
set worst_overall [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]

set report [open $::env(STAGE_REPORT) w]
puts $report "group\tendpoints\tworst_ps"
foreach row $rows {
    lassign $row group endpoints slack
    puts $report [format "%s\t%d\t%.1f" $group $endpoints $slack]
    puts [format "%-40s %6d %9.1f" $group $endpoints $slack]
}
# Figures over every endpoint of the design, the scan and enable pins included
puts $report [format "# worst_ps\t%.1f" $worst_overall]
puts $report [format "# tns_ps\t%.1f" $tns]
close $report

puts [format "worst slack %.1f ps, TNS %.1f ps, %d groups, %d unconstrained pins left out" \
    $worst_overall $tns [llength $rows] $unconstrained]
