set_mode func
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# CORNERS AND MODES
source [file join [file dirname [info script]] scenes.tcl]
define_scenes
estimate_parasitics -global_routing
read_constraints_with_tree

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# ANTENNAS
set antenna_count [check_antennas -report_file $reports/antenna_route.rpt]
puts "antenna violations: $antenna_count"

# CHECKS
check_placement -verbose
if {$violations > 0 || $antenna_count > 0} {
    write_db $::env(RESULTS_DIR)/5_route_faults.odb
    error "detailed route leaves $violations router violations and $antenna_count antenna violations"
}

# SAVE
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
set timing $reports/route_timing.rpt
report_scenes $timing
report_reset_release $reports/route_reset_release.rpt -scenes ss_100C_1v60
report_clock_latency -scenes ss_100C_1v60 >> $timing
report_clock_latency -scenes ff_n40C_1v95 >> $timing
report_slack_summary
