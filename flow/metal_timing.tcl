set_mode func
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/eco_procs.tcl
set block [ord::get_db_block]

# TIMING OF THE LISTED NETS
# Worst setup slack at ss and hold slack at ff, in both modes, through the
# driver of each listed net, read as sign-off reads the layout. A net that
# this database lacks is listed as absent.
define_scenes
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
read_constraints_with_tree

set names {}
set channel [open $::env(NETS_FILE)]
while {[gets $channel line] >= 0} {
    if {$line ne ""} {
        lappend names $line
    }
}
close $channel

proc slack_line {kind name slacks} {
    return [format "%-10s %-44s %8s %8s %8s %8s" $kind $name {*}[dict values $slacks]]
}

set out [open $::env(TIMING_FILE) w]
puts $out [format "%-10s %-44s %8s %8s %8s %8s" "" net "setup" "hold" "setup" "hold"]
puts $out [format "%-10s %-44s %8s %8s %8s %8s" "" "" "func ss" "func ff" "shift ss" "shift ff"]
puts $out [slack_line block - [worst_slacks]]
set fix_pins {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $out [format "%-10s %-44s %8s" net $name absent]
        continue
    }
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]
    if {![llength $drivers]} {
        puts $out [format "%-10s %-44s %8s" net $name undriven]
        continue
    }
    set driver [lindex $drivers 0]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend fix_pins $pin
    puts $out [slack_line net $name [worst_slacks $pin]]
}
puts $out [slack_line listed "all listed nets" [worst_slacks $fix_pins]]
close $out
report_slack_summary
