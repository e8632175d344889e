source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $::env(MACRO_TCL)
set corner $::env(CORNER)
set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk_sample"}]

# DESIGN
# The estimate prices the tree's wires by the clock layers, as the tree stage does.
read_db $::env(LOAD_DB)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]

# LIBRARIES AND CONSTRAINTS
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $store_lib
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    source $PLATFORM_DIR/setRC.tcl
    set_layer_rc -layer met4 -capacitance $CLOCK_MET4_CAPACITANCE
    estimate_parasitics -placement
}

# ARRIVALS
# Every pin is taken midway between early and late, as the clock check takes it.
proc midway {pin transition} {
    set early [get_property $pin arrival_min_$transition]
    set late [get_property $pin arrival_max_$transition]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc flip {transition} {
    expr {$transition eq "rise" ? "fall" : "rise"}
}

# The path back from a sink to the clock port, as a list of odb pin and transition,
# sink first. Inverters of the tree flip the transition.
proc path_to_port {iterm transition} {
    set path {}
    while {1} {
        lappend path [list $iterm $transition]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return $path
        }
        lappend path [list $driver $transition]
        set inst [$driver getInst]
        if {[regexp {__(clk)?inv_|bufinv} [[$inst getMaster] getName]]} {
            set transition [flip $transition]
        }
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            error "no clock input on [$inst getName]"
        }
        set iterm $input
    }
}

# SINKS
# One line for each register and bank clock pin: its arrival as the clock check
# takes it, then every pin of its path from the port with cell, net and arrival.
# A fall-clocked pin counts from the falling edge.
set clock [get_clocks $clock_name]
set half_period [sta::time_sta_ui [lindex [$clock waveform] 1]]
set channel [open $::env(PATHS_FILE) w]
set sinks 0
foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        if {[string match $CLOCK_GATE_MATCH [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set rise [midway $pin rise]
        set fall [midway $pin fall]
        if {$rise eq "" || $fall eq ""} continue
        if {$edge eq "rise"} {
            set transition [expr {$rise <= $fall ? "rise" : "fall"}]
            set arrival [expr {min($rise, $fall)}]
        } else {
            set transition [expr {$rise >= $fall ? "rise" : "fall"}]
            set arrival [expr {max($rise, $fall) - $half_period}]
        }
        set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
        set path [lreverse [path_to_port [$block findITerm $name] $transition]]
        set offset [expr {[lindex $path 0 1] eq "fall" ? $half_period : 0.0}]
        set fields {}
        foreach step $path {
            lassign $step iterm step_transition
            set inst [$iterm getInst]
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            set time [midway [get_pins $pin_name] $step_transition]
            lappend fields [join [list $pin_name [[$inst getMaster] getName] [[$iterm getNet] getName] \
                [format %.4f [expr {$time - $offset}]]] |]
        }
        puts $channel [join [list $name $edge [format %.4f $arrival] {*}$fields] \t]
        incr sinks
    }
}
close $channel
puts "clock paths: $sinks sinks of $clock_name at $corner in $::env(PATHS_FILE)"
