# ----------------------------------------------------------------------------
# hold_trim.tcl : hold buffers taken off failing setup paths
# ----------------------------------------------------------------------------

# Worst hold slack through a pin at one corner, and the delay that the buffer whose
# output it is adds to that path
proc hold_through {buffer scene} {
    set paths [find_timing_paths -through [get_pins $buffer/Y] -path_delay min -scene $scene \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set arrivals {}
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $buffer/A] || ![dict exists $arrivals $buffer/Y]} { return {} }
    list [get_property $path slack] [expr {[dict get $arrivals $buffer/Y] - [dict get $arrivals $buffer/A]}]
}

# Hold repair on estimated wires pads some ends far past their margin, and the same
# buffers then slow a port path that misses setup. On extracted wires, a hold buffer on
# a setup path under its target is taken off when, at every corner, the hold slack through it
# exceeds the margin by the delay that it adds. Returns the load pins of each buffer
# taken off, whose nets are routed again.
proc trim_hold_buffers {scenes margin setup_target {passes 4}} {
    set loads {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set candidates {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_target] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[string match hold* $name] && [string match BUF* [get_property [get_property $cell liberty_cell] name]]} {
                    dict set candidates $name 1
                }
            }
        }
        set taken 0
        foreach name [lsort [dict keys $candidates]] {
            set keep 0
            foreach scene $scenes {
                set found [hold_through $name $scene]
                if {![llength $found]} { set keep 1; break }
                lassign $found slack delay
                if {$slack - $delay < $margin} { set keep 1; break }
            }
            if {$keep} continue
            set pins [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] { get_full_name $pin }]
            remove_buffers $name
            dict set loads $name $pins
            incr taken
        }
        puts "Hold trim: pass $pass, [dict size $candidates] hold buffers on failing setup paths, $taken taken off"
        if {!$taken} break
    }
    return $loads
}
