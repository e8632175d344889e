source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_procs.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set record [read_record $results/spare_start.txt]
set rerouted_file $reports/spare_route_nets.txt
close [open $rerouted_file w]

# METAL FILL
# The finish stage puts it back. The old fill would stand in the way of
# the tie wires.
set fill_count 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_count
}
puts "removed $fill_count fill shapes"

# TIE NETS
# Every input of a cluster's spares, clock, reset and scan pins included,
# is held low by the cluster's own tie cell. The outputs stay open.
set snapshot [layout_snapshot $block]
global_route -start_incremental
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
    }
}
set ties 0
set tied_pins 0
foreach cluster [lsort [dict keys $members]] {
    set tie [$block findInst ${cluster}_tie_0]
    if {$tie eq "NULL"} {
        error "cluster $cluster has no tie cell"
    }
    set net [odb::dbNet_create $block ${cluster}_lo]
    [$tie findITerm LO] connect $net
    foreach inst [dict get $members $cluster] {
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
                incr tied_pins
            }
        }
    }
    incr ties
}
if {$ties == 0} {
    error "no spare tie cells in the layout"
}
global_connect
puts "tie nets: $ties, spare inputs tied: $tied_pins"

# ROUTING
set touched [changed_nets $block $snapshot]
destroy_wires $block $touched $rerouted_file
global_route -end_incremental
detailed_route -output_drc $reports/spare_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# ANTENNAS
set DIODE_CELL sky130_fd_sc_hd__diode_2
set antenna_count [check_antennas -report_file $reports/antenna_spare.rpt]
if {$antenna_count > 0} {
    set snapshot [layout_snapshot $block]
    global_route -start_incremental
    with_start_cells_locked $block [placement_record $block] {
        repair_antennas $DIODE_CELL -ratio_margin 30
        detailed_placement
    }
    set changed [changed_nets $block $snapshot]
    destroy_wires $block $changed $rerouted_file
    global_route -end_incremental
    detailed_route -output_drc $reports/spare_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
    set antenna_count [check_antennas -report_file $reports/antenna_spare.rpt]
}

# CHECKS
set violations [detailed_route_num_drvs]
puts "router violations: $violations, antenna violations: $antenna_count"
check_placement -verbose
check_start_cells $block $record
if {$violations > 0 || $antenna_count > 0} {
    write_db $results/7_2_spare_route_faults.odb
    error "spare routing leaves $violations router violations and $antenna_count antenna violations"
}

# SAVE
write_db $results/7_2_spare_route.odb
write_def $results/7_2_spare_route.def
