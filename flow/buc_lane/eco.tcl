# ----------------------------------------------------------------------------
# eco.tcl : metal-only change on the spare cells of the routed lane
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

set ::clock_tree_built 1
set final_corners {ss tt ff}
read_libraries $final_corners
read_db $::env(ECO_BASE)
read_constraints
set block [ord::get_db_block]
set start_time [clock milliseconds]

# ----------------------------------------------------------------------------
# Patch table
# ----------------------------------------------------------------------------
# Rows hold instance, cluster, function words, pin and net. Every net(INSTANCE/PIN)
# is looked up before any pin moves, so it names the signed-off net.
set patch_file [open $::env(ECO_PATCH)]
set rows {}
foreach line [split [read $patch_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 5} { error "eco: short row '$line'" }
    lappend rows [list [lindex $words 0] [lindex $words 1] [join [lrange $words 2 end-2]] [lindex $words end-1] [lindex $words end]]
}
close $patch_file

proc patch_term {instance_name pin} {
    set inst [[ord::get_db_block] findInst $instance_name]
    if {$inst eq "NULL"} { error "eco: no instance $instance_name" }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco: $instance_name has no pin $pin" }
    return $term
}

set existing {}
foreach row $rows {
    set net_name [lindex $row 4]
    if {![regexp {^net\((.+)/([^/]+)\)$} $net_name -> instance_name pin]} continue
    set net [[patch_term $instance_name $pin] getNet]
    if {$net eq "NULL"} { error "eco: $instance_name/$pin is on no net" }
    dict set existing $net_name $net
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Spares and their tie nets are dont_touch, which blocks a new connection, so each is
# freed for the edit and marked again after it.
set touched {}
set lost {}
set freed_insts {}
set freed_nets {}
set spares_used {}
foreach row $rows {
    lassign $row instance_name cluster function pin net_name
    set term [patch_term $instance_name $pin]
    set inst [$term getInst]
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; lappend freed_insts $inst }
    if {$cluster ne "-"} { dict set spares_used $instance_name [list $cluster $function [[$inst getMaster] getName]] }

    set old_net [$term getNet]
    if {$old_net ne "NULL"} {
        if {[$old_net isDoNotTouch]} { $old_net setDoNotTouch 0; lappend freed_nets $old_net }
        dict set touched [$old_net getName] 1
        dict set lost [$old_net getName] 1
        $term disconnect
    }
    if {[dict exists $existing $net_name]} {
        set net [dict get $existing $net_name]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    }
    $term connect $net
    dict set touched [$net getName] 1
    puts [format "Patch: %-20s %-3s %-2s -> %s" $instance_name $pin [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}] [$net getName]]
}
foreach inst [lsort -unique $freed_insts] { $inst setDoNotTouch 1 }
foreach net [lsort -unique $freed_nets] { $net setDoNotTouch 1 }

# Every new net has one driver and at least one load.
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers + [llength [$net getBTerms]] == 0 || $loads == 0} { error "eco: net $net_name has $drivers drivers and $loads loads" }
}

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
# The lane keeps its signal layers, M2 to M6, and the change holds M6, whose tracks it
# shares with the top's buses. Nets routed anew keep to M2 to M4, with vias down to
# their M1 pins. A net that only gained a pin keeps its wire, and the router joins the
# new pin to it below M6. A range below a net's present wire would route that net anew
# whole, so a net that already has M6 wire gets none.
set_routing_layers -signal $signal_layers
set eco_layers      M2-M4
set extended_layers M2-M5

proc wire_layers {net} {
    set layers {}
    if {[$net getWire] eq "NULL"} { return $layers }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} { lappend layers [[$decoder getLayer] getName] }
    }
    return [lsort -unique $layers]
}

set rerouted [dict keys $lost]
set extended {}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] eq "NULL"} {
        lappend rerouted $net_name
    } elseif {![dict exists $lost $net_name] && "M6" ni [wire_layers $net]} {
        lappend extended $net_name
    }
}
set rerouted [lsort -unique $rerouted]
set_net_routing -layers $eco_layers [get_nets $rerouted]
if {[llength $extended]} { set_net_routing -layers $extended_layers [get_nets $extended] }

global_route -start_incremental
foreach net_name [dict keys $lost] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

detailed_route -output_drc [report_file eco_route_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1

set check_file [report_file eco_route_drc_check.rpt]
file delete $check_file
detailed_route -check_only -output_drc $check_file -verbose 0
if {![file exists $check_file]} { error "eco: the router's check wrote no report" }
set report [open $check_file]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set opens [check_wiring]
puts "ECO route: $markers markers, $opens wiring faults"
if {$markers > 0 || $opens > 0} { error "eco: $markers markers and $opens wiring faults left" }

global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net -error_file [report_file eco_grid_$net.rpt] }

set used_file [open [report_file eco_spares_used.txt] w]
dict for {instance_name fields} $spares_used {
    lassign $fields cluster function master
    puts $used_file [format "%-20s %-3s %-22s %s" $instance_name $cluster $master $function]
}
close $used_file
set touched_file [open [report_file eco_touched_nets.txt] w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
puts [format "ECO: %d spares, %d touched nets, %.1f s" [dict size $spares_used] [dict size $touched] \
    [expr {([clock milliseconds] - $start_time) / 1000.0}]]

write_db      $level_dir/final.odb
write_def     $level_dir/final.def
write_verilog $level_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef
read_sdc_files
read_spef $level_dir/final.spef

foreach corner $final_corners {
    report_checks -scene $corner -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file final_setup_$corner.rpt]
    report_checks -scene $corner -path_delay min -group_path_count 10 -format full_clock_expanded > [report_file final_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_limits.rpt]

# Worst paths through each pin that the patch joined
set patched_pins [lsort -unique [lmap row $rows { format %s/%s [lindex $row 0] [lindex $row 3] }]]
set patched_file [open [report_file eco_patched_paths.rpt] w]
foreach corner {ss ff} {
    foreach delay {max min} {
        set worst ""
        set worst_pin ""
        foreach pin_name $patched_pins {
            foreach path [find_timing_paths -scene $corner -path_delay $delay -through [get_pins $pin_name] -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin $pin_name }
            }
        }
        puts $patched_file [format "%-2s %-5s worst slack %s ps through %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst $worst_pin]
        if {$worst_pin ne ""} {
            with_output_to_variable text { report_checks -scene $corner -path_delay $delay -through [get_pins $worst_pin] -format full_clock_expanded }
            puts $patched_file $text
        }
    }
}
close $patched_file

report_design_area
foreach corner $final_corners {
    report_checks -scene $corner -path_delay max -format end -group_path_count 1
    report_checks -scene $corner -path_delay min -format end -group_path_count 1
}
report_tns
