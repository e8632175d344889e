source [file join [file dirname [info script]] setup.tcl]

# RESET RELEASE
# The release nets stay unbuffered through global placement and are cut into
# regions after it. Their delay is left out of this session's timing only, or
# the placer weights the thousands of release paths instead of the real worst
# ones. The sign-off constraints are not changed.
source $flow_dir/reset_tree.tcl
hold_reset_release [ord::get_db_block] 1
set_false_path -from [get_cells $RESET_TREE_ROOT]

# GLOBAL PLACEMENT
set_placement_padding -masters $TIE_CELLS -left 1 -right 1
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
    -random_seed $PLACE_SEED
source $flow_dir/report_density.tcl

# SAVE
write_db $::env(RESULTS_DIR)/2_1_place_global.odb
write_def $::env(RESULTS_DIR)/2_1_place_global.def
