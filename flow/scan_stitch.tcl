# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------
# Sourced after a first global placement. The scan flops are split into as many
# vertical strips as there are chains, west to east. Each chain climbs the west half
# of its strip and comes down the east half, so it starts and ends near the port edge.
# SDFH drives QN alone, so every stage of a chain inverts.

set block [ord::get_db_block]

proc stitch_chains {chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]
    set chain_count [expr {[llength $chains] / 2}]

    set start 0
    set index 0
    foreach {scan_in scan_out} $chains {
        set end [expr {($index + 1) * $count / $chain_count}]
        set strip [lrange $flops $start [expr {$end - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order [concat $west $east]

        set previous [[$block findBTerm $scan_in] getNet]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        reconnect_output $scan_out $previous
        puts "Scan chain $scan_in to $scan_out: [llength $order] flops"
        set start $end
        incr index
    }
}

# The output port leaves its tie and joins the last flop's net.
proc reconnect_output {port_name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} { remove_dead_driver $old }
}

# The old net keeps the port's name, so it goes with the tie and any buffers that drove
# only it. Left in place, a netlist written by name would give the port two drivers.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { return }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} return
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dead_driver $input }
}
