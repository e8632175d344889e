set_mode func
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/eco_procs.tcl

# TIMING OF THE RELEASED LAYOUT
# Read as the summary reads the finished ECO, metal fill included. The cells
# that the ECO moves out of the halos are timed in their old places.
define_scenes
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
read_constraints_with_tree
set moved [dict keys [read_record $::env(RESULTS_DIR)/eco_moved.txt]]
set channel [open $::env(REPORTS_DIR)/eco_timing_before.txt w]
puts $channel [list slack [worst_slacks] limits [limit_violations] moved [worst_slacks [cell_pins $moved]]]
close $channel
report_slack_summary
