set_mode func
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_procs.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

# FILL
# Metal fill and filler cells come back in the finish stage. The old fill
# would stand in the way of every new wire.
set fill_count 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fill_count
}
remove_fillers
puts "removed $fill_count fill shapes and the filler cells"

# STARTING POINT
set record [placement_record $block]
write_record $record $results/eco_start.txt
set snapshot [layout_snapshot $block]
set rerouted_file $reports/eco_edit_nets.txt
close [open $rerouted_file w]
set PADDED_CELLS [concat $TIE_CELLS sky130_fd_sc_hd__and2_0]
set_placement_padding -masters $PADDED_CELLS -left 1 -right 1

# HALOS
# The released layout has tie cells of the macros' constant pins and a few
# gates in the halos, left there by its clock-tree stage. Only these cells
# are freed and legalized outside the keep-outs. Their nets are routed again
# with the ECO's own.
set halo_cells [logic_in_keepouts $block]
if {[llength $halo_cells]} {
    with_hard_keepouts $block {
        with_start_cells_locked $block $record {
            detailed_placement
        } $halo_cells
    }
}
set stuck [logic_in_keepouts $block]
if {[llength $stuck]} {
    error "[llength $stuck] released cells still in the halos, such as [lrange $stuck 0 4]"
}
set moved [moved_cells $block $record]
set moved_record [dict filter [placement_record $block] script {name entry} {
    expr {$name in $halo_cells}
}]
write_record $moved_record $results/eco_moved.txt
set record [dict merge $record $moved_record]
set channel [open $reports/eco_moved_cells.txt w]
puts $channel [join [moved_table $moved] \n]
close $channel
puts "halos: [llength $moved] released cells moved out"
puts [join [moved_table $moved] \n]

# CONES
# The cone file lists new flops, cone leaves, cone cells and the registers
# whose D pins move to a new cone.
set flops {}
set leaves {}
set cells {}
set roots {}
set channel [open $::env(ECO_CONES)]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        flop {lappend flops [lrange $fields 1 end]}
        leaf {lappend leaves [lrange $fields 1 end]}
        cell {lappend cells [lrange $fields 1 end]}
        root {lappend roots [lrange $fields 1 end]}
        default {error "unparsed line in $::env(ECO_CONES): $line"}
    }
}
close $channel
puts "cones: [llength $flops] new flops, [llength $leaves] leaves, [llength $cells] cells,\
    [llength $roots] registers"

global_route -start_incremental

# CHANGED REGISTERS
set missing {}
foreach root $roots {
    set name [lindex $root 0]
    set is_new [expr {[lsearch -exact -index 0 $flops $name] >= 0}]
    set inst [$block findInst $name]
    if {$is_new && $inst ne "NULL"} {
        error "new register $name is already in the layout"
    }
    if {!$is_new && $inst eq "NULL"} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "changed registers not found in the layout: [join $missing {, }]"
}

# NEW FLOPS
# Each new flop becomes the scan flop of its kind.
set new_cells {}
foreach flop $flops {
    lassign $flop name plain_master reset_pin
    if {![regexp $SCAN_FLOP_PATTERN $plain_master]} {
        error "no scan flop for $plain_master of $name"
    }
    set scan_master [$db findMaster [regsub $SCAN_FLOP_PATTERN $plain_master $SCAN_FLOP_REPLACEMENT]]
    set inst [odb::dbInst_create $block $scan_master $name]
    lappend new_cells $inst
}

# LEAVES
# A leaf is the output of a register, clock gate or macro, found by name, or
# an input port, taken after its input buffer.
proc leaf_net {block kind where eco_name} {
    lassign $where name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "cone leaf: no input port $name"
        }
        set loads [lmap iterm [[$bterm getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1
            || ![get_property [lindex [get_lib_cells [[[[lindex $loads 0] getInst] getMaster] getName]] 0] is_buffer]} {
            error "cone leaf: input port $name does not drive one input buffer"
        }
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
        error "cone leaf: input buffer of $name drives nothing"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cone leaf: no $kind $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cone leaf: $name has no pin $pin"
    }
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $eco_name]
    }
    return [$iterm getNet]
}

set nets {}
foreach leaf $leaves {
    set eco_name [lindex $leaf 0]
    dict set nets $eco_name [leaf_net $block [lindex $leaf 1] [lrange $leaf 2 end] $eco_name]
}

proc cone_net {block eco_name} {
    upvar nets nets
    if {![dict exists $nets $eco_name]} {
        dict set nets $eco_name [odb::dbNet_create $block $eco_name]
    }
    return [dict get $nets $eco_name]
}

# CONE CELLS
foreach cell $cells {
    set pins [lassign $cell name master_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin eco_name} $pins {
        [$inst findITerm $pin] connect [cone_net $block $eco_name]
    }
    lappend new_cells $inst
}

# D PINS
set dead_nets {}
foreach root $roots {
    lassign $root name pin eco_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend dead_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [cone_net $block $eco_name]
}

# DEAD LOGIC
# Gates whose outputs reach nothing are removed, and then their drivers in
# turn. Registers, clock cells, ties, taps, fillers and macros stay. Antenna
# diodes go with their net.
proc is_load {iterm} {
    return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"}]
}

proc removable {inst} {
    global TIE_CELLS
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$master getName] in $TIE_CELLS} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                return 0
            }
            foreach load [$net getITerms] {
                if {[is_load $load]} {
                    return 0
                }
            }
        }
    }
    return 1
}

set removed {}
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![removable $driver]} continue
    lappend removed [$driver getName]
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            lappend dead_nets $pin_net
        } else {
            foreach diode [$pin_net getITerms] {
                lappend removed [[$diode getInst] getName]
                odb::dbInst_destroy [$diode getInst]
            }
        }
        if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
            set dead_nets [lmap other $dead_nets {
                if {$other eq $pin_net} continue
                set other
            }]
            odb::dbNet_destroy $pin_net
        }
    }
    odb::dbInst_destroy $driver
}
set channel [open $reports/eco_removed_cells.txt w]
puts $channel [join $removed \n]
close $channel
puts "removed [llength $removed] cells without loads"

# FIRST PLACES
# New cells go to the mean place of the cells they connect to, found by
# repeated averaging while the released cells stay where they are. Nets of
# the clock, reset and scan enable are left out, since their loads lie far
# apart.
set SPREAD_NET_PINS 12
set SPREAD_ROUNDS 50

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

proc spread {new_cells start} {
    global SPREAD_NET_PINS SPREAD_ROUNDS
    set positions {}
    foreach inst $new_cells {
        dict set positions [$inst getName] $start
    }
    for {set round 0} {$round < $SPREAD_ROUNDS} {incr round} {
        set next {}
        foreach inst $new_cells {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $SPREAD_NET_PINS} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[dict exists $positions [$other_inst getName]]} {
                        lappend points [dict get $positions [$other_inst getName]]
                    } elseif {[$other_inst isPlaced]} {
                        lappend points [centre $other_inst]
                    }
                }
            }
            dict set next [$inst getName] [expr {[llength $points] ? [mean $points] : $start}]
        }
        set positions $next
    }
    return $positions
}

set neighbours {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $SPREAD_NET_PINS} continue
        foreach other [$net getITerms] {
            if {[[$other getInst] isPlaced]} {
                lappend neighbours [centre [$other getInst]]
            }
        }
    }
}
if {![llength $neighbours]} {
    error "the new cells connect to no placed cell"
}
set positions [spread $new_cells [mean $neighbours]]

# CLOCK, RESET AND SCAN OF THE NEW FLOPS
# They take clock leaf, reset net and scan enable from one existing flop of
# the same clock and reset, the anchor, and follow it on its scan chain. The
# anchor is the one nearest to the first places of the new flops, and never
# the first stage of a synchronizer, which must drive nothing more.
proc scan_successor {inst} {
    upvar SCAN_DATA_PIN scan_pin SCAN_FLOP_MATCH scan_match
    set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne $scan_pin
            || ![string match $scan_match [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

set anchor NULL
if {[llength $flops]} {
    set siblings [lrange [lindex $flops 0] 3 end]
    foreach flop [lrange $flops 1 end] {
        set siblings [lmap name $siblings {
            if {[lsearch -exact [lrange $flop 3 end] $name] < 0} continue
            set name
        }]
    }
    lassign [mean [lmap flop $flops {dict get $positions [lindex $flop 0]}]] target_x target_y
    set best ""
    foreach name [lsort $siblings] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [regexp $SCAN_SYNC_FIRST_STAGE $name] || [scan_successor $inst] eq "NULL"} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set anchor $inst
        }
    }
    if {$anchor eq "NULL"} {
        error "no flop of the same clock and reset with a scan successor for the new flops"
    }
}

if {$anchor ne "NULL"} {
    set reset_pin [lindex $flops 0 2]
    set successor [scan_successor $anchor]
    set previous [[$anchor findITerm Q] getNet]
    foreach flop $flops {
        set inst [$block findInst [lindex $flop 0]]
        foreach pin [list CLK $reset_pin $SCAN_ENABLE_PIN] {
            [$inst findITerm $pin] connect [[$anchor findITerm $pin] getNet]
        }
        [$inst findITerm $SCAN_DATA_PIN] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "eco_scan_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
        }
        set previous [$q getNet]
    }
    $successor disconnect
    $successor connect $previous

    # The chain is walked back to its scan input to name it in the log.
    set net [[$anchor findITerm $SCAN_DATA_PIN] getNet]
    set steps 0
    while {[llength [$net getBTerms]] == 0} {
        if {[incr steps] > [llength [$block getInsts]]} {
            error "scan chain through [$anchor getName] loops"
        }
        set driver [lindex [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        if {$driver eq ""} {
            error "scan chain through [$anchor getName] has an undriven link"
        }
        set inst [$driver getInst]
        foreach input [list $SCAN_DATA_PIN D A] {
            if {[$inst findITerm $input] ne "NULL"} break
        }
        set net [[$inst findITerm $input] getNet]
    }
    set chain_port [[lindex [$net getBTerms] 0] getName]
    puts "scan: [llength $flops] new flops after [$anchor getName] (clock\
        [[[$anchor findITerm CLK] getNet] getName]), before [[$successor getInst] getName],\
        on the chain from $chain_port, $steps flops in"
}

# PLACEMENT
# The places are found again with the scan links in, and then legalized
# outside the keep-outs.
if {$anchor ne "NULL"} {
    set positions [spread $new_cells [centre $anchor]]
}
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
with_hard_keepouts $block {
    with_start_cells_locked $block $record {
        detailed_placement
    }
}
check_placement -verbose
set stray [logic_in_keepouts $block]
if {[llength $stray]} {
    error "[llength $stray] new cells placed in the halos, such as [lrange $stray 0 4]"
}

# ROUTING
set touched [changed_nets $block $snapshot]
destroy_wires $block $touched $rerouted_file
puts "ECO: [llength $new_cells] new cells, [llength $removed] removed, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_edit_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
name_new_objects $block $record $snapshot
puts "router violations: [detailed_route_num_drvs]"

# SAVE
write_db $results/6_1_eco_edit.odb
