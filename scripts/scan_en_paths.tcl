# ----------------------------------------------------------------------------
# scan_en_paths.tcl : scan_en setup and hold by own clock
# ----------------------------------------------------------------------------
# Environment: PLATFORM_DIR, SCAN_LEVEL (buc or buc_lane), SCAN_CORNER (ss or ff),
# SCAN_BUILD (build folder with the layouts and the sign-off parasitics), and
# SCAN_SDC (optional, constraint files in place of the level's shift mode).
set platform $::env(PLATFORM_DIR)
set level    $::env(SCAN_LEVEL)
set corner   $::env(SCAN_CORNER)
set build    $::env(SCAN_BUILD)
set_thread_count 4

# ----------------------------------------------------------------------------
# Routed layout in scan shift
# ----------------------------------------------------------------------------
set tag [dict get {ss SS ff FF} $corner]
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_SRAM_1x_220121a fakeram_256x64} {
    read_lef $platform/lef/$lef.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
# The top holds each lane as a macro, timed by the lane's view.
if {$level eq "buc"} {
    read_lef $build/buc/lane_views/buc_lane.lef
    read_liberty $build/buc/lane_views/buc_lane_$corner.lib
}
read_def $build/$level/final.def
set parasitics $build/signoff/$level/parasitics/$tag.spef
read_spef $parasitics

# Constraints on the built trees
set ::clock_tree_built 1
set sdc_files [list constraints/$level/shift.sdc constraints/$level/budgets.sdc]
if {[info exists ::env(SCAN_SDC)]} { set sdc_files $::env(SCAN_SDC) }
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]
# The nets keep the reduced models made when the SDC asked for clock arrivals, before
# its output load was set, so the parasitics are read again.
read_spef $parasitics

# ----------------------------------------------------------------------------
# Endpoints between each two clocks
# ----------------------------------------------------------------------------
# No query joins -from to -through. After a -from query without -through, the timer
# answers the next one with that -from from stale arrivals and finds no path.
# A query's path ends are freed by the next one, so only their figures are kept.
proc ends {side args} {
    find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}

proc kind {pin} {
    if {[$pin is_top_level_port]} { return other }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "buc_lane"} { return lane }
    if {[regsub {.*/} [get_full_name $pin] {}] ne "SE"} { return other }
    expr {[string match ICG* $cell] ? "gate" : "flop"}
}

# An exception between two clocks shows as bounded (set_max_delay) endpoints, and its
# cut hold as a hold count of 0.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set columns {endpoints scan_en flop gate lane other bounded}
puts [format "%-9s %-9s %9s %8s %6s %6s %6s %6s %8s %6s" from to {*}$columns hold]
foreach from $clocks {
    foreach to $clocks {
        set count [dict create {*}[join [lmap column $columns { list $column 0 }]]]
        foreach end [ends max -from [get_clocks $from] -to [get_clocks $to]] {
            dict incr count endpoints
            dict incr count [kind [$end pin]]
            if {[get_full_name [get_property $end startpoint]] eq "scan_en"} { dict incr count scan_en }
            if {[$end is_path_delay]} { dict incr count bounded }
        }
        set hold [llength [ends min -from [get_clocks $from] -to [get_clocks $to]]]
        puts [format "%-9s %-9s %9d %8d %6d %6d %6d %6d %8d %6d" $from $to {*}[dict values $count] $hold]
    }
}

# ----------------------------------------------------------------------------
# scan_en timed by the copy of the endpoint's own clock
# ----------------------------------------------------------------------------
set checked {}
set found {}
set worst {}
foreach clock $clocks {
    foreach side {max min} role {setup hold} {
        foreach end [ends $side -through [get_ports scan_en] -to [get_clocks $clock]] {
            set launch [get_name [get_property $end startpoint_clock]]
            if {$launch ne $clock || [$end is_path_delay] || ![$end is_check] || [$end check_role] ne $role} continue
            set key [list $clock [kind [$end pin]] $role]
            dict set checked [$end pin] $role 1
            dict incr found $key
            if {![dict exists $worst $key] || [$end slack] < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list [$end slack] [$end pin]]
            }
        }
    }
}

# Every endpoint of scan_en needs both checks, and every clock its scan flops.
set failures {}
set fanout [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
if {![llength $fanout]} { lappend failures "scan_en reaches no endpoint" }
foreach role {setup hold} {
    set missing [lmap pin $fanout { if {[dict exists $checked $pin $role]} continue; get_full_name $pin }]
    if {[llength $missing]} {
        lappend failures "[llength $missing] of [llength $fanout] scan_en endpoints lack $role by their own clock: [lrange $missing 0 2]"
    }
}
set expected [lmap clock $clocks { list $clock flop setup }]
if {[llength [get_cells -quiet -filter "ref_name == buc_lane" *]]} { lappend expected {clk lane setup} }
foreach key $expected {
    if {![dict exists $worst $key]} { lappend failures "[lindex $key 0]: no [lindex $key 1] pin has a scan_en check by its own clock" }
}

puts [format "\n%-9s %-6s %-6s %6s %10s  %s" clock kind check pins slack "worst pin"]
dict for {key value} $worst {
    lassign $value slack pin
    set slack [format %+.1f [expr {$slack * 1e12}]]
    puts [format "%-9s %-6s %-6s %6d %10s  %s" {*}$key [dict get $found $key] $slack [get_full_name $pin]]
    if {$slack < 0} { lappend failures "[get_full_name $pin]: [lindex $key 2] slack $slack ps" }
}

# Worst pins in full. At the top a pin's setup report holds two paths, the check by its
# own clock and the other clock's copy under set_max_delay.
dict for {key value} $worst {
    set side [dict get {setup max hold min} [lindex $key 2]]
    with_output_to_variable text [list report_checks -through [get_ports scan_en] -to [lindex $value 1] \
        -path_delay $side -format full -digits 1]
    puts "\n==== [join $key { }]\n$text"
    if {[string first "slack" $text] < 0} { lappend failures "[join $key { }]: empty report" }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures { puts "FAIL  $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS  $level shift $corner: every scan_en endpoint has setup and hold by its own clock"
