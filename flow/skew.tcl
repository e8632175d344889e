source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_procs.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# CLOCK SKEW REPAIR ON THE ROUTED BLOCK
# The parasitics are extracted with sign-off's rules at the slow corner (the
# kit's Calibre-fitted maximum rules and the cut resistances that sign-off sets),
# and the arrivals are taken as the clock check takes them, bank clock pins
# included. Each pin outside a window of SKEW_TARGET steps one tree cell on its
# path: a late pin makes a cell faster, an early pin makes one slower (a clock
# delay cell in place of a clock buffer, or a smaller buffer). Only the stepped
# cells move, and only their nets are routed again. The rounds stop when every
# pin is inside the window, or when a round widens the spread. The window lies inside the project's skew target,
# because the fill that the finish adds and the functional constraints that the
# clock check reads move the arrivals a little.
set SKEW_CLOCK clk_sample
set SKEW_TARGET [expr {[info exists ::env(SKEW_TARGET)] ? $::env(SKEW_TARGET) : 0.30}]
set SKEW_GUARD 0.15
set SKEW_ROUNDS [expr {[info exists ::env(SKEW_ROUNDS)] ? $::env(SKEW_ROUNDS) : 4}]
set DIODE_CELL sky130_fd_sc_hd__diode_2

# Steps of the tree's cells, fastest last for a late branch and slowest last for an
# early one. A step changes the master only, so the pins stay A and X or Y.
set FASTER {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
    sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12
    sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set SLOWER {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6
    sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8
}
# A stepped cell must keep the clock slew at every pin that it drives within
# 0.23 ns at ss, sign-off's 0.15 ns at typical over the largest ratio of typical
# to ss slew at the register clock pins (0.645).
set SKEW_SLEW_LIMIT 0.23

# SIGN-OFF'S EXTRACTION
# The cut resistances are put back before the database is written.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set tech [ord::get_db_tech]
set saved_cuts {}
dict for {layer ohms} $cut_resistance {
    set tech_layer [$tech findLayer $layer]
    dict set saved_cuts $layer [$tech_layer getResistance]
    $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 ss_100C_1v60
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# The extraction is written out and read back, as sign-off reads it.
proc extract_signoff_rules {} {
    global rc_rules
    extract_parasitics -ext_model_file $rc_rules
    write_spef $::env(REPORTS_DIR)/skew_ss_100C_1v60.spef
    read_spef $::env(REPORTS_DIR)/skew_ss_100C_1v60.spef
}

set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILE) {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# ARRIVALS
# Midway between early and late, as the clock check takes them. A pin reached
# through an odd number of inverters sees the rising edge as a fall, so the
# earlier of its two transitions belongs to the rising edge and the later one to
# the falling edge, which counts from the middle of the period. The macro's view
# times the bank clock pins on the falling edge, so they count that way.
proc arrival {pin edge} {
    global SKEW_CLOCK
    set times {}
    foreach transition {rise fall} {
        set early [get_property $pin arrival_min_$transition]
        set late [get_property $pin arrival_max_$transition]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            return ""
        }
        lappend times [expr {($early + $late) / 2.0}]
    }
    if {$edge eq "rise"} {
        return [tcl::mathfunc::min {*}$times]
    }
    set waveform [lmap edge_time [[get_clocks $SKEW_CLOCK] waveform] {sta::time_sta_ui $edge_time}]
    return [expr {[tcl::mathfunc::max {*}$times] - [lindex $waveform 1]}]
}

proc db_name {sta_name} {
    string map {[ \\[ ] \\]} $sta_name
}

# Register and bank clock pins of the clock, clock gates left out, as a dict of
# odb pin name and edge to arrival.
proc sink_arrivals {} {
    global SKEW_CLOCK CLOCK_GATE_MATCH
    set clock [get_clocks $SKEW_CLOCK]
    set arrivals {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            if {[string match $CLOCK_GATE_MATCH [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set value [arrival $pin $edge]
            if {$value ne ""} {
                dict set arrivals [list [db_name [get_full_name $pin]] $edge] $value
            }
        }
    }
    return $arrivals
}

# The tree cell that drives an instance pin, with its clock input, or "" at the port.
proc tree_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    return [list $inst $input]
                }
            }
        }
    }
    return ""
}

proc step_of {inst direction} {
    global FASTER SLOWER
    set steps [expr {$direction eq "faster" ? $FASTER : $SLOWER}]
    set master [[$inst getMaster] getName]
    if {[dict exists $steps $master]} {
        return [dict get $steps $master]
    }
    return ""
}

# Sinks below a tree cell's output, as odb pin names.
set TREE_CELL_PATTERN {__(buf|clkbuf|inv|clkinv|clkdlybuf4s[0-9]+|s?dlclkp)_[0-9]+$}
proc branch_sinks {inst} {
    global TREE_CELL_PATTERN
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set below [$iterm getInst]
            if {[regexp $TREE_CELL_PATTERN [[$below getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend sinks {*}[branch_sinks $below]
            } else {
                lappend sinks [$below getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

proc skew_summary {arrivals} {
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low $high [expr {$high - $low}]
}

# The window is centred between the 1st and 99th percentiles of the arrivals. A
# pin after it makes the nearest cell on its path faster, and a pin before it the
# nearest cell slower, provided the cell can step, is not fixed, and its branch
# holds no pin within SKEW_GUARD of the window's other edge.
proc choose_cells {block arrivals} {
    global SKEW_TARGET SKEW_GUARD
    set sorted [lsort -real [dict values $arrivals]]
    set count [llength $sorted]
    set centre [expr {([lindex $sorted [expr {$count / 100}]] + [lindex $sorted [expr {$count - 1 - $count / 100}]]) / 2.0}]
    set low [expr {$centre - $SKEW_TARGET / 2.0}]
    set high [expr {$centre + $SKEW_TARGET / 2.0}]
    set chosen {}
    set judged {}
    set late 0
    set early 0
    dict for {key value} $arrivals {
        set pin [lindex $key 0]
        if {$value > $high} {
            set direction faster
            incr late
        } elseif {$value < $low} {
            set direction slower
            incr early
        } else {
            continue
        }
        set iterm [$block findITerm $pin]
        while {1} {
            set driver [tree_driver $iterm]
            if {$driver eq ""} break
            lassign $driver inst input
            set name [$inst getName]
            if {[dict exists $chosen $name]} break
            if {![dict exists $judged $name,$direction]} {
                set ok [expr {[step_of $inst $direction] ne "" && [$inst getPlacementStatus] eq "PLACED"}]
                if {$ok} {
                    foreach sink [branch_sinks $inst] {
                        foreach edge {rise fall} {
                            if {![dict exists $arrivals [list $sink $edge]]} continue
                            set other [dict get $arrivals [list $sink $edge]]
                            if {($direction eq "faster" && $other < $low + $SKEW_GUARD)
                                || ($direction eq "slower" && $other > $high - $SKEW_GUARD)} {
                                set ok 0
                            }
                        }
                    }
                }
                dict set judged $name,$direction $ok
            }
            if {[dict get $judged $name,$direction]} {
                dict set chosen $name [step_of $inst $direction]
                break
            }
            set iterm $input
        }
    }
    puts [format "window %.3f to %.3f ns: %d late and %d early pins" $low $high $late $early]
    return [list [expr {$late + $early}] $chosen]
}

# Worst slew at the pins that a tree cell drives.
proc branch_slew {inst} {
    set worst 0.0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            foreach transition {rise fall} {
                set value [get_property $pin slew_max_$transition]
                if {[string is double -strict $value]} {
                    set worst [expr {max($worst, $value)}]
                }
            }
        }
    }
    return $worst
}

proc report_skew {label arrivals} {
    global block
    lassign [skew_summary $arrivals] count low high skew
    puts [format "%s: %d clock pins, %.3f to %.3f ns, skew %.3f ns" $label $count $low $high $skew]
    set sorted [lsort -real -stride 2 -index 1 $arrivals]
    set groups {}
    foreach {key value} [concat [lrange $sorted 0 19] [lrange $sorted end-19 end]] {
        set driver [tree_driver [$block findITerm [lindex $key 0]]]
        set leaf [[lindex $driver 0] getName]
        dict lappend groups $leaf $value
    }
    dict for {leaf values} $groups {
        set inst [$block findInst $leaf]
        set out [lindex [lmap i [$inst getITerms] {if {[$i isOutputSignal]} {set i} else continue}] 0]
        puts [format "  group %-45s %-26s %3d pins %.3f-%.3f fanout %d" $leaf [[$inst getMaster] getName] [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength [[$out getNet] getITerms]]]
    }
}

extract_signoff_rules
puts "before the repair, setup at ss"
report_worst_slack -max -digits 3
set arrivals [sink_arrivals]
report_skew "before" $arrivals

set PADDED_CELLS [concat $TIE_CELLS sky130_fd_sc_hd__and2_0]
set_placement_padding -masters $PADDED_CELLS -left 1 -right 1

# One round: the masters are swapped, only the swapped cells are legalized, their
# nets are routed again and the block is extracted again. The old master of each
# swap comes back, so that a round can be taken back. A swap that would break the
# slew limit is kept back, unless the round takes earlier swaps back.
proc step_cells {block chosen label {check_slew 1}} {
    global reports SKEW_SLEW_LIMIT MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIODE_CELL
    set snapshot [layout_snapshot $block]
    set record [placement_record $block]
    set undo {}
    global_route -start_incremental
    dict for {name master} $chosen {
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $master]
        set slew [branch_slew $inst]
        if {$check_slew && $slew > $SKEW_SLEW_LIMIT} {
            $inst swapMaster [[ord::get_db] findMaster $old]
            puts [format "  %s %s -> %s kept back, slew %.3f ns" $name $old $master $slew]
            continue
        }
        puts [format "  %s %s -> %s, slew %.3f ns" $name $old $master $slew]
        dict set undo $name $old
    }
    with_start_cells_locked $block $record {
        detailed_placement
    } [dict keys $undo]
    check_placement -verbose
    set changed [changed_nets $block $snapshot]
    destroy_wires $block $changed $reports/skew_nets.txt
    puts "skew $label: [llength $changed] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/skew_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
    set antenna_count [check_antennas -report_file $reports/antenna_skew.rpt]
    if {$antenna_count > 0} {
        repair_antennas $DIODE_CELL -ratio_margin 30
        detailed_route -output_drc $reports/skew_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
            -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
        set antenna_count [check_antennas -report_file $reports/antenna_skew.rpt]
    }
    set violations [detailed_route_num_drvs]
    if {$violations > 0 || $antenna_count > 0} {
        write_db $::env(RESULTS_DIR)/5_skew_faults.odb
        error "skew $label leaves $violations router violations and $antenna_count antenna violations"
    }
    extract_signoff_rules
    return $undo
}

# A round that widens the spread is taken back and ends the repair. In the
# compact outline's fourth layout a fourth round took the spread from 0.315 to
# 0.378 ns.
set resized {}
for {set round 1} {$round <= $SKEW_ROUNDS} {incr round} {
    lassign [choose_cells $block $arrivals] late chosen
    puts "skew round $round: $late pins outside the window, [dict size $chosen] cells to step"
    if {$late == 0 || [dict size $chosen] == 0} break
    set spread_before [lindex [skew_summary $arrivals] 3]
    set undo [step_cells $block $chosen "round $round"]
    set round_arrivals [sink_arrivals]
    report_skew "round $round" $round_arrivals
    set spread [lindex [skew_summary $round_arrivals] 3]
    if {$spread > $spread_before} {
        puts [format "skew round %d widened the spread from %.3f to %.3f ns and is taken back" \
            $round $spread_before $spread]
        step_cells $block $undo "round $round taken back" 0
        set arrivals [sink_arrivals]
        report_skew "round $round taken back" $arrivals
        break
    }
    set arrivals $round_arrivals
    dict for {name master} $undo {
        dict set resized $name [[[$block findInst $name] getMaster] getName]
    }
}
lassign [choose_cells $block $arrivals] outside
puts "skew repair: [dict size $resized] tree cells stepped, $outside pins left outside the window"
puts "after the repair, setup at ss"
report_worst_slack -max -digits 3
report_skew "after the repair" $arrivals

dict for {layer ohms} $saved_cuts {
    [$tech findLayer $layer] setResistance $ohms
}
write_db $::env(RESULTS_DIR)/5_skew.odb
write_def $::env(RESULTS_DIR)/5_skew.def
