# ----------------------------------------------------------------------------
# shift_views.tcl : top timing view of one corner, scan shift
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../common.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# As for the functional view, from the shift constraints and with the lanes' shift
# views, which LANE_VIEWS names.
set ::timing_view 1
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $::level_dir/final.odb
read_constraints
set_propagated_clock [all_clocks]
read_spef $::level_dir/final.spef

write_timing_model -library_name buc_shift_$corner -cell_name buc $views_dir/buc_shift_$corner.lib
report_worst_slack -max
report_worst_slack -min
