# ----------------------------------------------------------------------------
# views.tcl : top abstract and timing view of one corner
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# As for the lane, the view leaves out the driving cell of the inputs and counts
# from the routed tree.
set ::timing_view 1
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $::level_dir/final.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $::level_dir/final.spef

# The views in scan shift take the shift constraints and the lanes' shift views, and
# a name of their own (VIEW_NAME buc_shift). The abstract comes with the functional ones.
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "buc"}]
write_timing_model -library_name ${name}_$corner -cell_name buc $views_dir/${name}_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {$corner eq "ss" && $name eq "buc"} {
    write_abstract_lef -bloat_factor 0 $views_dir/buc.lef
}
