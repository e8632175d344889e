source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(MACRO_TCL)
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $store_lef
read_def $::env(DEF_FILE)

# The bank clock pins are listed before the SDC is read, since it reuses the name store_macro.
set block [ord::get_db_block]
set bank_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $store_macro} {
        lappend bank_clock_pins [$inst getName]/clk0 [$inst getName]/clk1
    }
}

# LIMITS
set corner $::env(CORNER)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.5}]
set tree_cell_pattern {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkdlybuf[a-z0-9]*|dlygate[a-z0-9]*|s?dlclkp)_[0-9]+$}

set passed 0
set failed 0
proc verdict {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

# LIBRARIES AND CONSTRAINTS
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $store_lib
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted, $::env(SPEF_FILE)"
} else {
    source $PLATFORM_DIR/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "corner $corner, parasitics $parasitics"

# CLOCK ARRIVAL
# Each arrival is taken midway between early and late, which takes out the
# derates of the constraints. A pin reached through an odd number of inverters
# sees the clock's rising edge as a fall, so the earlier of the two pin
# transitions belongs to the rising edge and the later one to the falling edge.
proc latency {pin clock edge} {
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
        set value [expr {min([lindex $times 0], [lindex $times 1]) - [lindex $waveform 0]}]
    } else {
        set value [expr {max([lindex $times 0], [lindex $times 1]) - [lindex $waveform 1]}]
    }
    if {$value < 0 || $value >= [lindex $waveform 1] - [lindex $waveform 0]} {
        return ""
    }
    return $value
}

proc clocked_by {pin clock} {
    expr {[get_name $clock] in [lmap found [get_property $pin clocks] {get_name $found}]}
}

proc summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return [list 0 0 0 0 0]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $count $low $high [expr {[tcl::mathop::+ {*}$values] / $count}] [expr {$high - $low}]
}

proc is_clock_gate {pin} {
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            return 1
        }
    }
    return 0
}

# CLOCK TREE
# Buffers, inverters and clock gates reached from the clock port, and any sink
# left on the port's own net.
proc tree_of {port_name} {
    global block tree_cell_pattern
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list 0 0 {}]
    }
    set root [$bterm getNet]
    set cells 0
    set depth 0
    set on_root {}
    set level [list $root]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp $tree_cell_pattern [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ni {A CLK}} {
                    if {$net eq $root} {
                        lappend on_root [$inst getName]/[[$iterm getMTerm] getName]
                    }
                    continue
                }
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    list $cells $depth $on_root
}

# REPORT BY CLOCK
set lines [list [format "%-11s %-9s %6s %8s %8s %8s %8s" clock sinks count "min ns" "max ns" "mean ns" "skew ns"]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_name [lindex [get_property $clock sources] 0]]

    lassign [tree_of $port] tree_cells depth on_root
    verdict tree:$name [expr {[get_property $clock is_propagated] && $tree_cells > 0 && [llength $on_root] == 0}] \
        "$tree_cells tree cells over $depth levels from port $port, sinks on the port net: [expr {[llength $on_root] ? [lrange $on_root 0 4] : {none}}]"

    set registers {}
    set gates 0
    set unclocked {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            if {[is_clock_gate $pin]} {
                incr gates
                continue
            }
            set value [latency $pin $clock $edge]
            if {$value eq ""} {
                lappend unclocked [get_full_name $pin]
            } else {
                lappend registers $value
            }
        }
    }
    lassign [summary $registers] count low high mean skew
    lappend lines [format "%-11s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $name registers $count $low $high $mean $skew]
    verdict arrival:$name [expr {$count > 0 && [llength $unclocked] == 0}] \
        "$count register clock pins timed, $gates clock gates left out, without arrival: [expr {[llength $unclocked] ? [lrange $unclocked 0 4] : {none}}]"
    verdict skew:$name [expr {$count > 0 && $skew <= $skew_limit}] \
        [format "%.3f ns over the register clock pins (target %.3f ns)" $skew $skew_limit]

    # Bank clock pins of this clock, each fed by a tree cell.
    set banks {}
    set off_tree {}
    foreach pin_name $bank_clock_pins {
        set pin [get_pins $pin_name]
        if {![clocked_by $pin $clock]} continue
        set iterm [$block findITerm $pin_name]
        set driver ""
        if {[$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getMaster]
                }
            }
        }
        set value [latency $pin $clock rise]
        if {$driver eq "" || ![regexp $tree_cell_pattern [$driver getName]] || $value eq ""} {
            lappend off_tree $pin_name
        } else {
            lappend banks $value
        }
    }
    if {[llength $banks] || [llength $off_tree]} {
        lassign [summary $banks] count low high mean skew
        lappend lines [format "%-11s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $name banks $count $low $high $mean $skew]
        verdict banks:$name [expr {[llength $off_tree] == 0}] \
            "[llength $banks] bank clock pins on the tree, off it: [expr {[llength $off_tree] ? $off_tree : {none}}]"
    }
}

# Every bank clock pin must belong to some clock.
set unclaimed {}
foreach pin_name $bank_clock_pins {
    if {[llength [get_property [get_pins $pin_name] clocks]] == 0} {
        lappend unclaimed $pin_name
    }
}
verdict banks [expr {[llength $bank_clock_pins] == 16 && [llength $unclaimed] == 0}] \
    "[llength $bank_clock_pins] bank clock pins, without a clock: [expr {[llength $unclaimed] ? $unclaimed : {none}}]"

# GATED GROUPS
# Every clock gate with the sinks below it, through tree cells: the insertion delay at
# the gate's clock pin, and the range and skew of its sinks' arrivals. A gate with no
# sink, or a sink without an arrival, fails.
proc sinks_below {net} {
    global tree_cell_pattern
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp $tree_cell_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[sinks_below [$output getNet]]
                }
            }
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

set gate_lines [list [format "%-60s %6s %8s %8s %8s %8s" gate sinks "gate ns" "min ns" "max ns" "skew ns"]]
set kinds {}
set empty {}
set untimed {}
foreach inst [$block getInsts] {
    if {![string match $CLOCK_GATE_MATCH [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    set name [$inst getName]
    if {[$gclk getNet] eq "NULL"} {
        lappend empty $name
        continue
    }
    set clock_pin [get_pins $name/CLK]
    set clocks [get_property $clock_pin clocks]
    if {![llength $clocks]} {
        lappend untimed $name/CLK
        continue
    }
    set clock [lindex $clocks 0]
    set gate_latency [latency $clock_pin $clock rise]
    set values {}
    foreach sink [sinks_below [$gclk getNet]] {
        set value [latency [get_pins $sink] $clock rise]
        if {$value eq ""} {
            lappend untimed $sink
        } else {
            lappend values $value
        }
    }
    if {![llength $values]} {
        lappend empty $name
        continue
    }
    lassign [summary $values] count low high mean skew
    lappend gate_lines [format "%-60s %6d %8.3f %8.3f %8.3f %8.3f" $name $count \
        [expr {$gate_latency eq "" ? -1 : $gate_latency}] $low $high $skew]
    regsub -all {\[[0-9]+\]|[0-9]+} [string map {\\ {}} $name] {N} kind
    dict lappend kinds $kind [list $count $low $high $skew]
}
set kind_lines [list [format "%-60s %5s %6s %8s %8s %8s" "gated group" gates sinks "min ns" "max ns" "max skew"]]
dict for {kind entries} $kinds {
    set sinks [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    set low [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set high [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set skew [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]
    lappend kind_lines [format "%-60s %5d %6d %8.3f %8.3f %8.3f" $kind [llength $entries] $sinks $low $high $skew]
}
verdict gated [expr {[dict size $kinds] > 0 && [llength $empty] == 0 && [llength $untimed] == 0}] \
    "[tcl::mathop::+ {*}[lmap {kind entries} $kinds {llength $entries}]] clock gates with sinks, without sinks: [expr {[llength $empty] ? [lrange $empty 0 4] : {none}}], sinks without arrival: [expr {[llength $untimed] ? [lrange $untimed 0 4] : {none}}]"
if {[info exists ::env(GATE_REPORT)] && $::env(GATE_REPORT) ne ""} {
    set channel [open $::env(GATE_REPORT) w]
    puts $channel [join $gate_lines \n]
    close $channel
}

# SUMMARY
puts [join $lines \n]
puts [join $kind_lines \n]
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
