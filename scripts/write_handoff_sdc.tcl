# ----------------------------------------------------------------------------
# write_handoff_sdc.tcl : stand-alone hand-off SDC of one level and mode
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set sequential $::env(SEQ_LIBERTY_DIR)
set level      $::env(HANDOFF_LEVEL)
set mode       $::env(HANDOFF_MODE)
set sdc_files  $::env(SDC_FILES)
set netlist    $::env(HANDOFF_NETLIST)
set parasitics $::env(HANDOFF_PARASITICS)
set output     $::env(HANDOFF_SDC)
set corners    [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : {ss ff}}]
if {![llength $sdc_files]} { error "write_handoff_sdc: no constraint files for $level $mode" }

# ----------------------------------------------------------------------------
# Libraries and design, slow and fast corners in one session
# ----------------------------------------------------------------------------
# The sequential cells come from copies whose clock gates pass the clock with SE held
# at 1, so that scan shift counts the gated registers, as sign-off does.
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {ss SS tt TT ff FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
        read_liberty -corner $corner $sequential/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    if {[info exists ::env(HANDOFF_BLOCK_VIEW)]} {
        read_liberty -corner $corner [format $::env(HANDOFF_BLOCK_VIEW) $corner]
    }
}
read_verilog $netlist
link_design $level
foreach corner $corners { read_spef -corner $corner $parasitics }

# ----------------------------------------------------------------------------
# Project constraints, each SDC command recorded where it is called
# ----------------------------------------------------------------------------
# Commands are traced rather than replaced, so the timer runs them as it always does.
# A command that calls another traced one is recorded once, at the outer call.
set sdc_commands {}
foreach command [info commands ::*] {
    set name [string trimleft $command :]
    if {[regexp {^(set|unset|create|remove)_|^group_path$} $name] && $name ne "set_cmd_units"} { lappend sdc_commands $name }
}
set project_files [lmap file $sdc_files { file normalize $file }]
set calls {}
set depth 0

proc caller_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} { return [list [file normalize [dict get $frame file]] [dict get $frame line]] }
    }
    return {}
}

proc record_call {words operation} {
    if {[incr ::depth] > 1} return
    set site [caller_line]
    if {[lindex $site 0] ni $::project_files} {
        error "write_handoff_sdc: [lindex $words 0] is called from [lindex $site 0], outside the constraint files"
    }
    lappend ::calls [list {*}$site $words]
}

proc leave_call {args} { incr ::depth -1 }

foreach command $sdc_commands {
    trace add execution $command enter record_call
    trace add execution $command leave leave_call
}

# The reference pins hold for the routed trees, and sign-off reads the constraints with
# the timing_view switch unset, so with the driving cell.
unset -nocomplain ::timing_view
set ::clock_tree_built 1
foreach file $sdc_files { source $file }

foreach command $sdc_commands {
    trace remove execution $command enter record_call
    trace remove execution $command leave leave_call
}
if {![llength $calls]} { error "write_handoff_sdc: no SDC command in $sdc_files" }

# ----------------------------------------------------------------------------
# Objects back to queries
# ----------------------------------------------------------------------------
# Whole buses are written as name[*], other ports bit by bit.
proc port_names {ports} {
    set bits {}
    set order {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            if {![dict exists $bits $base]} { lappend order [list bus $base] }
            dict lappend bits $base $name
        } elseif {[list scalar $name] ni $order} {
            lappend order [list scalar $name]
        }
    }
    set names {}
    foreach item $order {
        lassign $item kind name
        if {$kind eq "scalar"} {
            lappend names $name
            continue
        }
        set wanted [lsort -unique [dict get $bits $name]]
        set whole [lsort -unique [lmap port [get_ports -quiet "$name\[*\]"] { get_full_name $port }]]
        if {$wanted eq $whole} {
            lappend names "$name\[*\]"
        } else {
            lappend names {*}[dict get $bits $name]
        }
    }
    return $names
}

proc query {command names {flags ""}} {
    foreach name $names {
        if {[regexp {[{}\\\s]} $name]} { error "write_handoff_sdc: cannot quote the name '$name'" }
    }
    return "\[$command $flags[expr {$flags eq "" ? "" : " "}]{[join $names { }]}\]"
}

# The word as SDC text: a list of timer objects becomes one query for each kind.
proc sdc_word {word} {
    if {[catch { llength $word } count] || $count == 0} { return [list $word] }
    set kinds {}
    foreach item $word {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> kind]} { return [list $word] }
        dict lappend kinds $kind $item
    }
    set queries {}
    dict for {kind objects} $kinds {
        switch $kind {
            Port        { lappend queries [query get_ports [port_names $objects]] }
            Pin         { lappend queries [query get_pins [lsort -unique [lmap object $objects { get_full_name $object }]]] }
            Clock       { lappend queries [query get_clocks [lsort -unique [lmap object $objects { get_name $object }]]] }
            Instance    { lappend queries [query get_cells [lsort -unique [lmap object $objects { get_full_name $object }]]] }
            Net         { lappend queries [query get_nets [lsort -unique [lmap object $objects { get_full_name $object }]]] }
            LibertyCell { lappend queries [query get_lib_cells [lsort -unique [lmap object $objects { get_full_name $object }]] -quiet] }
            LibertyPort { lappend queries [query get_lib_pins [lsort -unique [lmap object $objects { get_full_name $object }]] -quiet] }
            default     { error "write_handoff_sdc: no query for a $kind object" }
        }
    }
    if {[llength $queries] == 1} { return [lindex $queries 0] }
    return "\[concat [join $queries { }]\]"
}

# Long commands are broken between an option with its value and the next, and a long
# query between names. Tcl reads a broken line back as a space, in braces too.
proc sdc_command {words} {
    set units [list [lindex $words 0]]
    for {set at 1} {$at < [llength $words]} {incr at} {
        set unit [sdc_word [lindex $words $at]]
        if {[regexp {^-[a-z_]+$} $unit] && $at + 1 < [llength $words] && ![regexp {^-[a-z_]+$} [lindex $words $at+1]]} {
            incr at
            append unit " " [sdc_word [lindex $words $at]]
        }
        lappend units $unit
    }
    set lines {}
    set line [lindex $units 0]
    foreach unit [lrange $units 1 end] {
        if {[string length $line] + [string length $unit] < 100} {
            append line " " $unit
            continue
        }
        lappend lines "$line \\"
        set line "   "
        foreach piece [split $unit " "] {
            if {[string length $line] + [string length $piece] >= 100 && $line ne "   "} {
                lappend lines "$line \\"
                set line "   "
            }
            append line " " $piece
        }
    }
    lappend lines $line
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# With one corner loaded, the project's constraints take the clock pin nearest the mean
# arrival (midway between early and late) at that corner. One pin stands for those of
# both corners here: the register whose early and late arrivals at each corner, on each
# clock edge that a port delay counts from, are nearest to those of that corner's own
# pin, since port slacks move by just that much.
proc reference_clock {words} {
    if {[lindex $words 0] ni {set_input_delay set_output_delay} || "-reference_pin" ni $words} { return "" }
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    if {[regexp {_p_Clock$} $clock]} { set clock [get_name $clock] }
    return $clock
}

# {corner {early late ...}} in ps, for each edge in turn
proc early_late {pin clock edges} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge $edges {
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
                lassign $key name corner source
                if {$name eq $clock && $source eq $edge} { dict lappend found $corner [expr {$time * 1e12}] }
            }
        }
    }
    return $found
}

set edges_used {}
set recorded {}
foreach call $calls {
    set words [lindex $call 2]
    set clock [reference_clock $words]
    if {$clock eq ""} continue
    dict set edges_used $clock [expr {"-clock_fall" in $words ? "fall" : "rise"}] 1
    dict set recorded $clock [get_full_name [lindex $words [lsearch -exact $words -reference_pin]+1]] 1
}
dict for {clock pins} $recorded {
    if {[dict size $pins] > 1} { puts "write_handoff_sdc: the constraints take [dict size $pins] pins for $clock: [dict keys $pins]" }
}

# With one corner the pins stay as the project's constraints took them, so the file
# times exactly as they do.
set chosen {}
set table {}
dict for {clock used} $edges_used {
    lassign [::clock_arrival::measure $clock] name sinks means
    if {![dict size $sinks]} { error "write_handoff_sdc: $clock reaches no register through a built tree" }
    if {[llength $corners] == 1} {
        set corner [lindex $corners 0]
        dict for {sink times} $sinks {
            if {![dict exists $recorded $clock [get_full_name $sink]]} continue
            lappend table [list [list $clock [get_full_name $sink] [format %.3f [expr {[dict get $times $corner] * 1e12}]] \
                [format %.3f [expr {[dict get $means $corner] * 1e12}]] [dict size $sinks]] {}]
        }
        continue
    }
    set edges [lsort -decreasing [dict keys $used]]
    set candidates [lsort -index 0 [lmap pin [dict keys $sinks] { list [get_full_name $pin] $pin }]]

    set own {}
    foreach corner $corners {
        set ranked [lmap item $candidates {
            list [expr {abs([dict get $sinks [lindex $item 1] $corner] - [dict get $means $corner])}] {*}$item
        }]
        set pin [lindex [lsort -real -index 0 $ranked] 0 2]
        dict set own $corner [dict get [early_late $pin $clock $edges] $corner]
    }

    set best {}
    foreach item $candidates {
        lassign $item label pin
        if {[get_property [$pin instance] is_memory]} continue
        set times [early_late $pin $clock $edges]
        set off 0.0
        foreach corner $corners {
            if {[llength [dict get $times $corner]] != 2 * [llength $edges]} { set off Inf; break }
            foreach time [dict get $times $corner] target [dict get $own $corner] { set off [expr {max($off, abs($time - $target))}] }
        }
        if {![llength $best] || $off < [lindex $best 0]} { set best [list $off $label $pin $times] }
    }
    lassign $best off label pin times
    dict set chosen $clock $pin

    set row [list $clock $label]
    foreach corner $corners {
        lappend row [format %.3f [expr {[dict get $sinks $pin $corner] * 1e12}]] [format %.3f [expr {[dict get $means $corner] * 1e12}]]
    }
    lappend row [dict size $sinks]
    set deviations {}
    foreach edge $edges {
        set line [list $clock $edge]
        foreach corner $corners {
            set at [expr {2 * [lsearch -exact $edges $edge]}]
            foreach index [list $at [expr {$at + 1}]] {
                lappend line [format %+.3f [expr {[lindex [dict get $times $corner] $index] - [lindex [dict get $own $corner] $index]}]]
            }
        }
        lappend deviations $line
    }
    lappend table [list $row $deviations]
}

set calls [lmap call $calls {
    set clock [reference_clock [lindex $call 2]]
    if {[dict exists $chosen $clock]} {
        set words [lindex $call 2]
        lset words [lsearch -exact $words -reference_pin]+1 [dict get $chosen $clock]
        lset call 2 $words
    }
    set call
}]

# ----------------------------------------------------------------------------
# Hand-off SDC: header, each file's comments with its resolved commands
# ----------------------------------------------------------------------------
proc sha256 {path} { string range [lindex [exec sha256sum $path] 0] 0 15 }

set level_word [dict get {buc top buc_lane lane} $level]
set mode_words [dict get {func "functional mode" shift "scan shift mode" bist "memory BIST mode"} $mode]
set rule "# [string repeat - 76]"
set text [list $rule "# [file tail $output] : stand-alone $level_word constraints, $mode_words" $rule]
lappend text "# Generated by [info script] from the files below. Do not edit."
lappend text "#"
lappend text [format "# %-12s %s" Constraints [join $sdc_files " "]]
lappend text [format "# %-12s %s (sha256 %s)" Netlist $netlist [sha256 $netlist]]
lappend text [format "# %-12s %s (sha256 %s)" Parasitics $parasitics [sha256 $parasitics]]
if {[llength $table]} {
    set corner_words [lmap corner $corners { string toupper $corner }]
    lappend text "#"
    lappend text "# The project's constraints count each port delay from the clock pin nearest the"
    lappend text "# clock's mean arrival, which the sign-off procedures find on the layout at the corner"
    if {[llength $corners] == 1} {
        lappend text "# timed. Here the pins that they take at [lindex $corner_words 0] are named, so that the file reads"
    } else {
        lappend text "# timed. Here one register clock pin is named for [join $corner_words { and }], so that the file reads"
    }
    lappend text "# alone. Arrivals are midway between early and late, in ps, and each mean is taken"
    lappend text "# over the clock pins that the procedures count."
    lappend text "#"
    set width [tcl::mathfunc::max 13 {*}[lmap item $table { string length [lindex $item 0 1] }]]
    set heading [concat Clock [list "Reference pin"] [concat {*}[lmap corner $corner_words { list "$corner pin" "$corner mean" }]] Pins]
    set columns "# %-9s %-${width}s[string repeat { %9s} [expr {2 * [llength $corners]}]] %6s"
    lappend text [format $columns {*}$heading]
    foreach item $table { lappend text [format $columns {*}[lindex $item 0]] }
}
if {[llength $table] && [llength $corners] > 1} {
    lappend text "#"
    lappend text "# The pin was chosen for the least difference from the pin that the project's"
    lappend text "# constraints take at each corner, early and late, on each clock edge that a port"
    lappend text "# delay counts from. The differences are listed below in ps. A port's slack moves by"
    lappend text "# the difference on its side."
    lappend text "#"
    set heading [concat Clock Edge [concat {*}[lmap corner $corner_words { list "$corner early" "$corner late" }]]]
    set columns "# %-9s %-5s[string repeat { %9s} [expr {2 * [llength $corners]}]]"
    lappend text [format $columns {*}$heading]
    foreach item $table {
        foreach line [lindex $item 1] { lappend text [format $columns {*}$line] }
    }
}
lappend text "#"
lappend text "# The driving cell is set on every input, as sign-off reads the project's constraints"
lappend text "# with their timing_view switch unset. The block's timing views are written without it."
lappend text ""

# Comments are kept where they stand, so each exception keeps the reason above it.
# A command that ran nowhere in this design is kept as a comment.
set by_line {}
foreach call $calls {
    lassign $call file line words
    dict lappend by_line $file,$line $words
}
foreach file $sdc_files {
    set path [file normalize $file]
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set number 0
    set banner [expr {[regexp {^# -+$} [lindex $lines 0]] && [regexp {^# \S+ : (.*)$} [lindex $lines 1] -> title]
                      && [regexp {^# -+$} [lindex $lines 2]]}]
    if {$banner} {
        lappend text $rule "# $file : $title" $rule
        set lines [lrange $lines 3 end]
        set number 3
    } else {
        lappend text $rule "# $file" $rule
    }
    set blank 0
    set pending ""
    foreach line $lines {
        incr number
        set trimmed [string trim $line]
        if {$pending ne ""} {
            append pending " " $trimmed
            if {[string index $trimmed end] eq "\\"} continue
            set trimmed $pending
            set pending ""
        } elseif {[string index $trimmed end] eq "\\" && ![string match #* $trimmed]} {
            set pending $trimmed
            set start $number
            continue
        } else {
            set start $number
        }
        if {$trimmed eq ""} {
            set blank 1
            continue
        }
        set out {}
        if {[string match #* $trimmed]} {
            lappend out $trimmed
        } elseif {[dict exists $by_line $path,$start]} {
            foreach words [dict get $by_line $path,$start] { lappend out [sdc_command $words] }
        } elseif {[lindex [regexp -inline {^[\w:]+} $trimmed] 0] in $sdc_commands} {
            lappend out "# Not applied in this design: [regsub -all {\s*\\\s+} $trimmed { }]"
        }
        if {![llength $out]} continue
        if {[regexp {^# -+$} [lindex $out 0]] && [regexp {^# -+$} [lindex $text end]]} { set blank 2 }
        if {$blank && [lindex $text end] ne "" && ![regexp {^# -+$} [lindex $text end]] || $blank > 1} { lappend text "" }
        set blank 0
        lappend text {*}$out
    }
    lappend text ""
}

set propagated [lmap clock [all_clocks] { if {![$clock is_propagated]} continue; get_name $clock }]
if {[llength $propagated]} {
    lappend text $rule "# Clock trees" $rule
    lappend text "# Latencies come from the routed trees, as the reference pins above assume."
    lappend text "set_propagated_clock [query get_clocks $propagated]" ""
}

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle [join $text \n]
close $handle
puts "write_handoff_sdc: $output, [llength $calls] commands"
foreach item $table {
    puts "write_handoff_sdc: reference [lrange [lindex $item 0] 0 1]"
    foreach line [lindex $item 1] { puts "write_handoff_sdc: off [join $line { }] ps" }
}
