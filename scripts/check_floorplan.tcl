source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(MACRO_TCL)
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $store_lef
read_def $::env(DEF_FILE)

# STAGE
# A finished layout also holds fill, decap, antenna diodes and the clock, hold and
# repair buffers of the later stages. Its utilization is shown but not judged, because
# the target applies to the placement.
set stage placed
if {[info exists ::env(FLOORPLAN_STAGE)]} {
    set stage $::env(FLOORPLAN_STAGE)
}
if {$stage ni {placed final}} {
    error "FLOORPLAN_STAGE is $stage, not placed or final"
}
if {$stage eq "final"} {
    set halo_buffer_pattern {__(bufbuf|bufinv|buf|inv|clkbuf|clkinvlp|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
    set chain_buffer_pattern $halo_buffer_pattern
} else {
    set halo_buffer_pattern {__(buf|inv|clkbuf|clkinv|dlygate)}
    set chain_buffer_pattern {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)[a-z0-9]*_[0-9]+$}
}
proc is_physical {master} {
    global stage
    expr {$stage eq "final" && ([$master getType] in {CORE_SPACER CORE_ANTENNACELL}
        || [regexp {__(fill|decap|lpflow_decapkapwr|diode)_[0-9]+$} [$master getName]])}
}

# TARGETS
set target_utilization 60.0             ;# percent of the rows outside macros and halos, placed
set utilization_tolerance 5.0
set target_aspect {2.7 3.3}
set target_die_area 3500000.0           ;# um2
set target_halo 25.0
set target_band_halo 40.0
set target_macro_spacing 70.0
set target_chains 8
set target_chain_spread 0.02            ;# longest over shortest chain, less one
set target_enable_fanout 32
set target_signal_layers {met1 met2 met3 met4}
set target_supply_layers {met1 met4 met5}
set target_pin_layers {north met2 south met2 west met3 east met3}
set target_pin_edges {
    south {adc_data* clk_sample rst_sample_n}
    north {ev_data* ev_valid ev_last ev_ready ts_time* ext_valid trig_out}
    west {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
    east {scan_en test_mode scan_in* scan_out*}
}
set mirrored_in_x {R0 MX MY R180}

set passed 0
set failed 0
set noted 0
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

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
verdict settings:signal_layers [expr {"$MIN_ROUTING_LAYER $MAX_ROUTING_LAYER" eq "[lindex $target_signal_layers 0] [lindex $target_signal_layers end]"}] \
    "signals on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
verdict settings:halo [expr {$MACRO_PLACE_HALO == $target_halo && $MACRO_BAND_HALO == $target_band_halo}] \
    "halo $MACRO_PLACE_HALO um towards the centre, $MACRO_BAND_HALO um towards the bands"
verdict settings:chains [expr {$SCAN_CHAINS == $target_chains}] "$SCAN_CHAINS chains"
set orient_ok 1
foreach group {west east} {
    set lower [dict get $MACRO_GROUP_ORIENT $group lower]
    set upper [dict get $MACRO_GROUP_ORIENT $group upper]
    if {$lower ni {R0 MY} || [dict get $mirrored_in_x $lower] ne $upper} {
        set orient_ok 0
    }
}
verdict settings:orientation $orient_ok "groups [list {*}$MACRO_GROUP_ORIENT]"

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline:aspect [expr {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]}] \
    [format "die %.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict outline:area [expr {$die_area <= $target_die_area}] [format "die %.0f um2 (at most %.0f)" $die_area $target_die_area]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $store_macro} continue
    if {![regexp {bank[^0-9]{0,3}([0-9]+)} [$inst getName] -> bank]} {
        error "no bank number in [$inst getName]"
    }
    dict set macros $bank $inst
}
verdict macros:count [expr {[lsort -integer [dict keys $macros]] eq {0 1 2 3 4 5 6 7}}] \
    "banks [lsort -integer [dict keys $macros]]"
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach {bank inst} $macros {
    set box [$inst getBBox]
    set group [expr {$bank < 4 ? "west" : "east"}]
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_middle_x ? "west" : "east"}]
    set row [expr {([$box yMin] + [$box yMax]) / 2.0 < $core_middle_y ? "lower" : "upper"}]
    set expected [dict get $MACRO_GROUP_ORIENT $group $row]
    set top [um [$box yMax]]
    set grid_offset [expr {$top - floor($top / $MACRO_GCELL_GRID) * $MACRO_GCELL_GRID}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set ok [expr {$side eq $group && [$inst getOrient] eq $expected && $inside && [$inst isFixed]
        && abs($grid_offset - $MACRO_GCELL_OFFSET) < 0.01}]
    verdict macros:bank$bank $ok [format "%s group, %s row, %s (want %s), top edge %.2f um, %s" \
        $side $row [$inst getOrient] $expected $top [$inst getPlacementStatus]]
}
set outer_flush [expr {
    [llength [lmap inst [dict values $macros] {if {[[$inst getBBox] xMin] != [$core xMin]} continue; set inst}]] == 2 &&
    [llength [lmap inst [dict values $macros] {if {[[$inst getBBox] xMax] != [$core xMax]} continue; set inst}]] == 2}]
verdict macros:flush $outer_flush "outer columns on the short core edges"
set closest 1e9
foreach {bank_a inst_a} $macros {
    foreach {bank_b inst_b} $macros {
        if {$bank_b <= $bank_a} continue
        set a [$inst_a getBBox]
        set b [$inst_b getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set closest [expr {min($closest, [um [expr {max($gap_x, $gap_y)}]])}]
    }
}
verdict macros:spacing [expr {$closest >= $target_macro_spacing}] [format "closest %.1f um" $closest]

# KEEP-OUTS
# Every halo strip inside the core must lie under a placement blockage.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covered {box} {
    global keepouts
    foreach keepout $keepouts {
        if {[lindex $box 0] >= [lindex $keepout 0] && [lindex $box 1] >= [lindex $keepout 1]
            && [lindex $box 2] <= [lindex $keepout 2] && [lindex $box 3] <= [lindex $keepout 3]} {
            return 1
        }
    }
    return 0
}
proc in_keepout {x y} {
    global keepouts
    foreach keepout $keepouts {
        if {$x >= [lindex $keepout 0] && $x < [lindex $keepout 2] && $y >= [lindex $keepout 1] && $y < [lindex $keepout 3]} {
            return 1
        }
    }
    return 0
}
set halo [expr {round($target_halo * $dbu)}]
set uncovered {}
foreach {bank inst} $macros {
    set box [$inst getBBox]
    set halo_box [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    if {![covered $halo_box]} {
        lappend uncovered $bank
    }
}
verdict keepouts:halos [expr {[llength $uncovered] == 0 && [llength $keepouts] > 0}] \
    "[llength $keepouts] placement blockages, banks without full halo: [expr {[llength $uncovered] ? $uncovered : {none}}]"

set halo_row_area 0.0
set free_row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_halos 0.0
    foreach keepout $keepouts {
        set width [expr {min([$box xMax], [lindex $keepout 2]) - max([$box xMin], [lindex $keepout 0])}]
        set height [expr {min([$box yMax], [lindex $keepout 3]) - max([$box yMin], [lindex $keepout 1])}]
        if {$width > 0 && $height > 0} {
            set in_halos [expr {$in_halos + double($width) * $height}]
        }
    }
    set halo_row_area [expr {$halo_row_area + $in_halos}]
    set free_row_area [expr {$free_row_area + double([$box dx]) * [$box dy] - $in_halos}]
}

# Clock gates that drive a macro clock pin alone, directly or through tree buffers,
# are placed in the halo beside it.
proc macro_sinks {net} {
    global halo_buffer_pattern
    set sinks {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[regexp $halo_buffer_pattern [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[macro_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $sink
        }
    }
    return $sinks
}

proc is_macro_gate {inst} {
    global CLOCK_GATE_MATCH
    if {![string match $CLOCK_GATE_MATCH [[$inst getMaster] getName]]} {
        return 0
    }
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
        return 0
    }
    set sinks [macro_sinks [$gclk getNet]]
    return [expr {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]}]
}

set cell_area 0.0
set taps_in_halos 0
set logic_in_halos {}
set macro_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set in_halo [in_keepout [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps_in_halos $in_halo
        continue
    }
    if {[is_physical $master]} continue
    if {$in_halo} {
        if {[is_macro_gate $inst]} {
            incr macro_gates
        } elseif {![regexp $halo_buffer_pattern [$master getName]]} {
            lappend logic_in_halos [$inst getName]
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
verdict keepouts:rows [expr {$halo_row_area > 0 && $taps_in_halos > 0}] \
    [format "%.0f um2 of rows and %d taps in the halos" [expr {$halo_row_area / $dbu / $dbu}] $taps_in_halos]
verdict keepouts:logic [expr {[llength $logic_in_halos] == 0}] \
    "[llength $logic_in_halos] cells other than buffers and the $macro_gates macro clock gates in the halos [lrange $logic_in_halos 0 4]"

# UTILIZATION
# Taps are left out, since they stand in the rows from the start.
set utilization [expr {100.0 * $cell_area / $free_row_area}]
if {$stage eq "final"} {
    incr noted
    puts [format "note utilization: %.1f%% of %.0f um2 outside macros and halos without fill, decap and diodes (placement target %.0f%%), not judged after placement" \
        $utilization [expr {$free_row_area / $dbu / $dbu}] $target_utilization]
} else {
    verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% of %.0f um2 outside macros and halos (target %.0f%%)" $utilization [expr {$free_row_area / $dbu / $dbu}] $target_utilization]
}

# PINS
proc edge_of {box} {
    global die
    set distances [list \
        west [expr {[lindex $box 0] - [$die xMin]}] east [expr {[$die xMax] - [lindex $box 2]}] \
        south [expr {[lindex $box 1] - [$die yMin]}] north [expr {[$die yMax] - [lindex $box 3]}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}
set pin_faults {}
set pin_count 0
set adc_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pin_count
    set wanted ""
    foreach {edge patterns} $target_pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {$wanted eq "" || [llength $pins] != 1} {
        lappend pin_faults "$name (no target edge or [llength $pins] pins)"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    set edge [edge_of $box]
    set layer [[$shape getTechLayer] getName]
    if {$edge ne $wanted || $layer ne [dict get $target_pin_layers $edge]} {
        lappend pin_faults "$name on $edge $layer"
    }
    if {[regexp {^adc_data\[([0-9]+)\]$} $name -> bit]} {
        dict set adc_x $bit [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    }
}
verdict pins:edges [expr {[llength $pin_faults] == 0}] \
    "$pin_count signal pins, misplaced: [expr {[llength $pin_faults] ? [lrange $pin_faults 0 9] : {none}}]"

# Each channel's converter bits must lie in the centre zone, west of the next channel's.
set keepouts_by_x [lsort -integer -index 0 $keepouts]
set centre_x0 [lindex $keepouts_by_x 0 2]
set centre_x1 [lindex $keepouts_by_x end 0]
set order_ok [expr {[dict size $adc_x] == 112}]
for {set channel 0} {$channel < 8 && $order_ok} {incr channel} {
    set xs [lmap bit [lsort -integer [dict keys $adc_x]] {
        if {$bit / 14 != $channel} continue
        dict get $adc_x $bit
    }]
    set lowest [tcl::mathfunc::min {*}$xs]
    set highest [tcl::mathfunc::max {*}$xs]
    if {$lowest < $centre_x0 || $highest > $centre_x1 || ($channel > 0 && $lowest <= $previous_highest)} {
        set order_ok 0
    }
    set previous_highest $highest
}
verdict pins:channels $order_ok "converter bits by channel from west to east over the centre zone"

# POWER GRID
# Pads under 2 um on the middle layers belong to the via stacks.
set grid_faults {}
foreach net_name [list $POWER_NET $GROUND_NET] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        lappend grid_faults "$net_name missing"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni $target_supply_layers && max([$sbox getDX], [$sbox getDY]) > 2 * $dbu} {
                lappend grid_faults "$net_name on $layer"
            } elseif {$layer eq "met4" && [$sbox getDX] > [$sbox getDY]} {
                lappend grid_faults "$net_name met4 strap not vertical"
            } elseif {$layer eq "met5" && [$sbox getDX] < [$sbox getDY]} {
                lappend grid_faults "$net_name met5 strap not horizontal"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "met5"} {
                    lappend grid_faults "$net_name pin on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        lappend grid_faults "$net_name has no block pin"
    }
}
verdict grid:layers [expr {[llength $grid_faults] == 0}] \
    "rails met1, straps met4 and met5, pins met5; faults: [expr {[llength $grid_faults] ? [lsort -unique $grid_faults] : {none}}]"

# Each macro supply pin must meet a via from the met5 straps.
set unfed {}
foreach {bank inst} $macros {
    set box [$inst getBBox]
    foreach net_name [list $POWER_NET $GROUND_NET] {
        set vias 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]
                    || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
                incr vias
            }
        }
        if {$vias == 0} {
            lappend unfed "bank$bank/$net_name"
        }
    }
}
verdict grid:macros [expr {[llength $unfed] == 0}] "macro supply pins without vias: [expr {[llength $unfed] ? $unfed : {none}}]"

# SCAN CHAINS
# Inverting buffers count, since an inverted chain is traced the same way.
proc is_buffer {inst} {
    global chain_buffer_pattern
    regexp $chain_buffer_pattern [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The chain's next element on a net, seen through buffers: a scan data pin, a
# lockup latch of any drive (the tree stage's repair may resize it) or a scan
# output port.
proc chain_targets {net} {
    global SCAN_DATA_PIN SCAN_LOCKUP_CELL SCAN_OUT_PORT
    set targets {}
    if {$net eq "NULL"} {
        return $targets
    }
    foreach bterm [$net getBTerms] {
        if {[string match "$SCAN_OUT_PORT*" [$bterm getName]]} {
            lappend targets [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq $SCAN_DATA_PIN} {
            lappend targets [list flop $inst]
        } elseif {[string match [regsub {_[0-9]+$} $SCAN_LOCKUP_CELL _*] [[$inst getMaster] getName]] && $pin eq "D"} {
            lappend targets [list lockup $inst]
        } elseif {[is_buffer $inst]} {
            lappend targets {*}[chain_targets [output_net $inst]]
        }
    }
    return $targets
}

proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# Spare flops stay off the chains and the enable tree until a fix uses them. A
# spare flop whose clock has left its tie net is in use, and must be on a chain.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
set scan_flops {}
set plain_flops 0
set spare_flops 0
set used_spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set spare [expr {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]}]
    if {$spare && [string match $SCAN_FLOP_MATCH $master]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && ![string match $spare_prefix* [$clock getName]]} {
            dict set scan_flops [$inst getName] 0
            incr used_spares
        } else {
            incr spare_flops
        }
    } elseif {$spare} {
        continue
    } elseif {[string match $SCAN_FLOP_MATCH $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp $SCAN_FLOP_PATTERN $master]} {
        incr plain_flops
    }
}
set swap_text "[dict size $scan_flops] scan flops, $plain_flops plain flops, $spare_flops spare flops"
if {$used_spares} {
    append swap_text " off the chains and $used_spares in use"
}
verdict scan:swap [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] $swap_text
if {$spare_prefix ne "" && $spare_flops + $used_spares == 0} {
    verdict scan:spares 0 "no spare flops named $spare_prefix*"
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
    if {$scan_in eq "NULL"} {
        lappend chain_faults "chain $chain: no scan input"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set domain ""
    set after_lockup 0
    set last ""
    while {1} {
        set targets [chain_targets $net]
        if {[llength $targets] != 1} {
            lappend chain_faults "chain $chain: [llength $targets] successors after $length flops"
            break
        }
        lassign [lindex $targets 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "$SCAN_OUT_PORT\[$chain\]"} {
                lappend chain_faults "chain $chain ends at [$object getName]"
            }
            break
        }
        if {$kind eq "lockup"} {
            set after_lockup 1
            set net [output_net $object]
            continue
        }
        set name [$object getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend chain_faults "chain $chain: $name visited twice or not a scan flop"
            break
        }
        dict set scan_flops $name 1
        set flop_domain [clock_root [[$object findITerm CLK] getNet]]
        if {$domain ne "" && $flop_domain ne $domain && !$after_lockup} {
            lappend chain_faults "chain $chain: $domain to $flop_domain without a lockup latch"
        }
        set domain $flop_domain
        set after_lockup 0
        set last $name
        incr length
        set net [[$object findITerm Q] getNet]
    }
    if {[regexp $SCAN_SYNC_FIRST_STAGE $last]} {
        lappend chain_faults "chain $chain ends on synchronizer stage $last"
    }
    lappend lengths $length
}
set unchained [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
if {$unchained > 0} {
    lappend chain_faults "$unchained scan flops on no chain"
}
verdict scan:chains [expr {[llength $chain_faults] == 0 && [llength $lengths] == $target_chains}] \
    "lengths $lengths; faults: [expr {[llength $chain_faults] ? [lrange $chain_faults 0 5] : {none}}]"
set spread [expr {[llength $lengths] ? double([tcl::mathfunc::max {*}$lengths]) / max(1, [tcl::mathfunc::min {*}$lengths]) - 1.0 : 1.0}]
verdict scan:balance [expr {$spread <= $target_chain_spread}] [format "longest %.1f%% over shortest" [expr {100.0 * $spread}]]

# Scan enable must reach every scan flop through a tree of buffers.
set enable_loads 0
set widest 0
set pending [list [[$block findBTerm $SCAN_ENABLE_PORT] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_physical [$inst getMaster]]} continue
        incr fanout
        if {[is_buffer $inst]} {
            lappend pending [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq $SCAN_ENABLE_PIN && [dict exists $scan_flops [$inst getName]]} {
            incr enable_loads
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
verdict scan:enable_tree [expr {$enable_loads == [dict size $scan_flops] && $widest <= $target_enable_fanout}] \
    "$enable_loads of [dict size $scan_flops] scan flops reached, widest net $widest loads"

# SUMMARY
puts "$passed passed, $failed failed[expr {$noted ? ", $noted not judged" : ""}]"
if {$failed > 0} {
    exit 1
}
