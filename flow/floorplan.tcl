source [file join [file dirname [info script]] setup.tcl]

# CONSTRAINT CHECK
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints leave paths unchecked"
}

# OUTLINE AND ROWS
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source $PLATFORM_DIR/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# SCAN FLOPS
report_design_area
source $flow_dir/scan_swap.tcl
report_design_area

# STORE MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.46

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $STORE_MACRO} continue
    if {![regexp {bank[^0-9]{0,3}([0-9]+)} [$inst getName] -> index]} {
        error "store macro [$inst getName] has no bank number"
    }
    dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set macro_master [[dict get $banks 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Top edges sit a fixed step above a line of the routing grid, because other
# offsets left global routing overflowed at the macro edges.
set lower_top [expr {$core_y0 + $MACRO_ROW_BAND + $MACRO_BAND_HALO + $macro_height}]
set lower_top [expr {ceil(($lower_top - $MACRO_GCELL_OFFSET) / $MACRO_GCELL_GRID) * $MACRO_GCELL_GRID + $MACRO_GCELL_OFFSET}]
set upper_top [expr {$core_y1 - $MACRO_ROW_BAND - $MACRO_BAND_HALO}]
set upper_top [expr {floor(($upper_top - $MACRO_GCELL_OFFSET) / $MACRO_GCELL_GRID) * $MACRO_GCELL_GRID + $MACRO_GCELL_OFFSET}]
set lower_y [expr {$lower_top - $macro_height}]
set upper_y [expr {$upper_top - $macro_height}]
if {$upper_y - $lower_top < 2 * $MACRO_PLACE_HALO} {
    error "core too low: [format %.2f [expr {$upper_y - $lower_top}]] um between macro rows"
}

# Both groups stand flush with the short core edges, so no row piece too short
# for a tap is left outside them.
set pitch [expr {$macro_width + $MACRO_CHANNEL}]
set pitch [expr {ceil($pitch / $site_width) * $site_width}]
set column_x [dict create \
    west_outer $core_x0 \
    west_inner [expr {$core_x0 + $pitch}] \
    east_inner [expr {$core_x1 - $macro_width - $pitch}] \
    east_outer [expr {$core_x1 - $macro_width}]]
foreach {bank place} $MACRO_BANK_PLACE {
    lassign $place column row
    set group [lindex [split $column _] 0]
    set orient [dict get $MACRO_GROUP_ORIENT $group $row]
    set x [dict get $column_x $column]
    set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
    place_macro -macro_name [[dict get $banks $bank] getName] \
        -location [list $x $y] -orientation $orient -exact
    [dict get $banks $bank] setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x $MACRO_ROW_GAP -halo_width_y $MACRO_ROW_GAP -row_min_width $TAP_DISTANCE
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROW_GAP -halo_width_y $MACRO_ROW_GAP -row_min_width $TAP_DISTANCE

# MACRO KEEP-OUTS
# Each group with its halo is a placement blockage over rows that stay, taps
# and all. It is hard through placement and made soft after it, so that only
# buffers added by later repair can use it.
set group_boxes {}
foreach group {west east} columns {{west_outer west_inner} {east_inner east_outer}} {
    set x0 [expr {min([dict get $column_x [lindex $columns 0]], [dict get $column_x [lindex $columns 1]]) - $MACRO_PLACE_HALO}]
    set x1 [expr {max([dict get $column_x [lindex $columns 0]], [dict get $column_x [lindex $columns 1]]) + $macro_width + $MACRO_PLACE_HALO}]
    set y0 [expr {$lower_y - $MACRO_BAND_HALO}]
    set y1 [expr {$upper_top + $MACRO_BAND_HALO}]
    set box [list [expr {max($x0, $core_x0)}] $y0 [expr {min($x1, $core_x1)}] $y1]
    lassign $box bx0 by0 bx1 by1
    odb::dbBlockage_create $block [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
        [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
    dict set group_boxes $group $box
}
source $flow_dir/macro_gates.tcl

set centre_x0 [lindex [dict get $group_boxes west] 2]
set centre_x1 [lindex [dict get $group_boxes east] 0]

# PINS
source $flow_dir/pins.tcl

# POWER GRID
source $flow_dir/pdn.tcl

# CHECKS
set grid_check_options -floorplanning
source $flow_dir/check_supplies.tcl

set grid [expr {round(0.005 * $dbu)}]
set macro_boxes {}
foreach inst [dict values $banks] {
    set box [[$inst getBBox] getBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid || ![$core contains $box]} {
        error "macro [$inst getName] off the grid or outside the core"
    }
    foreach other $macro_boxes {
        if {[$box overlaps $other]} {
            error "macro [$inst getName] overlaps another"
        }
    }
    lappend macro_boxes $box
}

# UTILIZATION
# Cells after the scan swap over the rows outside the keep-outs, taps left out.
set free_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_rows [expr {$free_rows + double([$box dx]) * [$box dy]}]
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        set width [expr {min([$box xMax], [$keepout xMax]) - max([$box xMin], [$keepout xMin])}]
        set height [expr {min([$box yMax], [$keepout yMax]) - max([$box yMin], [$keepout yMin])}]
        if {$width > 0 && $height > 0} {
            set free_rows [expr {$free_rows - double($width) * $height}]
        }
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [format "cells %.0f um2, rows outside the keep-outs %.0f um2, utilization %.1f%%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$free_rows / $dbu / $dbu}] [expr {100.0 * $cell_area / $free_rows}]]
puts $utilization
set channel [open $::env(REPORTS_DIR)/floorplan_area.rpt w]
puts $channel $utilization
close $channel

# SAVE
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
