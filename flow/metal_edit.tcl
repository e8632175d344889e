source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_procs.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set rerouted_file $reports/metal_nets.txt
close [open $rerouted_file w]

# STARTING POINT
# Every cell, fillers and spares included, is recorded with its master,
# place and orientation, and must be exactly so at the end.
proc cell_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}

set start_cells [cell_record $block]
set snapshot [layout_snapshot $block]

# Every cell is locked while the stage runs and gets its status back before the
# database is written, so that the DEF shows the placement as released.
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}

# METAL FILL
# The finish stage puts it back. The old fill would stand in the way of
# the new wires.
set fill_count 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_count
}
puts "removed $fill_count fill shapes"

# MAP
set nets {}
set spares {}
set roots {}
set channel [open $::env(METAL_MAP)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line " "]
    switch [lindex $fields 0] {
        anchor - gate - flop - estimate {}
        net {dict set nets [lindex $fields 1] [lrange $fields 2 end]}
        spare {lappend spares [lrange $fields 1 end]}
        root {lappend roots [lrange $fields 1 end]}
        default {error "unparsed line in $::env(METAL_MAP): $line"}
    }
}
close $channel
if {![llength $spares]} {
    error "the map uses no spare"
}

proc pin_net {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "map: no pin $name/$pin"
    }
    return [[$inst findITerm $pin] getNet]
}

# Nets of the map are found in the layout, or made for the fix.
proc map_net {block name} {
    upvar nets nets created created
    if {![dict exists $nets $name]} {
        error "map: net $name is not described"
    }
    set kind [dict get $nets $name]
    switch -glob -- [lindex $kind 0] {
        leaf {
            lassign $kind - leaf_kind where pin
            if {$leaf_kind eq "net"} {
                set net [$block findNet $where]
            } elseif {$leaf_kind eq "register"} {
                set net [pin_net $block $where $pin]
            } else {
                error "map: leaf kind $leaf_kind of $name is not handled"
            }
            if {$net eq "NULL"} {
                error "map: leaf $name has no net in the layout"
            }
            return $net
        }
        tie {
            lassign $kind - tie level
            set iterm [[$block findInst $tie] findITerm $level]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block $name]
            }
            return [$iterm getNet]
        }
        pin {
            set net [pin_net $block [lindex $kind 1] [lindex $kind 2]]
            if {$net eq "NULL"} {
                error "map: pin [lrange $kind 1 2] is on no net"
            }
            return $net
        }
        default {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
                lappend created $name
            } elseif {$name ni $created} {
                error "map: new net $name is already in the layout"
            }
            return $net
        }
    }
}

global_route -start_incremental

# SPARES
# A spare must still be unused: its inputs on its cluster's tie net and
# its outputs open.
set created {}
set used {}
foreach entry $spares {
    set connections [lassign $entry item name kind master distance]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "spare $name is not a $master in the layout"
    }
    regexp {^(spare_c[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "spare $name is already in use: [[$iterm getMTerm] getName] drives [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_lo")} {
            error "spare $name is already in use: [[$iterm getMTerm] getName] is off its tie net"
        }
    }
    foreach connection $connections {
        lassign [split $connection =] pin net_name
        set iterm [$inst findITerm $pin]
        set net [map_net $block $net_name]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    lappend used $name
}
puts "spares used: [llength $used]"

# MOVED LOADS
set old_nets {}
foreach root $roots {
    lassign $root name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        $iterm disconnect
    }
    $iterm connect [map_net $block $net_name]
    puts "moved: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# REPLACED CELLS
# A net left without loads loses its driver, whose output is left open. The
# cell stays in place with its inputs on their driven nets.
set replaced {}
foreach net $old_nets {
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        lappend replaced "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        $iterm disconnect
    }
    odb::dbNet_destroy $net
}
set channel [open $reports/metal_replaced.txt w]
puts $channel [join $replaced \n]
close $channel
puts "replaced cells: [llength $replaced]"

# SCAN
# A spare flop joins the chain after the nearest flop on its clock net,
# with that flop's scan enable, so that the chain stays in one clock.
proc scan_successor {inst} {
    global SCAN_DATA_PIN SCAN_FLOP_MATCH
    set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne $SCAN_DATA_PIN
            || ![string match $SCAN_FLOP_MATCH [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set stitched {}
foreach name $used {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} continue
    set clock [[$inst findITerm CLK] getNet]
    lassign [centre $inst] x y
    set anchor NULL
    set best ""
    foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [[$iterm getMTerm] getName] ne "CLK"
            || ![string match $SCAN_FLOP_MATCH [[$other getMaster] getName]]
            || [regexp $SCAN_SYNC_FIRST_STAGE [$other getName]] || [scan_successor $other] eq "NULL"} continue
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set anchor $other
        }
    }
    if {$anchor eq "NULL"} {
        error "no scan flop with a successor on the clock net of $name"
    }
    set successor [scan_successor $anchor]
    foreach {pin net} [list $SCAN_DATA_PIN [[$anchor findITerm Q] getNet] \
                           $SCAN_ENABLE_PIN [[$anchor findITerm $SCAN_ENABLE_PIN] getNet]] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    lappend stitched [list $name [$anchor getName] [[$successor getInst] getName]]
    puts "scan: $name after [$anchor getName], before [[$successor getInst] getName], on clock net [$clock getName]"
}
set channel [open $reports/metal_scan.txt w]
foreach entry $stitched {
    puts $channel [join $entry " "]
}
close $channel

# ROUTING
# Only nets whose pins changed lose their wires. The router works on
# met1 to met4 and may move neighbouring wires, which the summary lists.
set touched [changed_nets $block $snapshot]
destroy_wires $block $touched $rerouted_file
puts "metal fix: [llength $used] spares, [llength $replaced] replaced cells, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/metal_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# ANTENNAS
# A diode would be a new cell, so a violation is repaired by routing alone: the
# changed nets are routed again with the global router's jumpers, which lift a long
# run to the layer above. A violation that is left stops the stage.
set antenna_count [check_antennas -report_file $reports/antenna_metal.rpt]
for {set pass 1} {$antenna_count > 0 && $pass <= 3} {incr pass} {
    puts "antenna violations: $antenna_count, routing again with jumpers (pass $pass)"
    global_route -start_incremental
    destroy_wires $block $touched $rerouted_file
    global_route -end_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
    detailed_route -output_drc $reports/metal_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
    set antenna_count [check_antennas -report_file $reports/antenna_metal.rpt]
}
set violations [detailed_route_num_drvs]
puts "router violations: $violations, antenna violations: $antenna_count"

# STATUS
dict for {name entry} $start_cells {
    [$block findInst $name] setPlacementStatus [lindex $entry 4]
}

# CHECKS
set changed {}
dict for {name entry} [cell_record $block] {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $entry} {
        lappend changed $name
    }
}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "[llength $changed] cells added, removed, moved, resized or unlocked, such as [lrange $changed 0 4]"
}
puts "cells: all [dict size $start_cells] as in release 1.2"
if {$violations > 0 || $antenna_count > 0} {
    write_db $results/8_1_metal_edit_faults.odb
    error "the metal fix leaves $violations router violations and $antenna_count antenna violations"
}

# SAVE
write_db $results/8_1_metal_edit.odb
write_def $results/8_1_metal_edit.def
