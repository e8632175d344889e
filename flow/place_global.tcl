source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
set_placement_padding -masters $TIE_CELLS -left 1 -right 1
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
    -random_seed $PLACE_SEED
source $flow_dir/report_density.tcl

# SAVE
write_db $::env(RESULTS_DIR)/2_1_place_global.odb
write_def $::env(RESULTS_DIR)/2_1_place_global.def
