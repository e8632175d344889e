# CORNERS AND MODES
# Setup is repaired at the slow corner and hold at the fast one, in the
# functional mode and in scan shift. In shift both clocks run in phase, so the
# crossings between them keep a hold check. The store macros have a typical
# view only, which serves every corner. The tree is built with the shift
# constraints already read, so the clock tree stage passes them here. Later
# stages create the shift mode empty and read both modes after the scenes.
proc define_scenes {{shift_sdc {}}} {
    global SLOW_LIB STORE_LIB
    set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty $fast_lib
    if {$shift_sdc ne ""} {
        read_sdc -mode shift $shift_sdc
    } else {
        set_mode shift
        set_mode func
    }
    define_scene ss_100C_1v60 -mode func -liberty [list $SLOW_LIB $STORE_LIB]
    define_scene ff_n40C_1v95 -mode func -liberty [list $fast_lib $STORE_LIB]
    define_scene shift_ss_100C_1v60 -mode shift -liberty [list $SLOW_LIB $STORE_LIB]
    define_scene shift_ff_n40C_1v95 -mode shift -liberty [list $fast_lib $STORE_LIB]
}

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival at the registers once the tree
# stands, so both modes' constraints are read again with the tree marked as
# built. The arrivals are taken from the parasitics in place when this runs.
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    foreach sdc_file $::env(SDC_FILE) {
        read_sdc -mode func $sdc_file
    }
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# ELECTRICAL REPAIR
# Both modes hold scan_en constant, and repair leaves a constant net alone, so
# scan_en is set free in both modes while slew, capacitance and fanout are
# repaired, and held again for the timing that follows. Without this the scan
# enable tree and the clock gates' test enables kept slews of up to 3.4 ns.
proc repair_design_scan_free {args} {
    global SCAN_ENABLE_PORT
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
    }
    repair_design {*}$args
    foreach {mode value} {shift 1 func 0} {
        set_mode $mode
        set_case_analysis $value [get_ports $SCAN_ENABLE_PORT]
    }
}

# TIMING REPORTS
proc report_scenes {file} {
    global REPORT_PATHS
    close [open $file w]
    foreach scene {ss_100C_1v60 ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95} {
        foreach delay {max min} {
            report_checks -path_delay $delay -scenes $scene -group_path_count $REPORT_PATHS \
                -endpoint_path_count 1 -format end >> $file
        }
    }
    report_checks -path_delay max -scenes ss_100C_1v60 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -scenes ff_n40C_1v95 -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -violators -max_slew -max_capacitance -max_fanout >> $file
}

proc report_slack_summary {} {
    report_wns -digits 3
    report_tns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}

# RESET RELEASE
# Worst setup slack from the synchronizer's last stage, with the path.
proc report_reset_release {file args} {
    global RESET_TREE_ROOT
    set from [get_cells $RESET_TREE_ROOT]
    report_checks -path_delay max -from $from {*}$args -fields {fanout} -digits 3 > $file
    set path [lindex [find_timing_paths -path_delay max -from $from {*}$args] 0]
    if {$path eq ""} {
        error "reset release: no timed path from $RESET_TREE_ROOT"
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set line [format "reset release: worst setup slack %.3f ns at %s" $slack $endpoint]
    set channel [open $file a]
    puts $channel $line
    close $channel
    puts $line
}
