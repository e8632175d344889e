set_mode func
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# CORNERS AND MODES
# The router and the reports see both corners in the functional mode and in
# scan shift, as the repair did.
set FAST_LIB $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $FAST_LIB
set_mode shift
set_mode func
define_scene ss_100C_1v60 -mode func -liberty [list $SLOW_LIB $STORE_LIB]
define_scene ff_n40C_1v95 -mode func -liberty [list $FAST_LIB $STORE_LIB]
define_scene shift_ss_100C_1v60 -mode shift -liberty [list $SLOW_LIB $STORE_LIB]
define_scene shift_ff_n40C_1v95 -mode shift -liberty [list $FAST_LIB $STORE_LIB]

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
estimate_parasitics -global_routing
foreach sdc_file $::env(SDC_FILE) {
    read_sdc -mode func $sdc_file
}
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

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
close [open $timing w]
foreach scene {ss_100C_1v60 ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95} {
    foreach delay {max min} {
        report_checks -path_delay $delay -scenes $scene -group_path_count $REPORT_PATHS \
            -endpoint_path_count 1 -format end >> $timing
    }
}
report_checks -path_delay max -scenes ss_100C_1v60 -fields {slew cap fanout} -digits 3 >> $timing
report_checks -path_delay min -scenes ff_n40C_1v95 -fields {slew cap fanout} -digits 3 >> $timing
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $timing
report_clock_latency -scenes ss_100C_1v60 >> $timing
report_clock_latency -scenes ff_n40C_1v95 >> $timing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
