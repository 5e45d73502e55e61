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

# The output port leaves its tie cell and joins the last flop's net.
proc reconnect_output {port_name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
        foreach term [$old getITerms] {
            set inst [$term getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [[$term getNet] getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
}
