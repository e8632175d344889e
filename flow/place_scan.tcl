source [file join [file dirname [info script]] setup.tcl]

# RESET RELEASE HOLD
# The stitch joins the release register to its chain, so the hold of the global
# placement ends first.
source $flow_dir/reset_tree.tcl
hold_reset_release [ord::get_db_block] 0

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# RESET RELEASE
build_reset_tree [ord::get_db_block]

# ELECTRICAL REPAIR
# The fanout bound applies to this session only. It gives scan enable and the
# resets a tree of buffers instead of one net with thousands of loads.
# The functional constraints hold scan_en low, and repair leaves a constant net
# alone, so scan_en is set free while the trees are built.
set_max_fanout $MAX_FANOUT [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
repair_design

# A second pass splits what the first left: in the compact outline one scan
# enable net kept 54 loads, which the floorplan check's bound of 32 fails.
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]

# CONSTRAINT CHECK
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints leave paths unchecked after the scan stitch"
}

# SAVE
write_db $::env(RESULTS_DIR)/2_2_place_scan.odb
write_def $::env(RESULTS_DIR)/2_2_place_scan.def
