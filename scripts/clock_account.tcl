source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $::env(MACRO_TCL)
set bank_master $store_macro            ;# the SDC reuses the name store_macro
set corner $::env(CORNER)
set stage $::env(STAGE)

# DESIGN
read_db $::env(LOAD_DB)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# LIBRARIES AND CONSTRAINTS
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $store_lib
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed stage is extracted as sign-off extracts it: the kit's Calibre-fitted
# rules (max at ss, min at ff) with the cut resistances put in by hand, since
# the rules hold none. The extraction is written out and read back.
if {$::env(PARASITICS) eq "extract"} {
    set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
    dict for {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(SPEF_OUT)
    read_spef $::env(SPEF_OUT)
    set parasitics "extracted with [file tail $::env(RC_RULES)]"
} else {
    source $PLATFORM_DIR/setRC.tcl
    set_layer_rc -layer met4 -capacitance $CLOCK_MET4_CAPACITANCE
    estimate_parasitics -placement
    set parasitics "estimated from the placement, met4 at $CLOCK_MET4_CAPACITANCE pF/um"
}
puts "stage $stage, corner $corner, parasitics $parasitics"

# CELL CLASSES
set tree_pattern {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkdlybuf[a-z0-9]*|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$}
set gate_pattern {__s?dlclkp_[0-9]+$}

proc pin_xy {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# CLOCK ARRIVAL
# Midway between early and late, as the clock check takes it. A pin behind an
# odd number of inverters sees the rising edge as a fall, so the earlier of its
# two transitions belongs to the rising edge and the later one to the falling
# edge, which counts from the middle of the period.
proc arrival {pin clock edge} {
    set waveform [lmap edge_time [$clock waveform] {sta::time_sta_ui $edge_time}]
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
        set value [expr {[tcl::mathfunc::min {*}$times] - [lindex $waveform 0]}]
    } else {
        set value [expr {[tcl::mathfunc::max {*}$times] - [lindex $waveform 1]}]
    }
    if {$value < 0 || $value >= [lindex $waveform 1] - [lindex $waveform 0]} {
        return ""
    }
    format %.4f $value
}

proc slew_of {pin} {
    set value [get_property $pin slew_max]
    expr {[string is double -strict $value] ? [format %.4f $value] : "-"}
}

# WIRE BY LAYER
# Segment lengths from the routed wire, between successive points of a path.
# Vias and patches add no length.
proc wire_by_layer {net} {
    global dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [[$decoder getLayer] getName] $length
            }
            set last $point
        }
    }
    dict map {layer length} $lengths {format %.2f [expr {double($length) / $dbu}]}
}

# CLOCK NETWORK
# From each clock port through buffers, inverters and clock gates. A cell's level
# counts the tree cells from the port down to it, itself included, and a sink's
# depth counts the tree cells above it. Each sink and cell keeps the nearest
# clock gate above it.
set out [open $::env(OUT_FILE) w]
puts $out [join [list meta $stage $corner $parasitics] \t]
set die [$block getDieArea]
puts $out [join [list die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \t]

# KEEP-OUTS AND BANKS
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out [join [list keepout [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    puts $out [join [list macro [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port_name [get_name [lindex [get_property $clock sources] 0]]
    set bterm [$block findBTerm $port_name]
    set box [$bterm getBBox]
    puts $out [join [list port $clock_name $port_name \
        [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] \t]

    set edge_of {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            dict set edge_of [get_full_name $pin] $edge
        }
    }

    set work [list [list [$bterm getNet] 0 - -]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net depth gate driver
        set route [wire_by_layer $net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            set name [$inst getName]
            lassign [pin_xy $iterm] x y
            if {[regexp $tree_pattern $master] && $pin_name eq "A"} {
                set below [output_net $inst]
                set fanout 0
                if {$below ne ""} {
                    foreach other [$below getITerms] {
                        if {[$other isInputSignal]} { incr fanout }
                    }
                    lappend work [list $below [expr {$depth + 1}] $gate $name]
                }
                puts $out [join [list cell $clock_name $name $master [expr {$depth + 1}] $fanout $x $y $gate $driver \
                    [slew_of [get_pins $name/$pin_name]]] \t]
                continue
            }
            set sta_pin [get_pins $name/$pin_name]
            if {[regexp $gate_pattern $master] && $pin_name eq "CLK"} {
                set below [output_net $inst]
                set fanout 0
                if {$below ne ""} {
                    foreach other [$below getITerms] {
                        if {[$other isInputSignal]} { incr fanout }
                    }
                    lappend work [list $below [expr {$depth + 1}] $name $name]
                }
                set value [arrival $sta_pin $clock rise]
                puts $out [join [list gate $clock_name $name $master [expr {$depth + 1}] $fanout $x $y $gate \
                    [expr {$value eq "" ? "-" : $value}] $driver [slew_of $sta_pin]] \t]
                continue
            }
            if {$master eq $bank_master} {
                set kind bank
                set edge rise
            } elseif {[dict exists $edge_of [get_full_name $sta_pin]]} {
                set kind register
                set edge [dict get $edge_of [get_full_name $sta_pin]]
            } else {
                set kind other
                set edge rise
            }
            set value [arrival $sta_pin $clock $edge]
            puts $out [join [list sink $clock_name $name/$pin_name $master $kind $depth $x $y $gate $edge \
                [expr {$value eq "" ? "-" : $value}] $driver [slew_of $sta_pin]] \t]
        }
        puts $out [join [list net $clock_name [$net getName] $driver $depth $loads {*}$route] \t]
    }
}
close $out
puts "clock account written to $::env(OUT_FILE)"
