# ----------------------------------------------------------------------------
# clock_arrivals.tcl : top clock arrivals against the lanes' target
# ----------------------------------------------------------------------------
# Sourced by the top's stages once the tree is built. Times are in ps.

# Rising clock arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "arrivals: no clk arrival at $pin" }
    expr {($early + $late) / 2}
}

proc pin_slew {pin corner} {
    with_output_to_variable text { report_slews -scenes $corner [get_pins $pin] }
    set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]]
    if {![llength $values]} { error "arrivals: no slew at $pin" }
    tcl::mathfunc::max {*}$values
}

# Lane insertion delay at a clock slew, midway between the rising min and max clock tree
# paths of the lane's timing view
proc lane_insertion {lib_file slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    regexp {template_3\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\([^)]+\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> values]} {
            error "arrivals: $lib_file has no $type"
        }
        set values [split $values ,]
        set delay [lindex $values end]
        for {set k 0} {$k < [llength $index] - 1} {incr k} {
            set x0 [lindex $index $k]
            set x1 [lindex $index [expr {$k + 1}]]
            if {$slew <= $x1} {
                set y0 [lindex $values $k]
                set y1 [lindex $values [expr {$k + 1}]]
                set delay [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend delays $delay
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# Top registers that an input port of clk feeds or that feed an output port of clk
proc port_registers {} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk rst_n ring_rst_n test_mode scan_en mbist_en} || [string match {ring_*} $name]} continue
        if {[string match {scan_*\[4\]} $name]} continue
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
    set pins {}
    foreach cell $cells {
        if {[get_full_name $cell] eq "" || [get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} { lappend pins [get_full_name $clock_pin] }
    }
    lsort -unique $pins
}

# Report by corner: spread of every top clk register, of the port registers, and each
# lane's target (arrival at its pin plus its insertion delay), against the mean.
proc report_clock_arrivals {corners lib_pattern file_name} {
    set sinks [::clock_arrival::sinks clk]
    set ports [port_registers]
    set lanes [lmap inst [get_cells -filter "ref_name == buc_lane" *] { get_full_name $inst }]
    set file [open $file_name w]
    puts $file [format "%-3s %8s %8s %8s %6s %9s %9s %10s %10s" corner mean min max ports port_min port_max lane_min lane_max]
    set summary {}
    foreach corner $corners {
        set pins {}
        dict for {pin time} [dict get $sinks $corner] { dict set pins [get_full_name $pin] $time }
        set times [dict values $pins]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set port_offsets {}
        foreach pin $ports {
            if {[dict exists $pins $pin]} { lappend port_offsets [expr {[dict get $pins $pin] - $mean}] }
        }
        if {![llength $port_offsets]} { error "arrivals: no port register among the sinks at $corner" }
        set lane_offsets {}
        foreach lane $lanes {
            set pin $lane/clk
            set slew [pin_slew $pin $corner]
            set target [expr {[pin_arrival $pin $corner] + [lane_insertion [format $lib_pattern $corner] $slew]}]
            lappend lane_offsets [expr {$target - $mean}]
            puts $file [format "    %s: pin %.1f, slew %.1f, target %+.1f from the mean" $lane [pin_arrival $pin $corner] $slew [expr {$target - $mean}]]
        }
        set line [format "%-3s %8.1f %+8.1f %+8.1f %6d %+9.1f %+9.1f %+10.1f %+10.1f" $corner $mean \
            [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] \
            [llength $port_offsets] [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets] \
            [tcl::mathfunc::min {*}$lane_offsets] [tcl::mathfunc::max {*}$lane_offsets]]
        puts $file $line
        puts $line
        dict set summary $corner [list $mean $port_offsets $lane_offsets]
    }
    close $file
    return $summary
}
