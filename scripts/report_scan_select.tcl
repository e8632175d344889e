source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $::env(MACRO_TCL)
set corner $::env(CORNER)
foreach input [list $::env(LOAD_DB) $::env(SPEF_FILE) $::env(SDC_FILE)] {
    if {![file isfile $input]} { error "missing input $input" }
}

# DESIGN
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $store_lib
read_db $::env(LOAD_DB)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# scan_en is set free after the functional constraints are read, so its paths
# to the macros' chip selects are timed as an input of clk_sample.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# SCAN ENABLE TO CHIP SELECTS
set selects [get_pins -quiet {u_store.u_bank*.u_macro/csb0 u_store.u_bank*.u_macro/csb1}]
if {[llength $selects] != 16} { error "[llength $selects] chip-select pins, expected 16" }
set report $::env(REPORT_FILE)
set channel [open $report w]
puts $channel "scan_en to the store's chip selects at $corner, with scan_en free\n"
puts $channel "Paths into the macros rest on their typical-only views and are estimates.\n"
close $channel
foreach delay {max min} {
    report_checks -path_delay $delay -from [get_ports scan_en] -to $selects -endpoint_path_count 1 \
        -group_path_count 16 -format end >> $report
    report_checks -path_delay $delay -from [get_ports scan_en] -to $selects -digits 3 >> $report
}
foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -from [get_ports scan_en] -to $selects] 0]
    if {$path eq ""} { error "no $delay path from scan_en to a chip select" }
    puts [format "scan_en to chip select, %s at %s: slack %.3f ns at %s" $delay $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
