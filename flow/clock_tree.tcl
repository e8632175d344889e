set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

# Input pins of a net as points {iterm x y}, a macro pin at its own box
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc span_of {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Cuts points at the median of their longer side until each part spans at most
# limit (database units).
proc split_by_span {points limit} {
    if {[llength $points] < 2 || [span_of $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_span [lrange $sorted $half end] $limit]
}

# REGIONS
# The keep-outs of the two macro groups split the core into the centre zone
# between them and a band south and north of each group.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepouts] != 2} {
    error "clock tree: expected the two macro groups' keep-outs, found [llength $keepouts]"
}
set keepouts [lsort -integer -index 0 $keepouts]
lassign [lindex $keepouts 0] - keep_y0 west_edge keep_y1
lassign [lindex $keepouts 1] east_edge - - -
set keep_middle [expr {($keep_y0 + $keep_y1) / 2}]

proc region_of {x y} {
    global west_edge east_edge keep_middle
    if {$x >= $west_edge && $x <= $east_edge} {
        return centre
    }
    return "[expr {$x < $west_edge ? "west" : "east"}]_[expr {$y < $keep_middle ? "south" : "north"}]"
}

# CLOCK GATE COPIES
# A gate whose registers lie in more than one region, or spread over more than
# GATE_SPAN, gets a copy for each region and each part of that span, so that no
# gated branch crosses a macro group or the die. A copy takes the gate's clock,
# enable and test enable, so its registers see the same gated clock in shift and
# in capture. The bank gates, fixed beside their pins, drive one pin each.
set GATE_SPAN [expr {round(400 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match $CLOCK_GATE_MATCH [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set gate_copies 0
foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach point [net_points $gclk] {
        dict lappend groups [region_of [lindex $point 1] [lindex $point 2]] $point
    }
    set parts {}
    dict for {region group} $groups {
        lappend parts {*}[split_by_span $group $GATE_SPAN]
    }
    foreach part [lrange $parts 1 end] {
        incr gate_copies
        set name [$gate getName]_copy$gate_copies
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach point $part {
            [lindex $point 0] disconnect
            [lindex $point 0] connect $net
        }
        lappend gates $copy
    }
}

# CLOCK GATE PLACES
# Placement leaves a gate where its enable logic pulls it, up to 1 mm from its
# registers, and the builder then runs the tree out to the gate and back and
# pads every other branch to match. Each gate and copy goes to the median of its
# registers, where its own tree is shortest.
set gates_moved 0
foreach gate $gates {
    if {[$gate getPlacementStatus] in {FIRM LOCKED}} continue
    set points [net_points [[$gate findITerm GCLK] getNet]]
    set master [$gate getMaster]
    set x [expr {[median [lmap point $points {lindex $point 1}]] - [$master getWidth] / 2}]
    set y [expr {[median [lmap point $points {lindex $point 2}]] - [$master getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates_moved
}
puts "clock gates: [llength $gates], $gate_copies of them copies, $gates_moved placed at their registers"

# TRUNK
# From each clock pin a run of trunk cells, one every TRUNK_STEP, goes to the
# median of each region's loads: up or across from the pin first, then along.
# The region's registers and gates then hang off the last cell of its run, and
# the builder makes the tree below it. The trunk cells stay as built.
set TRUNK_CELL sky130_fd_sc_hd__clkinv_16
set TRUNK_STEP [expr {round(400 * $dbu)}]
set trunk_master [[ord::get_db] findMaster $TRUNK_CELL]
set trunk_cells {}
set trunk_nets {}
set region_nets {}

proc trunk_run {input x0 y0 x1 y1 prefix} {
    global block dbu TRUNK_STEP trunk_master trunk_cells trunk_nets
    set net $input
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set steps [expr {max(1, int(ceil(double($length) / $TRUNK_STEP)))}]
    set steps [expr {$steps + $steps % 2}]
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
            set y $y1
        }
        set name ${prefix}_$step
        set inst [odb::dbInst_create $block $trunk_master $name]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend trunk_cells $name
        lappend trunk_nets ${name}_clk
    }
    return $net
}

set core [$block getCoreArea]
set margin [expr {5 * $dbu}]
foreach clock_port {clk_sample pclk} {
    set port [$block findBTerm $clock_port]
    set port_net [$port getNet]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set loads {}
    foreach point [net_points $port_net] {
        dict lappend loads [region_of [lindex $point 1] [lindex $point 2]] $point
    }
    dict for {region points} $loads {
        set x [median [lmap point $points {lindex $point 1}]]
        set y [median [lmap point $points {lindex $point 2}]]
        set net [trunk_run $port_net $pin_x $pin_y $x $y ${clock_port}_$region]
        foreach point $points {
            [lindex $point 0] disconnect
            [lindex $point 0] connect $net
        }
        lappend region_nets [$net getName]
        puts [format "trunk %s %s: %d loads, tap at %.1f %.1f um" $clock_port $region [llength $points] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
puts "trunk: [llength $trunk_cells] cells"

# LEGAL PLACES
# Gates and trunk cells are fixed once legal, so that nothing behind a balanced
# branch moves later. A gate whose registers lie beside a macro can be legalized
# into the halo, which holds buffers and the bank gates alone, so it is moved out
# first.
detailed_placement
clear_keepouts $block
foreach inst [concat $gates [lmap name $trunk_cells {$block findInst $name}]] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lmap name $trunk_nets {expr {$name in $region_nets ? [continue] : $name}}]]

# BRANCHES AND LEAVES
# The builder makes the rest from clock buffers and clock inverters, which drive a
# load for less internal power than the plain buffers. Its leaves aim at 77% of
# the clock slew limit, 0.20 ns at ss, which is 0.125 ns at typical against
# sign-off's 0.15 ns. The skew bound keeps 0.1 ns for what routing spreads. The
# builder places its leaves by the registers' places alone, without the data paths:
# left to time them, it cut the leaves smaller and drove them harder, for 1.3 mW of
# clock power that repair after the tree does not need.
set TREE_SLEW 0.26
set TREE_CELLS {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set_max_transition $TREE_SLEW -clock_path [all_clocks]
clock_tree_synthesis -buf_list $TREE_CELLS -max_skew 0.1 -apply_ndr full -no_timing
