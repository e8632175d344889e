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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# NEW CELLS
# The ECO's cone cells and repair buffers are named eco_*, and its new flops keep
# their register names.
set new_cells [get_cells -quiet {eco_* u_apb.held* u_apb.settle*}]
set flops [get_cells -quiet {u_apb.held* u_apb.settle*}]
if {[llength $flops] != 3} { error "[llength $flops] new flops, expected 3" }
set outputs {}
foreach cell $new_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend outputs $pin
    }
}
if {[llength $outputs] == 0} { error "no output pin of a new cell" }

set report $::env(REPORT_FILE)
set channel [open $report w]
puts $channel "Paths through release 1.1's new cells at $corner ([llength $new_cells] cells)\n"
close $channel
foreach delay {max min} {
    report_checks -path_delay $delay -through $outputs -digits 3 -fields {slew cap fanout} >> $report
}
foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $outputs] 0]
    if {$path eq ""} { error "no $delay path through a new cell" }
    puts [format "new cells, %s at %s: slack %.3f ns from %s to %s" $delay $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
