# ----------------------------------------------------------------------------
# flat_timing.tcl : top and lanes timed flat, one mode and corner
# ----------------------------------------------------------------------------
# Environment: PLATFORM_DIR, FLAT_MODE, FLAT_CORNER, TOP_NETLIST, TOP_PARASITICS,
# LANE_NETLIST, LANE_PARASITICS, FLAT_REPORT (summary file of this run), and FLAT_CONSTRAINTS,
# the top's constraint folder (constraints/buc by default).
set platform  $::env(PLATFORM_DIR)
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set report    $::env(FLAT_REPORT)

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
# The SRAM has one typical view, which every corner reads.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design buc

# ----------------------------------------------------------------------------
# Constraints of the mode, against the built trees
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "constraints/buc"}]
read_sdc $constraints/$mode.sdc
read_sdc $constraints/budgets.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics, the top's and each lane copy's
# ----------------------------------------------------------------------------
read_spef $::env(TOP_PARASITICS)
set lanes [lsort [lmap cell [get_cells -filter "ref_name == buc_lane" *] { get_full_name $cell }]]
if {![llength $lanes]} { error "flat: no lane in the top netlist" }
foreach lane $lanes { read_spef -path $lane $::env(LANE_PARASITICS) }

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open [file rootname $report]_annotation.rpt w]
puts $file $annotation
close $file
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} { error "flat: annotation report not read" }

# A driver without parasitics counts only where its net has a load, since an unused
# output (an adder's CON, say) has no wire.
set unannotated 0
foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "flat: unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        incr unannotated
        puts "unannotated loaded driver: $name"
    }
}
puts "Unannotated drivers: $listed, with a load $unannotated"

# ----------------------------------------------------------------------------
# Worst setup and hold
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file rootname $report]_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [file rootname $report]_hold.rpt
proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} { error "flat: worst $side slack not read from '$text'" }
    return $slack
}
set setup_ps [worst_slack max]
set hold_ps  [worst_slack min]

# ----------------------------------------------------------------------------
# Clock arrival of the top's port registers
# ----------------------------------------------------------------------------
# Port registers are the top's registers that an input port on clk feeds or that feed
# an output port on clk. Their arrivals are given against the mean of every clk
# register, those of the lanes included.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

set spread ""
if {$mode ne "shift"} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk rst_n ring_rst_n test_mode scan_en mbist_en} || [string match {ring_*} $name]} continue
        if {[string match {scan_*\[4\]} $name]} continue
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
    set port_pins {}
    foreach cell $port_cells {
        set name [get_full_name $cell]
        if {$name eq "" || [string match {g_lane*} $name]} continue
        set pin [get_pins -quiet $name/CLK]
        if {[llength $pin]} { lappend port_pins [get_full_name $pin] }
    }
    set port_pins [lsort -unique $port_pins]

    set all_times {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match {*DF*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set time [arrival $pin]
        if {$time ne ""} { lappend all_times $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    set offsets {}
    foreach pin $port_pins {
        set time [arrival $pin]
        if {$time eq ""} { error "flat: no clk arrival at $pin" }
        lappend offsets [expr {$time - $mean}]
    }
    set spread [format "port registers %d, arrivals %+.1f to %+.1f ps from the mean %.1f ps of %d clk registers" \
        [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean [llength $all_times]]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set verdict [expr {$setup_ps < 0 || $hold_ps < 0 || $unannotated > 0 ? "FAIL" : "PASS"}]
set file [open $report w]
puts $file [format "%-4s %-5s %-3s setup %8.1f ps  hold %8.1f ps  unannotated %d" $verdict $mode $corner $setup_ps $hold_ps $unannotated]
if {$spread ne ""} { puts $file "     $spread" }
close $file
puts [exec cat $report]
if {$verdict ne "PASS"} { exit 1 }
