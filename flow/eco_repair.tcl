set_mode func
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/eco_procs.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set record [dict merge [read_record $results/eco_start.txt] [read_record $results/eco_moved.txt]]
set rerouted_file $reports/eco_repair_nets.txt
close [open $rerouted_file w]

# CORNERS AND MODES
define_scenes
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
read_constraints_with_tree

# TIMING AFTER THE FIRST ROUTE
puts "after the first route"
report_slack_summary
puts "new cells: [worst_slacks [new_cell_pins $block $record]]"
puts "limits: [limit_violations]"

# REPAIR
# Setup and hold at both corners, in both modes, and the slew, capacitance
# and fanout limits, on the nets that the ECO made or changed. The limits are
# repaired with a fifth in hand, because sign-off's extraction put the slew
# on the ECO's 1 mm nets up to 16 % above this stage's.
set HOLD_MARGIN 0.05
set LIMIT_MARGIN 20                     ;# percent of the slew and load limits
set channel [open $reports/eco_edit_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
set snapshot [layout_snapshot $block]
set before_repair [placement_record $block]
global_route -start_incremental
repair_new_logic $block $record $touched $HOLD_MARGIN $LIMIT_MARGIN

# LEGALIZATION
# New gates and flops, resized ones included, are legalized first, outside
# the hard keep-outs, while the repair's buffers are held where they were put.
# The buffers follow with the keep-outs soft, since the floorplan allows them
# in the halos, and every other cell locked, the router's diodes too.
set PADDED_CELLS [concat $TIE_CELLS sky130_fd_sc_hd__and2_0]
set_placement_padding -masters $PADDED_CELLS -left 1 -right 1
set placed [placement_record $block]
set new_buffers [dict keys [dict filter $placed script {name entry} {
    expr {![dict exists $before_repair $name] && [regexp $HALO_BUFFER_PATTERN [lindex $entry 0]]}
}]]
set new_gates [dict keys [dict filter $placed script {name entry} {
    expr {![dict exists $record $name] && ![regexp $HALO_PHYSICAL_PATTERN [lindex $entry 0]]
        && $name ni $new_buffers}
}]]
with_hard_keepouts $block {
    with_start_cells_locked $block [dict remove $placed {*}$new_gates] {
        detailed_placement
    }
}
with_start_cells_locked $block [dict remove [placement_record $block] {*}$new_buffers] {
    detailed_placement
}
puts "repair: [llength $new_buffers] buffers placed"
name_new_objects $block $record $snapshot
set changed [changed_nets $block $snapshot]
destroy_wires $block $changed $rerouted_file
puts "repair: [llength $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_repair_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so repair and routing
# repeat until the check is clean. Every placed cell is locked, so that only
# the new diodes move, and they may stay beside the macro pins.
set DIODE_CELL sky130_fd_sc_hd__diode_2
set ANTENNA_ROUNDS 3
set antenna_count [check_antennas -report_file $reports/antenna_eco.rpt]
for {set round 1} {$antenna_count > 0 && $round <= $ANTENNA_ROUNDS} {incr round} {
    set snapshot [layout_snapshot $block]
    global_route -start_incremental
    with_start_cells_locked $block [placement_record $block] {
        repair_antennas $DIODE_CELL -ratio_margin 30
        detailed_placement
    }
    name_new_objects $block $record $snapshot
    set changed [changed_nets $block $snapshot]
    destroy_wires $block $changed $rerouted_file
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_repair_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
    set antenna_count [check_antennas -report_file $reports/antenna_eco.rpt]
    puts "antenna round $round: [llength $changed] nets routed again, $antenna_count violations left"
}

# CHECKS
set violations [detailed_route_num_drvs]
puts "router violations: $violations, antenna violations: $antenna_count"
check_placement -verbose
check_start_cells $block $record
set halo_logic [logic_in_keepouts $block]
puts "logic in the halos: [llength $halo_logic]"
if {$violations > 0 || $antenna_count > 0 || [llength $halo_logic] > 0} {
    write_db $results/6_2_eco_repair_faults.odb
    error "ECO leaves $violations router violations, $antenna_count antenna violations and\
        [llength $halo_logic] logic cells in the halos ([lrange $halo_logic 0 4])"
}

# SAVE
write_db $results/6_2_eco_repair.odb
write_def $results/6_2_eco_repair.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
puts "after the repair"
report_slack_summary
puts "new cells: [worst_slacks [new_cell_pins $block $record]]"
puts "limits: [limit_violations]"
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/eco_limits.rpt
