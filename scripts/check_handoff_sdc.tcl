# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl : slacks of one level, mode, corner and SDC
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set sequential $::env(SEQ_LIBERTY_DIR)
set level      $::env(CHECK_LEVEL)
set corner     $::env(CHECK_CORNER)
set sdc_files  $::env(SDC_FILES)
set netlist    $::env(HANDOFF_NETLIST)
set parasitics $::env(HANDOFF_PARASITICS)
set figures    $::env(CHECK_FIGURES)
set stem       [file rootname $figures]
if {![llength $sdc_files]} { error "check_handoff_sdc: no constraint files" }

# ----------------------------------------------------------------------------
# Session as sign-off sets it up, from the hand-off files alone
# ----------------------------------------------------------------------------
# The sequential cells come from copies whose clock gates pass the clock with SE held
# at 1, so that scan shift times the gated registers, as sign-off does.
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
    read_liberty $sequential/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(HANDOFF_BLOCK_VIEW)]} { read_liberty [format $::env(HANDOFF_BLOCK_VIEW) $corner] }
read_verilog $netlist
link_design $level
read_spef $parasitics

set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Reduced wire models kept from the arrivals asked for while the SDC was read would
# miss a later load, so the parasitics are read again, as sign-off does.
read_spef $parasitics

# ----------------------------------------------------------------------------
# Figures, in ps
# ----------------------------------------------------------------------------
set output [open $figures w]
puts $output "session $level $corner [join $sdc_files { }]"
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# Worst path to every endpoint, in each path group
proc start_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    return register
}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set launch [get_property $end startpoint_clock]
        set capture [$end target_clk]
        puts $output [join [list end $side [string map {" " _} [$end check_role]] [get_full_name [$end pin]] \
            [start_kind $start] [expr {$launch eq "NULL" ? "none" : [get_name $launch]}] \
            [expr {$capture eq "NULL" ? "none" : [get_name $capture]}] [ps [$end slack]]] " "]
    }
}

# Ports, worst of rise and fall: an input's slack is that of its fanout paths. They are
# read once every endpoint has been searched, as a port held by case analysis reads a
# stale slack before.
foreach port [concat [all_inputs] [all_outputs]] {
    set values {}
    foreach side {max min} {
        lappend values [get_property $port slack_${side}_rise] [get_property $port slack_${side}_fall]
    }
    puts $output "port [get_full_name $port] [get_property $port direction] [join $values { }]"
}

# Register to register, worst path of each group
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
foreach side {max min} {
    foreach end [find_timing_paths -from $registers -to $register_inputs -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set capture [$end target_clk]
        puts $output [join [list internal $side [string map {" " _} [$end check_role]] \
            [expr {$capture eq "NULL" ? "none" : [get_name $capture]}] [ps [$end slack]] [get_full_name [$end pin]]] " "]
    }
}

# The timer's own findings, as it reports them, to be read by the comparison
check_setup -verbose -unconstrained_endpoints > $stem.unconstrained.rpt
check_setup -verbose -no_input_delay -no_clock -multiple_clock -loops -generated_clocks > $stem.setup.rpt
foreach {kind report} [list unconstrained $stem.unconstrained.rpt setup $stem.setup.rpt] {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} { puts $output "check $kind $line" }
    }
    close $handle
    puts $output "check_end $kind"
}

write_sdc -no_timestamp -digits 6 $stem.sdc
puts $output "end_of_figures"
close $output
puts "check_handoff_sdc: $figures"
