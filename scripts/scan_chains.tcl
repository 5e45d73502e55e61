# ----------------------------------------------------------------------------
# scan_chains.tcl : scan chains traced through a netlist, shift bench written
# ----------------------------------------------------------------------------
# A chain stage is a scan flop, a buffer or inverter, or the scan port of a module
# that the netlists define, so the top's chains are followed through the lanes.

set options {-top "" -bench "" -clocks {} -high {}}
set netlist_files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    if {[dict exists $options $word]} {
        set argv [lassign $argv value]
        dict set options $word $value
    } else {
        lappend netlist_files $word
    }
}
set top_module [dict get $options -top]
set bench_file [dict get $options -bench]
if {$top_module eq "" || $bench_file eq "" || ![llength $netlist_files]} {
    puts stderr "usage: tclsh scan_chains.tcl -top T -bench FILE -clocks PORTS -high PORTS NETLIST..."
    exit 2
}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Bits are named NAME for a scalar and NAME[i] for a bus bit. Constants read as
# 1'b0 and 1'b1.

proc bus_bits {module name} {
    global range
    if {![info exists range($module,$name)]} { return [list $name] }
    lassign $range($module,$name) msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set i $msb} {1} {incr i $step} {
        lappend bits "$name\[$i\]"
        if {$i == $lsb} break
    }
    return $bits
}

proc constant_bits {text} {
    if {![regexp {^(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$} $text -> width base digits]} { error "constant $text" }
    set digits [string map {_ {}} $digits]
    switch -- [string tolower $base] {
        b { set value [expr "0b$digits"] }
        h { set value [expr "0x$digits"] }
        d { set value $digits }
    }
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "1'b[expr {($value >> $i) & 1}]" }
    return $bits
}

# Top-level comma split that keeps escaped names whole
proc split_items {text} {
    set items {}
    set depth 0
    set current ""
    set escaped 0
    foreach char [split $text ""] {
        if {$escaped} {
            append current $char
            if {[string is space $char]} { set escaped 0 }
            continue
        }
        switch -- $char {
            "\\" { set escaped 1 }
            "\{" { incr depth }
            "\}" { incr depth -1 }
            "("  { incr depth }
            ")"  { incr depth -1 }
            ","  { if {$depth == 0} { lappend items [string trim $current]; set current ""; continue } }
        }
        append current $char
    }
    if {[string trim $current] ne ""} { lappend items [string trim $current] }
    return $items
}

proc expression_bits {module text} {
    set text [string trim $text]
    if {$text eq ""} { return {} }
    if {[string index $text 0] eq "\{"} {
        set bits {}
        foreach item [split_items [string range $text 1 end-1]] { lappend bits {*}[expression_bits $module $item] }
        return $bits
    }
    if {[regexp {^\d+'} $text]} { return [constant_bits $text] }
    if {[string index $text 0] eq "\\"} {
        regexp {^\\(\S+)\s*(.*)$} $text -> name select
    } elseif {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(.*)$} $text -> name select]} {
        error "expression $text in $module"
    }
    set select [string trim $select]
    if {$select eq ""} { return [bus_bits $module $name] }
    if {[regexp {^\[\s*(\d+)\s*\]$} $select -> index]} { return [list "$name\[$index\]"] }
    if {[regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $select -> msb lsb]} {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        set bits {}
        for {set i $msb} {1} {incr i $step} { lappend bits "$name\[$i\]"; if {$i == $lsb} break }
        return $bits
    }
    error "select $text in $module"
}

# Pin list of an instance: .PIN(expression), ...
proc pin_connections {module text} {
    set pins {}
    foreach item [split_items $text] {
        if {![regexp {^\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $item -> pin expression]} {
            error "connection $item in $module"
        }
        dict set pins $pin [expression_bits $module $expression]
    }
    return $pins
}

proc read_netlist {file} {
    global modules range ports instances aliases
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text

    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            set module ""
            set statement [string trim $rest]
        }
        if {$statement eq ""} continue
        set statement [regsub -all {\s+} $statement " "]

        if {[regexp {^module ([A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
            set module $name
            lappend modules $module
            set ports($module) {}
            set instances($module) {}
            set aliases($module) {}
            continue
        }
        if {$module eq ""} continue

        if {[regexp {^(input|output|inout|wire|reg|supply0|supply1|tri)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement -> kind - msb lsb names]} {
            foreach name [split_items $names] {
                set name [string trimleft [string trim $name] "\\"]
                if {$msb ne ""} { set range($module,$name) [list $msb $lsb] }
                if {$kind in {input output inout}} { lappend ports($module) [list $name $kind] }
            }
            continue
        }
        if {[regexp {^assign (.*?)=(.*)$} $statement -> left right]} {
            lappend aliases($module) [list [expression_bits $module $left] [expression_bits $module $right]]
            continue
        }
        if {[regexp {^(\\?\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name body]} {
            lappend instances($module) [list [string trimleft $cell "\\"] [string trimleft $name "\\"] $body]
            continue
        }
        error "unread statement in $module: [string range $statement 0 120]"
    }
}

set modules {}
foreach file $netlist_files { read_netlist $file }
if {$top_module ni $modules} {
    puts "FAIL  module $top_module is not in $netlist_files"
    exit 1
}

# ----------------------------------------------------------------------------
# Connectivity of each module
# ----------------------------------------------------------------------------
# A net's bits are joined across assign statements. sinks(M,BIT) lists the
# stages that a bit feeds: {flop INSTANCE OUTPUT_BIT INVERTS}, {repeater ...},
# {module INSTANCE CHILD PORT_BIT PINS} or {port BIT}.

proc root {module bit} {
    global parent
    while {[info exists parent($module,$bit)]} { set bit $parent($module,$bit) }
    return $bit
}

proc join_bits {module first second} {
    global parent
    set a [root $module $first]
    set b [root $module $second]
    if {$a ne $b} { set parent($module,$a) $b }
}

set scan_flop_pattern {^SDF[HL]x}
set repeater_pattern  {^(BUF|HB|INV|CKINV)}

foreach module $modules {
    foreach alias $aliases($module) {
        lassign $alias left right
        foreach a $left b $right {
            if {$a ne "" && $b ne ""} { join_bits $module $a $b }
        }
    }
}

# Polarity of the tie cell that drives a pin's net, or "" where none does
proc pin_tie {module pins pin} {
    if {![dict exists $pins $pin]} { return "" }
    set bit [lindex [dict get $pins $pin] 0]
    if {$bit eq "" || ![info exists ::tie_bits($module,[root $module $bit])]} { return "" }
    return $::tie_bits($module,[root $module $bit])
}

proc pin_open {pins pin} {
    return [expr {![dict exists $pins $pin] || ![llength [dict get $pins $pin]] || [lindex [dict get $pins $pin] 0] eq ""}]
}

# A spare flop takes D, SI and SE from tie cells and drives nothing; it is counted apart
# and stays off the chains.
proc spare_flop {module pins} {
    foreach pin {D SI SE} {
        if {[pin_tie $module $pins $pin] eq ""} { return 0 }
    }
    return [expr {[pin_open $pins Q] && [pin_open $pins QN]}]
}

# A spare flop taken by a metal-only change keeps SI and SE on its tie cells and takes D
# from logic, so it works as a functional flop off the chains. SE must be tied low, or the
# flop would load its tied SI on every edge.
proc used_spare_flop {module pins} {
    if {[pin_tie $module $pins SI] eq "" || [pin_tie $module $pins SE] ne "low"} { return 0 }
    if {[pin_open $pins D] || [pin_tie $module $pins D] ne ""} { return 0 }
    if {[string match "1'b*" [lindex [dict get $pins D] 0]]} { return 0 }
    return [expr {![pin_open $pins Q] || ![pin_open $pins QN]}]
}

foreach module $modules {
    foreach instance $instances($module) {
        lassign $instance cell name body
        if {![regexp {^TIE(LO|HI)} $cell -> polarity]} continue
        set polarity [expr {$polarity eq "LO" ? "low" : "high"}]
        dict for {pin bits} [pin_connections $module $body] { set tie_bits($module,[root $module [lindex $bits 0]]) $polarity }
    }
}

foreach module $modules {
    set flop_count($module) 0
    set plain_count($module) 0
    set spare_count($module) 0
    set used_count($module) 0
    set used_names($module) {}
    foreach instance $instances($module) {
        lassign $instance cell name body
        set pins [pin_connections $module $body]
        if {[regexp $scan_flop_pattern $cell] && [spare_flop $module $pins]} {
            incr spare_count($module)
        } elseif {[regexp $scan_flop_pattern $cell] && [used_spare_flop $module $pins]} {
            incr used_count($module)
            lappend used_names($module) $name
        } elseif {[regexp $scan_flop_pattern $cell]} {
            incr flop_count($module)
            if {[dict exists $pins QN]} {
                set output [lindex [dict get $pins QN] 0]
                set inverts 1
            } elseif {[dict exists $pins Q]} {
                set output [lindex [dict get $pins Q] 0]
                set inverts 0
            } else {
                set output ""
                set inverts 0
            }
            if {[dict exists $pins SI]} {
                foreach bit [dict get $pins SI] {
                    lappend sinks($module,[root $module $bit]) [list flop $name [expr {$output eq "" ? "" : [root $module $output]}] $inverts]
                }
            }
        } elseif {[regexp {^DFF|^DHL|^DLL} $cell]} {
            incr plain_count($module)
        } elseif {[regexp $repeater_pattern $cell] && [dict exists $pins A] && [dict exists $pins Y]} {
            set inverts [regexp {^(INV|CKINV)} $cell]
            set output [root $module [lindex [dict get $pins Y] 0]]
            lappend sinks($module,[root $module [lindex [dict get $pins A] 0]]) [list repeater $name $output $inverts]
        } elseif {$cell in $modules} {
            set directions [dict create]
            foreach port $ports($cell) { dict set directions [lindex $port 0] [lindex $port 1] }
            foreach {pin bits} $pins {
                if {![dict exists $directions $pin] || [dict get $directions $pin] ne "input"} continue
                foreach bit $bits port_bit [bus_bits $cell $pin] {
                    if {$bit eq ""} continue
                    lappend sinks($module,[root $module $bit]) [list module $name $cell $port_bit $pins]
                }
            }
        }
    }
    foreach port $ports($module) {
        lassign $port name direction
        if {$direction ne "output" || $name ne "scan_out"} continue
        foreach bit [bus_bits $module $name] { lappend sinks($module,[root $module $bit]) [list port $bit] }
    }
}

# Scan flops below an instance of a module, its own and its children's
proc total_flops {module} {
    global instances modules flop_count plain_count spare_count used_count total_cache
    if {[info exists total_cache($module)]} { return $total_cache($module) }
    set flops $flop_count($module)
    set plain $plain_count($module)
    set spares $spare_count($module)
    set used $used_count($module)
    foreach instance $instances($module) {
        set cell [lindex $instance 0]
        if {$cell in $modules} {
            lassign [total_flops $cell] child_flops child_plain child_spares child_used
            incr flops $child_flops
            incr plain $child_plain
            incr spares $child_spares
            incr used $child_used
        }
    }
    set total_cache($module) [list $flops $plain $spares $used]
    return $total_cache($module)
}

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------
# Follows one bit from a port of MODULE to one of its output ports. Returns
# {OUTPUT_BIT FLOPS INVERSIONS}, or raises an error that names the break.
proc walk {module path bit} {
    global sinks ports seen
    set bit [root $module $bit]
    set flops 0
    set inversions 0
    set steps 0
    while 1 {
        if {[incr steps] > 1000000} { error "no end after a million stages in $path" }
        set stages [expr {[info exists sinks($module,$bit)] ? $sinks($module,$bit) : {}}]
        set scan_stages [lsearch -all -inline -not -exact -index 0 $stages port]
        set port_stages [lsearch -all -inline -exact -index 0 $stages port]
        # A repeater whose output goes nowhere on the chain is a plain load, such as a
        # functional buffer on a flop output; only stages that continue a chain count.
        set next {}
        foreach stage $scan_stages {
            lassign $stage kind name
            if {$kind eq "repeater" && ![leads_on $module [lindex $stage 2]]} continue
            if {$kind eq "module" && ![module_leads_on $stage]} continue
            lappend next $stage
        }
        if {[llength $next] > 1} { error "$path$bit forks into [lmap stage $next { lindex $stage 1 }]" }
        if {[llength $next] == 0} {
            if {[llength $port_stages]} { return [list [lindex $port_stages 0 1] $flops $inversions] }
            error "$path$bit ends without reaching a scan output"
        }
        set stage [lindex $next 0]
        switch -- [lindex $stage 0] {
            flop {
                lassign $stage - name output inverts
                if {[info exists seen($path$name)]} { error "$path$name is reached twice (loop)" }
                set seen($path$name) 1
                if {$output eq ""} { error "$path$name has no output" }
                incr flops
                incr inversions $inverts
                set ::last_flop $path$name
                set bit $output
            }
            repeater {
                lassign $stage - name output inverts
                if {[info exists seen($path$name)]} { error "$path$name is reached twice (loop)" }
                set seen($path$name) 1
                incr inversions $inverts
                set bit $output
            }
            module {
                lassign $stage - name child port_bit pins
                lassign [walk $child "$path$name/" $port_bit] out_bit child_flops child_inversions
                incr flops $child_flops
                incr inversions $child_inversions
                set bit [parent_bit $module $child $pins $out_bit $path$name]
            }
        }
    }
}

proc parent_bit {module child pins out_bit where} {
    foreach {pin bits} $pins {
        foreach bit $bits port_bit [bus_bits $child $pin] {
            if {$port_bit eq $out_bit} {
                if {$bit eq ""} { error "$where/$out_bit is not connected" }
                return [root $module $bit]
            }
        }
    }
    error "$where/$out_bit is not connected"
}

# A stage continues a chain if something behind it is a scan input or a port.
proc leads_on {module bit} {
    global sinks
    set queue [list $bit]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue bit]
        if {[dict exists $visited $bit]} continue
        dict set visited $bit 1
        if {![info exists sinks($module,$bit)]} continue
        foreach stage $sinks($module,$bit) {
            switch -- [lindex $stage 0] {
                flop - port { return 1 }
                module { if {[module_leads_on $stage]} { return 1 } }
                repeater { lappend queue [lindex $stage 2] }
            }
        }
    }
    return 0
}

# A lane's input pin continues a chain only where it is one of the lane's scan inputs.
proc module_leads_on {stage} {
    lassign $stage - name child port_bit
    return [string match scan_in* $port_bit]
}

# ----------------------------------------------------------------------------
# Chains of the top
# ----------------------------------------------------------------------------
set scan_inputs [lreverse [bus_bits $top_module scan_in]]
set failures 0
set chains {}
foreach scan_in $scan_inputs {
    set last_flop none
    regexp {\[(\d+)\]$} $scan_in -> index
    set scan_out "scan_out\[$index\]"
    if {[catch {walk $top_module "" $scan_in} result]} {
        puts "FAIL  $scan_in: $result"
        incr failures
        continue
    }
    lassign $result reached flops inversions
    if {$reached ne $scan_out} {
        puts "FAIL  $scan_in reaches $reached, not $scan_out"
        incr failures
        continue
    }
    set inverts [expr {$inversions % 2}]
    puts [format "chain %-12s to %-12s %6d flops, %s, last %s" $scan_in $scan_out $flops \
        [expr {$inverts ? "inverting" : "not inverting"}] $last_flop]
    lappend chains [list $index $flops $inverts]
}

lassign [total_flops $top_module] scan_flops plain_flops spare_flops used_flops
set chained 0
foreach chain $chains { incr chained [lindex $chain 1] }
puts "scan flops: $scan_flops, on a chain: $chained, plain flops: $plain_flops, spare flops: $spare_flops idle, $used_flops in use (off the chains)"
foreach module $modules {
    if {[llength $used_names($module)]} { puts "spare flops in use in $module: [join $used_names($module) {, }]" }
}
if {$chained != $scan_flops && $failures == 0} {
    puts "FAIL  [expr {$scan_flops - $chained}] scan flops on no chain"
    incr failures
}
if {$plain_flops} {
    puts "FAIL  $plain_flops flops without scan"
    incr failures
}
if {$failures} { exit 1 }

# ----------------------------------------------------------------------------
# Shift bench
# ----------------------------------------------------------------------------
# The wrapper ties every input and maps the chains onto the shared bench body.
set clock_ports [dict get $options -clocks]
set high_ports  [dict get $options -high]
set lines {}
foreach port $ports($top_module) {
    lassign $port name direction
    set width ""
    if {[info exists range($top_module,$name)]} { set width "\[[join $range($top_module,$name) :]\]" }
    lappend lines [format "  logic %-8s %s;" $width $name]
}
lappend lines "" "  $top_module dut ("
set connections [lmap port $ports($top_module) { format "    .%s (%s)" [lindex $port 0] [lindex $port 0] }]
lappend lines [join $connections ",\n"] "  );" ""
foreach port $ports($top_module) {
    lassign $port name direction
    if {$direction ne "input" || $name eq "scan_in"} continue
    if {$name in $clock_ports} {
        lappend lines "  assign $name = shift_clock;"
    } elseif {$name in $high_ports} {
        lappend lines "  assign $name = '1;"
    } else {
        lappend lines "  assign $name = '0;"
    }
}
set chain 0
foreach entry $chains {
    set index [lindex $entry 0]
    lappend lines "  assign scan_in\[$index\] = chain_in\[$chain\];"
    lappend lines "  assign chain_out\[$chain\] = scan_out\[$index\];"
    incr chain
}

set handle [open $bench_file w]
puts $handle "// Generated by scripts/scan_chains.tcl from [join $netlist_files { }]"
puts $handle "`timescale 1ns / 1ps"
puts $handle "module scan_shift_tb;"
puts $handle ""
puts $handle "  localparam int CHAINS = [llength $chains];"
puts $handle "  localparam int INDEX  \[CHAINS\] = '{[join [lmap entry $chains { lindex $entry 0 }] {, }]};"
puts $handle "  localparam int LENGTH \[CHAINS\] = '{[join [lmap entry $chains { lindex $entry 1 }] {, }]};"
puts $handle "  localparam bit INVERT \[CHAINS\] = '{[join [lmap entry $chains { lindex $entry 2 }] {, }]};"
puts $handle ""
puts $handle "  `include \"scan_shift_body.svh\""
puts $handle ""
puts $handle [join $lines "\n"]
puts $handle ""
puts $handle "endmodule"
close $handle
exit 0
