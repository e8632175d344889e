source [file join [file dirname [info script]] setup.tcl]

# SPARE ROOM
# At the starting utilization the rows near the converter pins hold no gap wide
# enough for a spare flop, so each cluster that the spare stage will place gets
# a hard blockage of SPARE_ROOM at its place through detailed placement. The
# legalizer leaves a hole there, and the blockages go again after it.
source $flow_dir/eco_procs.tcl
source $flow_dir/spare_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts [lmap blockage [$block getBlockages] {box_um [$blockage getBBox]}]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign $SPARE_ROOM room_width room_height
set rooms {}
foreach cluster [spare_cluster_places $block $keepouts] {
    lassign [lindex $cluster 0] x y
    set x0 [clamp [expr {$x - $room_width / 2}] $core_x0 [expr {$core_x1 - $room_width}]]
    set y0 [clamp [expr {$y - $room_height / 2}] $core_y0 [expr {$core_y1 - $room_height}]]
    lappend rooms [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($x0 + $room_width) * $dbu)}] [expr {round(($y0 + $room_height) * $dbu)}]]
}
puts "spare room: [llength $rooms] blockages of $room_width x $room_height um"

# DETAILED PLACEMENT
set_placement_padding -masters $TIE_CELLS -left 1 -right 1
detailed_placement
optimize_mirroring
foreach room $rooms {
    odb::dbBlockage_destroy $room
}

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
