# The estimate's own session: layout, parasitics, simulated activity and the
# instance table, exactly as make power-estimate reads them.
source [file join [file dirname [file normalize [info script]]] .. flow power_estimate.tcl]

set max max
set tree_pattern {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkdlybuf[a-z0-9]*|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$}
set gate_pattern {__s?dlclkp_[0-9]+$}

proc add {path value} {
    global totals
    if {[dict exists $totals {*}$path]} {
        set value [expr {[dict get $totals {*}$path] + $value}]
    }
    dict set totals {*}$path $value
}

# CLOCK NETWORK
# Each clock net with the kind of its driver (port, tree cell or clock gate),
# and each sink instance with its clock pin. Buffers and inverters pass the
# walk on at A, clock gates at CLK.
set nets {}
set sinks {}
foreach port $::env(CLOCK_PORTS) {
    set work [list [list [[$block findBTerm $port] getNet] port ""]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net kind driver
        lappend nets [list $port $net $kind $driver]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin_name [[$iterm getMTerm] getName]
            set next ""
            if {[regexp $tree_pattern $master] && $pin_name eq "A"} {
                set next tree
            } elseif {[regexp $gate_pattern $master] && $pin_name eq "CLK"} {
                set next gate
            }
            if {$next eq ""} {
                lappend sinks [list $port $inst $pin_name]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend work [list [$output getNet] $next $inst]
                }
            }
        }
    }
}

proc power_of {inst} {
    global scene
    sta::instance_power [sta::find_instance [$inst getName]] $scene
}

regexp {_([0-9])v([0-9]+)\.lib$} $SLOW_LIB -> volts hundredths
set voltage [expr {$volts + $hundredths / 100.0}]
puts "supply for the port nets: $voltage V"

# TREE CELLS, CLOCK GATES AND NETS
# A driver's switching power is shared between the net's wire and its load pins
# by their capacitance. Port nets have no driving instance in the table and are
# counted apart, as half C V^2 at the net's toggle rate.
set split [open $::env(SPLIT_FILE) w]
puts $split [join {clock group item value} \t]
set totals {}
foreach entry $nets {
    lassign $entry port net kind driver
    set sta_net [sta::find_net [$net getName]]
    set pin_cap [$sta_net pin_capacitance $scene $max]
    set wire_cap [$sta_net wire_capacitance $scene $max]
    set pin_share [expr {$pin_cap + $wire_cap > 0 ? $pin_cap / ($pin_cap + $wire_cap) : 0.0}]
    add [list $port $kind pin_cap] $pin_cap
    add [list $port $kind wire_cap] $wire_cap
    add [list $port $kind nets] 1
    if {$kind eq "port"} {
        set density 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set density [lindex [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] activity] 0]
                break
            }
        }
        set switching [expr {0.5 * ($pin_cap + $wire_cap) * $voltage * $voltage * $density}]
        set internal 0.0
        set leakage 0.0
    } else {
        lassign [power_of $driver] internal switching leakage
    }
    foreach {item value} [list internal $internal leakage $leakage \
            switching_wire [expr {$switching * (1.0 - $pin_share)}] switching_pin [expr {$switching * $pin_share}]] {
        add [list $port $kind $item] $value
    }
}

# SINKS
# Registers and banks with the simulated activity first. Then every pin of
# theirs but the clock pin is held still, each keeping its duty so that the
# state-dependent tables weigh alike, and the internal power left is the clock's.
# The duties are all read before the first pin is set, since every change of
# activity has the next read propagate the whole design again.
proc kind_of {master} {
    if {[string match sky130_sram* $master]} {
        return bank
    }
    expr {[regexp {__(s?df|s?edf|dlx|dlr|sdlx)} $master] ? "register" : "other"}
}

# A bank has two clock pins, so each instance is counted once.
set clock_pins {}
foreach entry $sinks {
    lassign $entry port inst clock_pin
    dict lappend clock_pins [$inst getName] $clock_pin
    dict set port_of [$inst getName] $port
}
set still {}
set counted {}
foreach entry $sinks {
    lassign $entry port inst clock_pin
    if {[dict exists $counted [$inst getName]]} continue
    dict set counted [$inst getName] 1
    set kind [kind_of [[$inst getMaster] getName]]
    lassign [power_of $inst] internal switching leakage
    foreach {item value} [list internal_full $internal switching_full $switching leakage $leakage] {
        add [list $port $kind $item] $value
    }
    add [list $port $kind sinks] 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in [dict get $clock_pins [$inst getName]]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0.0 $duty
}
puts "sink pins held still: [expr {[llength $still] / 2}]"
dict for {name port} $port_of {
    set inst [$block findInst $name]
    set kind [kind_of [[$inst getMaster] getName]]
    lassign [power_of $inst] internal
    add [list $port $kind internal_clock] $internal
}

dict for {port groups} $totals {
    dict for {group items} $groups {
        dict for {item value} $items {
            puts $split [join [list $port $group $item $value] \t]
        }
    }
}
close $split
puts "clock split written to $::env(SPLIT_FILE)"
