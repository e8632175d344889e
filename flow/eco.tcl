set_mode func
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# CORNERS AND MODES
source [file join [file dirname [info script]] scenes.tcl]
define_scenes

# PARASITICS
# The sign-off extraction is used where it is given, one file for each
# corner. Else the routed wires are extracted here.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        set spef $spef_dir/$corner.spef
        if {![file exists $spef]} {
            error "no parasitics for $corner: $spef"
        }
        read_spef -corner $corner $spef
        read_spef -corner shift_$corner $spef
    }
} else {
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
}

read_constraints_with_tree
puts "before the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout

# SLEW TARGET
# Sign-off's maximum-RC extraction read the slews of release 2.0's first routed block
# 30 to 36% above this extraction (1.33 against 0.98 ns at the worst pin, on nets that
# detour round the crowded mouths of the east group's channels), so the round holds
# every slew to 0.7 ns of the 1.0 ns limit in this extraction. The hold margin is
# small, since these parasitics read close to sign-off's. Setup is not: on the first
# 10 ns layout sign-off read the scan inputs' long port wires and the reset's paths to
# the clock gates 0.12 ns below this extraction, and on the second compact layout a
# scan input's wire 0.21 ns below it, so setup is repaired to 0.25 ns.
set ECO_SLEW 0.7
set HOLD_MARGIN 0.05
set SETUP_MARGIN 0.25
set CAP_MARGIN 20
set ECO_ROUNDS 3
set DIODE_CELL sky130_fd_sc_hd__diode_2
set_max_transition $ECO_SLEW [current_design]
set PADDED_CELLS [concat $TIE_CELLS sky130_fd_sc_hd__and2_0]
set_placement_padding -masters $PADDED_CELLS -left 1 -right 1
set block [ord::get_db_block]
source $flow_dir/keepouts.tcl

# CONSTANT NETS
# Repair merges tie cells that stand close and buffers a tie's net as if it switched.
# The flow's timing takes the net as constant and sees no slew on it, sign-off's
# timing does: in release 5.2's second layout a tie of the register file's read data
# ran 1.3 mm through three buffers to 1.08 ns at a buffer input. Each buffer on a tie's
# net that drives a logic input is replaced by a tie cell in its place, the other
# buffers go, and no later repair merges ties again.
set_opt_config -keep_tie_cells 1
set TIE_MASTER [[ord::get_db] findMaster [lindex $TIE_CELLS 0]]

proc local_ties {block} {
    global TIE_MASTER
    set buffers {}
    set roots {}
    set replaced 0
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $TIE_MASTER} continue
        foreach output [$tie getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set tie_pin [[$output getMTerm] getName]
            set pending [list [$output getNet]]
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || ![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} continue
                    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
                    set out [$inst findITerm X]
                    lappend buffers [list $inst $tie_pin]
                    dict set roots [$tie getName] 1
                    if {[$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    foreach entry $buffers {
        lassign $entry inst tie_pin
        set net [[$inst findITerm X] getNet]
        set logic 0
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
                set logic 1
            }
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && ![regexp {__buf_[0-9]+$} $master]} {
                    set logic 1
                }
            }
        }
        set in_net [[$inst findITerm A] getNet]
        set location [$inst getLocation]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        if {$in_net ne "NULL" && [llength [$in_net getITerms]] <= 1} {
            if {[$in_net getWire] ne "NULL"} {
                odb::dbWire_destroy [$in_net getWire]
            }
            foreach iterm [$in_net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $in_net
        }
        if {$logic} {
            set tie [odb::dbInst_create $block $TIE_MASTER ${name}_tie]
            $tie setLocation [lindex $location 0] [lindex $location 1]
            $tie setPlacementStatus PLACED
            [$tie findITerm $tie_pin] connect $net
            incr replaced
        } elseif {$net ne "NULL"} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
        }
    }
    foreach name [dict keys $roots] {
        set tie [$block findInst $name]
        set used 0
        foreach output [$tie getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            foreach output [$tie getITerms] {
                set net [$output getNet]
                if {[$output isOutputSignal] && $net ne "NULL"} {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                    $output disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $tie
        }
    }
    puts "constant nets: [llength $buffers] buffers taken out, $replaced of them replaced by tie cells"
}

# Each round repairs on the present wires, routes again only the nets that changed and
# extracts them. A net that a repair buffers can still detour when it is routed, so
# the rounds go on until no pin is over the target.
proc eco_round {block round} {
    global HOLD_MARGIN SETUP_MARGIN CAP_MARGIN ECO_SLEW DIODE_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLATFORM_DIR
    set reports $::env(REPORTS_DIR)

    # Starting point
    set masters {}
    set status {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set status [$inst getName] [$inst getPlacementStatus]
    }
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }

    # Repair
    global_route -start_incremental
    if {$round == 1} {
        # An input whose net already ran into a repair buffer at the clock tree stage got
        # no buffer of its own, and a later repair took that buffer out (psel, in the
        # third run). Every input gets its own buffer back here, and every port buffer is
        # kept from repair. The outputs kept theirs.
        buffer_ports -inputs
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
            set inst [[lindex [$net getITerms] 0] getInst]
            if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
    }
    repair_design_scan_free -cap_margin $CAP_MARGIN
    if {$round == 1} {
        repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
        local_ties $block
    }

    # Only new and resized cells may move, so the rest of the routing stays.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $name
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    clear_keepouts $block
    check_placement -verbose

    # A net whose pins changed, or that reaches a new or resized cell, loses its wires
    # and is routed again.
    set touched {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set now [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now} {
            dict set touched [$net getName] 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

    # Rerouted long nets can break the antenna rule again.
    set antenna_count [check_antennas -report_file $reports/antenna_eco.rpt]
    if {$antenna_count > 0} {
        repair_antennas $DIODE_CELL -ratio_margin 30
        detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
            -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
        set antenna_count [check_antennas -report_file $reports/antenna_eco.rpt]
    }
    set violations [detailed_route_num_drvs]
    if {$violations > 0 || $antenna_count > 0} {
        write_db $::env(RESULTS_DIR)/5_eco_faults.odb
        error "ECO round $round leaves $violations router violations and $antenna_count antenna violations"
    }

    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules -for_timing
    set over [sta::max_slew_violation_count]
    puts "ECO round $round: [llength $changed] new or resized cells, [dict size $touched] nets routed again,\
        $over pins over $ECO_SLEW ns"
    return $over
}

for {set round 1} {$round <= $ECO_ROUNDS} {incr round} {
    set over [eco_round $block $round]
    if {$over == 0} break
}
if {$over > 0} {
    report_check_types -violators -max_slew > $reports/eco_slew.rpt
    error "ECO: $over pins still over $ECO_SLEW ns after $ECO_ROUNDS rounds (reports/eco_slew.rpt)"
}
puts "router violations: 0, antenna violations: 0"

# SAVE
write_db $::env(RESULTS_DIR)/5_eco.odb
write_def $::env(RESULTS_DIR)/5_eco.def

# TIMING ON EXTRACTED WIRES
puts "after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_tns -min -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/eco_limits.rpt
