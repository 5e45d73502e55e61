# ----------------------------------------------------------------------------
# port_timing.tcl : top port timing, flat or through its view
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set corner   $::env(PORT_CORNER)
set design   $::env(PORT_DESIGN)
set view     $::env(PORT_VIEW)
set figures  $::env(PORT_FIGURES)

# ----------------------------------------------------------------------------
# Design: the top and lane netlists, or the view as one cell
# ----------------------------------------------------------------------------
if {$design eq "flat"} {
    set tag [dict get {ss SS tt TT ff FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_verilog $::env(LANE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design buc
} elseif {$design eq "view"} {
    # The wrapper takes the top netlist's port declarations and places the view's cell.
    set ports {}
    set declarations {}
    set file [open $::env(TOP_NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations " $direction $range$name;"
        } elseif {[llength $ports] && [regexp {^\s*(wire|\w+\s+\w+\s*\()} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} { error "port_timing: no port declarations in $::env(TOP_NETLIST)" }
    set wrapper [file rootname $figures]_wrapper.v
    set file [open $wrapper w]
    puts $file "module buc_view ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file " buc view ([join [lmap name $ports { format .%s(%s) $name $name }] {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty $view
    read_verilog $wrapper
    link_design buc_view
} else {
    error "port_timing: PORT_DESIGN is flat or view, not $design"
}

# ----------------------------------------------------------------------------
# Constraints the view was written with
# ----------------------------------------------------------------------------
# As for the view, the inputs have no driving cell and the clocks run through the
# routed trees.
set ::timing_view 1
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) { read_sdc $file }
set_propagated_clock [all_clocks]

if {$design eq "flat"} {
    read_spef $::env(TOP_PARASITICS)
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == buc_lane" *] { get_full_name $cell }]]
    if {![llength $lanes]} { error "port_timing: no lane in the top netlist" }
    foreach lane $lanes { read_spef -path $lane $::env(LANE_PARASITICS) }
}

# ----------------------------------------------------------------------------
# Ports at zero delay from their clock
# ----------------------------------------------------------------------------
# Each port is timed against every clock that the view relates it to, with no external
# delay and no uncertainty. Setup bounds on a port (the asynchronous inputs' max delay)
# are lifted, because the view holds plain setup arcs there. Hold exceptions stay, as
# the view leaves those arcs out. A port related to both clocks (scan_en in shift) is
# timed against each clock's own flops only, since a view has no launching clock and so
# cannot hold the bound between the clocks.
set clocks_of {}
set file [open $view]
set pin ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set pin $name }
    if {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> clock] && $pin ne $clock} {
        if {![dict exists $clocks_of $pin] || $clock ni [dict get $clocks_of $pin]} { dict lappend clocks_of $pin $clock }
    }
}
close $file
if {![dict size $clocks_of]} { error "port_timing: no pin with a related clock in $view" }

set_clock_uncertainty 0 [all_clocks]
dict for {name clocks} $clocks_of {
    set port [get_ports -quiet $name]
    if {![llength $port]} { error "port_timing: pin $name of the view is no port of the $design top" }
    unset_path_exceptions -setup -from $port
    unset_path_exceptions -setup -to $port
    set add {}
    foreach clock $clocks {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock {*}$add $port
        } else {
            set_output_delay 0 -clock $clock {*}$add $port
        }
        set add -add_delay
    }
    foreach from $clocks {
        foreach to $clocks {
            if {$from ne $to} { set_false_path -from [get_clocks $from] -through $port -to [get_clocks $to] }
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set output [open $figures w]
dict for {name clocks} $clocks_of {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
    } else {
        set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
    }
    puts $output "$name [join $clocks ,] [get_property $port direction] [join [lmap property $properties { get_property $port $property }] { }]"
}
close $output
puts "port_timing: [dict size $clocks_of] ports of the $design top at $corner"
