# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ----------------------------------------------------------------------------
# Words: top NAME out DIR sources FILE sdc {FILES} threads N
#        [blackbox {NAMES}] [macro_libs {FILES}] [macro_lefs {FILES}] [defines {NAME=VALUE ...}]

set options [dict merge {blackbox "" macro_libs "" macro_lefs "" threads 8 defines ""} $argv]
foreach key {top out sources sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: missing word $key" }
}
set top     [dict get $options top]
set out_dir [dict get $options out]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# LVT comes first, so it sets the units and stays the base flavour.
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$liberty_files
foreach macro_lib [dict get $options macro_libs] { read_liberty $macro_lib }

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef [dict get $options macro_lefs] { read_lef $macro_lef }

# Cells kept out of mapping
# Flops are held to DFFHQN, whose scan twin SDFH replaces it after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# ----------------------------------------------------------------------------
# Sources and register rules
# ----------------------------------------------------------------------------
set source_files {}
set list_file [open [dict get $options sources]]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend source_files $line }
}
close $list_file

set rtl_options [list -top $top]
foreach box [dict get $options blackbox] { lappend rtl_options -blackbox $box }
foreach define [dict get $options defines] { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$source_files

# Registers keep their names and polarity for the equivalence check and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set_thread_count [dict get $options threads]

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------
foreach sdc_file [dict get $options sdc] { read_sdc -read_dir /opt/signoff $sdc_file }

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$top.v
report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
write_register_record -flat     $out_dir/registers.tsv
