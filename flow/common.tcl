# ----------------------------------------------------------------------------
# common.tcl : libraries, stage databases and shared procedures
# ----------------------------------------------------------------------------

set platform  $::env(PLATFORM_DIR)
set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir  [file dirname [info script]]
source $flow_dir/$level/settings.tcl
# A speed grade's own settings follow the level's.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { source $flow_dir/$level/grade_$::env(GRADE).tcl }

# Repair options that only a grade sets
foreach {name value} {setup_repair_options {} hold_repair_options {} repair_effort {} tree_hold_repair 1 trim_setup_target 0 trim_hold_margin {} decap_clear_x 3.0 decap_clear_y 0.6} {
    if {![info exists $name]} { set $name $value }
}
if {$trim_hold_margin eq ""} { set trim_hold_margin $hold_margin }
if {$repair_effort ne ""} { set_effort $repair_effort }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set corner_tags {ss SS tt TT ff FF}

# Cells kept out of repair: the platform's slow small cells, the scan and clock gate cells
# that only the scan swap and the RTL place, and flops without a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

proc cell_libraries {corner} {
    set tag [dict get $::corner_tags $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
        }
    }
    return $files
}

# Every corner reads the SRAM's one typical view.
proc read_libraries {corners} {
    global dont_use_cells
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set files [concat [cell_libraries $corner] [list $::platform/lib/NLDM/fakeram_256x64.lib]]
        foreach file [concat $files [block_views $corner]] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
    set_dont_use $dont_use_cells
}

proc block_views {corner} {
    if {![info exists ::block_lib]} { return {} }
    return [list [format $::block_lib $corner]]
}

proc read_physical {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $::platform/lef/fakeram_256x64.lef
    if {[info exists ::block_lef]} { read_lef $::block_lef }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc read_constraints {} {
    read_sdc_files
    source $::platform/setRC.tcl
}

# Port budgets count from the mean clock arrival that the session sees when the SDC is
# read, so behind the tree it is read again once wires are estimated or extracted.
proc read_sdc_files {} {
    foreach file $::env(SDC_FILES) { read_sdc $file }
}

proc open_stage {name corners} {
    read_libraries $corners
    read_db $::level_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db      $::level_dir/$name.odb
    write_def     $::level_dir/$name.def
    write_verilog $::level_dir/$name.v
}

proc report_file {name} {
    file mkdir $::level_dir/reports
    return $::level_dir/reports/$name
}
