# ----------------------------------------------------------------------------
# finish.tcl : fill, final database and extracted timing
# ----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set final_corners {ss tt ff}
# A grade's timing ECO stage comes between the route and the fill.
open_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "7_route"}] $final_corners
set block [ord::get_db_block]

# Fill every row gap
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net -error_file [report_file final_grid_$net.rpt] }

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 8_fill
write_db      $level_dir/final.odb
write_def     $level_dir/final.def
write_verilog $level_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $level_dir/final.spef

# Port budgets are measured again on the extracted wires, which are read once more
# afterwards so that the SDC's loads are seen.
read_spef $level_dir/final.spef
read_sdc_files
read_spef $level_dir/final.spef

foreach corner $final_corners {
    report_checks -scene $corner -path_delay max -group_path_count 10 -format full_clock_expanded > [report_file final_setup_$corner.rpt]
    report_checks -scene $corner -path_delay min -group_path_count 10 -format full_clock_expanded > [report_file final_hold_$corner.rpt]
}
report_clock_skew > [report_file final_skew.rpt]
report_clock_skew -hold >> [report_file final_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_limits.rpt]

# Clock slew at every pin of the clock network, by corner
set clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] { lappend clock_pins [[$term getInst] getName]/[[$term getMTerm] getName] }
}
set clock_slew_file [open [report_file final_clock_slew.rpt] w]
foreach corner $final_corners {
    set worst 0.0
    set worst_pin ""
    foreach name $clock_pins {
        with_output_to_variable text { report_slews -scenes $corner [get_pins $name] }
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange $text 1 end]] {
            if {$value > $worst} { set worst $value; set worst_pin $name }
        }
    }
    puts $clock_slew_file [format "%-3s %7.1f ps at %s, of %d clock pins" $corner $worst $worst_pin [llength $clock_pins]]
}
close $clock_slew_file

# Summary
report_design_area
foreach corner $final_corners {
    report_checks -scene $corner -path_delay max -format end -group_path_count 1
    report_checks -scene $corner -path_delay min -format end -group_path_count 1
}
report_tns
