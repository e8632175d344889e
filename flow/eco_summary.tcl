set_mode func
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/eco_procs.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set record [read_record $results/eco_start.txt]

# CELLS
# New cells are sorted by where they came from: the copied cones, the new
# flops, the repair and the antenna repair. Fillers are left out.
set cone_cells {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
    if {[lindex [split $line " "] 0] eq "cell"} {
        dict set cone_cells [lindex [split $line " "] 1] 1
    }
}
close $channel

set added {logic 0 flops 0 repair 0 diodes 0}
set resized {}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set present $name 1
    if {[dict exists $record $name]} {
        set start_master [lindex [dict get $record $name] 0]
        if {[$master getName] ne $start_master} {
            lappend resized "$name ($start_master to [$master getName])"
        }
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        dict incr added diodes
    } elseif {[$master isSequential]} {
        dict incr added flops
    } elseif {[dict exists $cone_cells $name]} {
        dict incr added logic
    } else {
        dict incr added repair
    }
}
set removed [lsort [lmap name [dict keys $record] {
    if {[dict exists $present $name]} continue
    set name
}]]
set moved [moved_cells $block $record]
set allowed [dict keys [read_record $results/eco_moved.txt]]
set stray [lmap entry $moved {
    if {[lindex $entry 0] in $allowed} continue
    lindex $entry 0
}]
if {[llength $stray]} {
    error "released cells moved outside the halo step: [lrange $stray 0 4]"
}

# NETS
set rerouted {}
foreach stage {edit repair} {
    set channel [open $reports/eco_${stage}_nets.txt]
    lappend rerouted {*}[split [string trim [read $channel]] \n]
    close $channel
}
set rerouted [lsort -unique $rerouted]

# ROUTING AND ANTENNAS
set drc_report $reports/eco_summary_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $reports/antenna_eco_summary.rpt]
set halo_logic [logic_in_keepouts $block]

# TIMING
define_scenes
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
read_constraints_with_tree
set channel [open $reports/eco_timing_before.txt]
set before [read $channel]
close $channel
set block_after [worst_slacks]
set new_after [worst_slacks [new_cell_pins $block $record]]
set moved_after [worst_slacks [cell_pins [lmap entry $moved {lindex $entry 0}]]]
set limits_after [limit_violations]

# REPORT
set lines {}
lappend lines "Functional ECO of release 1.0's routed database" ""
lappend lines [format "%-34s %s" "cells added" \
    "[tcl::mathop::+ {*}[dict values $added]] ([join [lmap {kind count} $added {list $kind $count}] {, }])"]
lappend lines [format "%-34s %d" "cells removed" [llength $removed]]
lappend lines [format "%-34s %d" "cells resized" [llength $resized]]
lappend lines [format "%-34s %d" "cells moved" [llength $moved]]
lappend lines [format "%-34s %d" "nets routed again" [llength $rerouted]]
lappend lines [format "%-34s %d" "router violations" $violations]
lappend lines [format "%-34s %d" "antenna violations" $antenna_count]
lappend lines [format "%-34s %d" "logic cells in the halos" [llength $halo_logic]]
lappend lines "" [format "%-18s %12s %12s %12s %12s %12s" "worst slack (ns)" "block 1.0" "block 1.1" \
    "new cells" "moved 1.0" "moved 1.1"]
dict for {label slack} $block_after {
    lappend lines [format "%-18s %12s %12s %12s %12s %12s" $label [dict get $before slack $label] $slack \
        [dict get $new_after $label] [dict get $before moved $label] [dict get $moved_after $label]]
}
lappend lines "" [format "%-18s %12s %12s" "limit violations" "block 1.0" "block 1.1"]
dict for {label count} $limits_after {
    lappend lines [format "%-18s %12s %12s" $label [dict get $before limits $label] $count]
}
lappend lines "" "cells removed:" {*}[lmap name $removed {string cat "  " $name}]
if {[llength $resized]} {
    lappend lines "" "cells resized:" {*}[lmap entry $resized {string cat "  " $entry}]
}
if {[llength $moved]} {
    lappend lines "" "cells moved:" {*}[moved_table $moved]
}
set channel [open $reports/eco_summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
