set_mode func
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/eco_procs.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set record [read_start_record $results/eco_start.txt]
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
# and fanout limits, on the nets that the ECO made or changed.
set HOLD_MARGIN 0.05
set channel [open $reports/eco_edit_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
set snapshot [layout_snapshot $block]
global_route -start_incremental
repair_new_logic $block $record $touched $HOLD_MARGIN
set PADDED_CELLS [concat $TIE_CELLS sky130_fd_sc_hd__and2_0]
set_placement_padding -masters $PADDED_CELLS -left 1 -right 1
with_start_cells_locked $block $record {
    detailed_placement
}
name_new_objects $block $record $snapshot
set changed [changed_nets $block $snapshot]
destroy_wires $block $changed $rerouted_file
puts "repair: [llength $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_repair_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# ANTENNAS
# Rerouted long nets can break the antenna rule again, so repair and routing
# repeat until the check is clean.
set DIODE_CELL sky130_fd_sc_hd__diode_2
set ANTENNA_ROUNDS 3
set antenna_count [check_antennas -report_file $reports/antenna_eco.rpt]
for {set round 1} {$antenna_count > 0 && $round <= $ANTENNA_ROUNDS} {incr round} {
    set snapshot [layout_snapshot $block]
    global_route -start_incremental
    with_start_cells_locked $block $record {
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
if {$violations > 0 || $antenna_count > 0} {
    write_db $results/6_2_eco_repair_faults.odb
    error "ECO leaves $violations router violations and $antenna_count antenna violations"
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
