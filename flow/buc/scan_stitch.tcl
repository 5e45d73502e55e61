# ----------------------------------------------------------------------------
# scan_stitch.tcl : top chains by clock, through the lanes' chains
# ----------------------------------------------------------------------------
# Sourced after a first global placement. Chain 4 takes the ring_clk flops. Chains 0 to
# 3 first pass the chain of the same number in every lane, north row west to east and
# south row back, as the RTL wires them, and then a vertical strip of the clk flops,
# west to east. SDFH drives QN alone, so every stage of a chain inverts.

# Clock port that drives a flop, through buffers and inverters
proc clock_port {net} {
    while 1 {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
}

# West half of a strip climbs, east half comes down.
proc snake {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    return [concat $west $east]
}

proc stitch_top_chains {chains ring_chain lanes} {
    set block [ord::get_db_block]
    set domains {clk {} ring_clk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} continue
        set port [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $port]} { error "scan: [$inst getName] has no clock port it can be traced to" }
        lassign [$inst getLocation] x y
        dict lappend domains $port [list $inst $x $y]
    }

    set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
    set clk_chains [expr {[llength $chains] / 2 - 1}]
    set start 0
    set clk_index 0
    set index 0
    foreach {scan_in scan_out} $chains {
        if {$index == $ring_chain} {
            set order [snake [dict get $domains ring_clk]]
            set stages [lmap entry $order { lindex $entry 0 }]
            # A chain never ends on a synchronizer's first stage.
            set last [lindex $stages end]
            if {[string match *first_stage* [$last getName]]} {
                for {set k [expr {[llength $stages] - 2}]} {$k >= 0} {incr k -1} {
                    if {![string match *first_stage* [[lindex $stages $k] getName]]} break
                }
                set swap [lindex $stages $k]
                lset stages $k $last
                lset stages end $swap
            }
        } else {
            incr clk_index
            set end [expr {$clk_index * [llength $clk_flops] / $clk_chains}]
            set stages [lmap entry [snake [lrange $clk_flops $start [expr {$end - 1}]]] { lindex $entry 0 }]
            set start $end
        }

        set previous [[$block findBTerm $scan_in] getNet]

        # Lane chains of the same number first, as the RTL wires them
        set lane_count 0
        if {$index != $ring_chain} {
            foreach lane $lanes {
                set lane_in [$lane findITerm "scan_in\[$index\]"]
                set lane_out [$lane findITerm "scan_out\[$index\]"]
                if {![wired_by_rtl $lane_in]} {
                    $lane_in disconnect
                    $lane_in connect $previous
                }
                set previous [$lane_out getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_lane_[$lane getId]_$index"]
                    $lane_out connect $previous
                }
                incr lane_count
            }
        }
        foreach inst $stages {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set flop_count [llength $stages]

        reconnect_output $scan_out $previous
        puts "Scan chain $scan_in to $scan_out: $flop_count flops, $lane_count lane chains"
        incr index
    }
    remove_idle_ties
}

# The RTL wires each lane's scan input to the chain before it. A pin left on a tie cell
# is joined here instead.
proc wired_by_rtl {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return 0 }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# The output port leaves its tie cell and joins the chain's last net.
proc reconnect_output {port_name net} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set old_net [$port getNet]
    $port disconnect
    $port connect $net
    remove_idle_buffers $old_net
}

# Synthesis drives each tied scan output through a buffer, which drives nothing once
# the port has left it.
proc remove_idle_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } else { incr loads } }
        if {$loads || $driver eq ""} return
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Tie cells that drive nothing after the stitch go.
proc remove_idle_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set busy 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$term isInputSignal] || [$term getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set busy 1 }
        }
        if {!$busy} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
        }
    }
}
