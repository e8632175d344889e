source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $::env(MACRO_TCL)
set corner $::env(CORNER)
foreach input [list $::env(LOAD_DB) $::env(SPEF_FILE) $::env(CELLS_FILE) {*}$::env(SDC_FILE)] {
    if {![file isfile $input]} { error "missing input $input" }
}

# DESIGN
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $store_lib
read_db $::env(LOAD_DB)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# THE FIX'S CELLS
set names {}
set channel [open $::env(CELLS_FILE)]
while {[gets $channel line] >= 0} {
    if {$line ne ""} { lappend names $line }
}
close $channel
set outputs {}
foreach name $names {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} { error "no cell $name" }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend outputs $pin
    }
}
if {![llength $outputs]} { error "no output pin of the fix's cells" }

set report $::env(REPORT_FILE)
set channel [open $report w]
puts $channel "Paths through release 1.3's spares at $corner, $::env(MODE) mode ([llength $names] cells)\n"
close $channel
set delay [expr {[string match ss_* $corner] ? "max" : "min"}]
report_checks -path_delay $delay -through $outputs -digits 3 -fields {slew cap fanout} >> $report
set path [lindex [find_timing_paths -path_delay $delay -through $outputs] 0]
if {$path eq ""} { error "no $delay path through the fix's cells" }
puts [format "fix, %s %s at %s: slack %.3f ns from %s to %s" $::env(MODE) $delay $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
