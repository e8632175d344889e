source [file join [file dirname [info script]] setup.tcl]

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# ELECTRICAL REPAIR
# The fanout bound applies to this session only. It gives scan enable and the
# resets a tree of buffers instead of one net with thousands of loads.
set_max_fanout $MAX_FANOUT [current_design]
estimate_parasitics -placement
repair_design

# CONSTRAINT CHECK
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints leave paths unchecked after the scan stitch"
}

# SAVE
write_db $::env(RESULTS_DIR)/2_2_place_scan.odb
write_def $::env(RESULTS_DIR)/2_2_place_scan.def
