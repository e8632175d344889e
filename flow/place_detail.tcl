source [file join [file dirname [info script]] setup.tcl]

# DETAILED PLACEMENT
set_placement_padding -masters $TIE_CELLS -left 1 -right 1
detailed_placement
optimize_mirroring

# SOFT KEEP-OUTS
# Buffers added by later repair may now use the rows beside the macros.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set soft [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $soft setSoft
    odb::dbBlockage_destroy $blockage
}

# CHECKS
check_placement -verbose
set grid_check_options {}
source $flow_dir/check_supplies.tcl

# SAVE
write_db $::env(RESULTS_DIR)/2_3_place_detail.odb
write_def $::env(RESULTS_DIR)/2_3_place_detail.def
write_verilog $::env(RESULTS_DIR)/2_3_place_detail.v
