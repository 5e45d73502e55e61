# ----------------------------------------------------------------------------
# scan_fault.tcl : netlist copy with one broken scan connection
# ----------------------------------------------------------------------------
# The flops are picked by their place among the netlist's scan flops, so the
# copy is the same on every run of one netlist.

lassign $argv kind source copy
if {$kind ni {cut swap enable} || $copy eq ""} {
    puts stderr "usage: tclsh scan_fault.tcl cut|swap|enable NETLIST COPY"
    exit 2
}

set handle [open $source]
set text [read $handle]
close $handle

# Spare flops, whose scan enable is a spare cluster's tie net, are passed over.
set flops {}
foreach range [regexp -all -indices -inline {SDF[HL]x\d+_ASAP7_75t_[A-Z]+\s+[^;]*;} $text] {
    if {![regexp {\.SE\(spare_\d+_tie_low\)} [string range $text {*}$range]]} { lappend flops $range }
}
if {[llength $flops] < 1000} {
    puts stderr "scan_fault: only [llength $flops] scan flops in $source"
    exit 1
}

proc statement {index} {
    lassign [lindex $::flops $index] first last
    return [string range $::text $first $last]
}

proc replace_statement {index new} {
    lassign [lindex $::flops $index] first last
    set ::text [string replace $::text $first $last $new]
}

proc pin_net {statement pin} {
    if {![regexp "\\.$pin\\((\[^)\]*)\\)" $statement -> net]} { error "no pin $pin in $statement" }
    return $net
}

proc flop_name {statement} {
    regexp {^\S+\s+\\?(\S+)} $statement -> name
    return $name
}

proc set_pin {statement pin net} {
    regsub "\\.$pin\\(\[^)\]*\\)" $statement ".$pin\($net\)" statement
    return $statement
}

# Later statements are replaced first, so that earlier indices stay valid.
set first  [expr {[llength $flops] / 3}]
set second [expr {2 * [llength $flops] / 3}]
switch -- $kind {
    cut {
        # Scan input left open
        set old [statement $first]
        replace_statement $first [set_pin $old SI ""]
        puts "cut: [flop_name $old] SI was [pin_net $old SI]"
    }
    swap {
        # Scan inputs of two flops exchanged
        set first_flop [statement $first]
        set second_flop [statement $second]
        set first_net [pin_net $first_flop SI]
        set second_net [pin_net $second_flop SI]
        replace_statement $second [set_pin $second_flop SI $first_net]
        replace_statement $first [set_pin $first_flop SI $second_net]
        puts "swap: [flop_name $first_flop] and [flop_name $second_flop] exchange SI ($first_net, $second_net)"
    }
    enable {
        # Scan enable tied low
        set old [statement $first]
        replace_statement $first [set_pin $old SE "1'b0"]
        puts "enable: [flop_name $old] SE was [pin_net $old SE], now 1'b0"
    }
}

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
