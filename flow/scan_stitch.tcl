set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its clock pin
# through buffers, inverters and clock gates.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match $SCAN_FLOP_MATCH [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [clock_root $clock_net]
    if {$domain eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $x $y]
}

set domain_sizes {}
foreach flop $flops {
    dict incr domain_sizes [lindex $flop 1]
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_sizes] 0]
puts "scan: [llength $flops] flops, domains $domain_sizes"

# CHAIN MEMBERSHIP
# The main domain is cut into strips of equal count from west to east. Each
# other domain joins the strip nearest its centre, behind a lockup latch, and
# that strip takes fewer main-domain flops so that the chains stay even.
set main_flops [lsort -integer -index 2 [lmap flop $flops {
    if {[lindex $flop 1] ne $main_domain} continue
    set flop
}]]
set total [llength $flops]
set chain_length [expr {int(ceil($total / double($SCAN_CHAINS)))}]
set strip_bounds {}
for {set chain 0} {$chain <= $SCAN_CHAINS} {incr chain} {
    set index [expr {min([llength $main_flops] - 1, $chain * [llength $main_flops] / $SCAN_CHAINS)}]
    lappend strip_bounds [lindex $main_flops $index 2]
}

set extra_domains {}
set extra_count [lrepeat $SCAN_CHAINS 0]
foreach {domain size} $domain_sizes {
    if {$domain eq $main_domain} continue
    set members [lmap flop $flops {
        if {[lindex $flop 1] ne $domain} continue
        set flop
    }]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / double($size)}]
    set chain 0
    while {$chain < $SCAN_CHAINS - 1 && $centre_x > [lindex $strip_bounds [expr {$chain + 1}]]} {
        incr chain
    }
    dict lappend extra_domains $chain [list $domain $members]
    lset extra_count $chain [expr {[lindex $extra_count $chain] + $size}]
}

set wanted [lmap extra $extra_count {expr {max(0, $chain_length - $extra)}}]
set surplus [expr {[tcl::mathop::+ {*}$wanted] - [llength $main_flops]}]
set chains {}
set start 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set cut [expr {min([lindex $wanted $chain], int(ceil($surplus / double($SCAN_CHAINS - $chain))))}]
    set surplus [expr {$surplus - $cut}]
    set count [expr {[lindex $wanted $chain] - $cut}]
    lappend chains [list [list $main_domain [lrange $main_flops $start [expr {$start + $count - 1}]]]]
    incr start $count
}
if {$start != [llength $main_flops]} {
    error "scan: $start of [llength $main_flops] flops given to chains"
}
foreach {chain groups} $extra_domains {
    lset chains $chain [concat [lindex $chains $chain] $groups]
}

# ORDER INSIDE A CHAIN
# Flops are taken row band by row band from south to north, turning at the
# end of each band, so that every scan wire stays short.
proc serpentine {members band} {
    set rows {}
    foreach flop $members {
        dict lappend rows [expr {int([lindex $flop 3] / $band)}] $flop
    }
    set ordered {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 2 [dict get $rows $row]]
        if {!$forward} {
            set line [lreverse $line]
        }
        lappend ordered {*}$line
        set forward [expr {!$forward}]
    }
    return $ordered
}

# No chain or clock segment ends on the first stage of a synchronizer, where
# the scan output or lockup latch would add a load to a crossing.
proc keep_sync_off_end {ordered pattern} {
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $ordered $index 0] getName]
        if {![regexp $pattern $name]} {
            set last [lindex $ordered $index]
            return [concat [lreplace $ordered $index $index] [list $last]]
        }
    }
    error "scan: chain holds only synchronizer first stages"
}

# STITCH
proc remove_dead_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads [llength [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]]
        if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $driver
        }
        odb::dbNet_destroy $net
    }
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set buffer_master [$db findMaster $SCAN_PORT_BUFFER]
set band [expr {round($SCAN_ROW_BAND * $dbu)}]
set chain_report {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set scan_in [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
    set scan_out [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: ports for chain $chain missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "$SCAN_IN_PORT\[$chain\]"]
        $scan_in connect $previous
    }
    set previous_clock NULL
    set previous_inst NULL
    set length 0
    set segment 0
    set groups [lindex $chains $chain]
    foreach group $groups {
        lassign $group domain members
        if {[llength $members] == 0} continue
        set ordered [keep_sync_off_end [serpentine $members $band] $SCAN_SYNC_FIRST_STAGE]

        # Lockup latch at the change of clock, open while the old clock is low.
        if {$previous_inst ne "NULL"} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$segment"]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm GATE_N] connect $previous_clock
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_${segment}_q"]
            [$lockup findITerm Q] connect $previous
            $lockup setLocation {*}[$previous_inst getLocation]
            $lockup setPlacementStatus PLACED
        }
        incr segment

        foreach flop $ordered {
            set inst [lindex $flop 0]
            [$inst findITerm $SCAN_DATA_PIN] connect $previous
            set previous [net_of $block [$inst findITerm Q] "scan_q_[$inst getId]"]
            set previous_clock [[$inst findITerm CLK] getNet]
            set previous_inst $inst
            incr length
        }
    }

    # The scan output gets a buffer of its own. The constant that drove it in
    # the netlist is removed, or left to its other loads on a net of its own.
    set out_net [$scan_out getNet]
    set other_loads [expr {$out_net eq "NULL" ? 0 : [llength [lmap iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]]}]
    if {$out_net eq "NULL" || $other_loads > 0} {
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $scan_out connect $out_net
    } else {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                remove_dead_driver $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED

    lappend chain_report [format "chain %d: %d flops, %s" $chain $length [join [lmap group $groups {lindex $group 0}] " then "]]
}
puts [join $chain_report \n]
global_connect
