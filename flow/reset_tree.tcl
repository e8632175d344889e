# RESET RELEASE TREE
# The sample reset release reaches about 12,000 clear pins and clock gate enables
# through one net that synthesis leaves behind an inverter. Left to repair, that
# net becomes one chain of buffers along the strip, and where the chain falls
# decides the slack. Each large net of the release is cut here into regions of
# nearly equal load count by halving the placed loads along the longer side. A
# buffer per region stands at its loads' centre and keeps its place and size, so
# repair only builds the short trunk to the regions and each region's local tree.
# Timing-driven global placement keeps the buffers of its own repair, so the
# release nets are held untouched through it and cut only after it.
# RELEASE NETS
# From the synchronizer's last stage through inverters, buffers and the test
# mode select, as far as the first cell that is none of these. Synthesis may drive
# the select from the test mode port through a chain of inverters and buffers.
proc reset_select_nets {block} {
    global RESET_TREE_PASS RESET_TREE_SELECT
    set port_net [$block findNet $RESET_TREE_SELECT]
    if {$port_net eq "NULL"} {
        error "reset tree: no net $RESET_TREE_SELECT"
    }
    set selects {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $selects [$net getName]] >= 0} continue
        lappend selects [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp $RESET_TREE_PASS $master] || [string match *mux2* $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $selects
}

proc reset_release_nets {block} {
    global RESET_TREE_ROOT RESET_TREE_PASS
    set selects [reset_select_nets $block]
    set roots {}
    foreach inst [$block getInsts] {
        if {[string match $RESET_TREE_ROOT [$inst getName]]} {
            lappend roots $inst
        }
    }
    if {[llength $roots] != 1} {
        error "reset tree: [llength $roots] cells match $RESET_TREE_ROOT, expected one"
    }
    set pending [list [[[lindex $roots 0] findITerm Q] getNet]]
    set release_nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [lsearch -exact $release_nets $net] >= 0} continue
        lappend release_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $RESET_TREE_PASS [[$inst getMaster] getName]]} continue
            set select [$inst findITerm S]
            if {$select ne "NULL" && ([$select getNet] eq "NULL" || [lsearch -exact $selects [[$select getNet] getName]] < 0)} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $release_nets
}

# Placement may size a held net's buffer into another buffer family, so the release
# also lifts every mark that the walk no longer reaches. Nothing else is held yet.
proc hold_reset_release {block hold} {
    foreach net [reset_release_nets $block] {
        $net setDoNotTouch $hold
    }
    if {$hold} return
    set lifted {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend lifted [$net getName]
        }
    }
    if {[llength $lifted]} {
        puts "reset tree: [llength $lifted] held nets beyond the walk released, such as [lindex $lifted 0]"
    }
}

# A region that wraps round a corner of a macro group can have its centre on a
# macro, so such a place moves to the nearest edge of the keep-out inside the core.
proc outside_keepouts {block x y} {
    set core [$block getCoreArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set best {}
        foreach {new_x new_y} [list [$box xMin] $y [$box xMax] $y $x [$box yMin] $x [$box yMax]] {
            if {$new_x <= [$core xMin] || $new_x >= [$core xMax] || $new_y <= [$core yMin] || $new_y >= [$core yMax]} continue
            set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $new_x $new_y]
            }
        }
        return [lrange $best 1 2]
    }
    list $x $y
}

proc load_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# REGIONS
# The region with the most loads is halved at the median of its longer side
# until every region holds at most RESET_REGION_LOADS.
proc build_reset_tree {block} {
    global RESET_REGION_BUFFER RESET_TREE_SPLIT RESET_REGION_LOADS
    set dbu [$block getDbUnitsPerMicron]
    set region_master [[ord::get_db] findMaster $RESET_REGION_BUFFER]
    if {$region_master eq "NULL"} {
        error "reset tree: no cell $RESET_REGION_BUFFER"
    }
    set region_count 0
    foreach net [reset_release_nets $block] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [concat [list $iterm] [load_place $iterm]]
            }
        }
        if {[llength $loads] <= $RESET_TREE_SPLIT} continue
        set regions [list $loads]
        while {1} {
            set regions [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $regions]
            set largest [lindex $regions 0]
            if {[llength $largest] <= $RESET_REGION_LOADS} break
            set xs [lmap load $largest {lindex $load 1}]
            set ys [lmap load $largest {lindex $load 2}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$width >= $height ? 1 : 2}]
            set sorted [lsort -integer -index $axis $largest]
            set half [expr {[llength $sorted] / 2}]
            set regions [lreplace $regions 0 0 [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        }

        foreach region $regions {
            # The net's name differs from the cell's, since the sign-off's netlist
            # reader stops on a cell and a wire of one name.
            set name reset_region_$region_count
            set buffer [odb::dbInst_create $block $region_master $name]
            set region_net [odb::dbNet_create $block reset_release_$region_count]
            incr region_count
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $region_net
            set sum_x 0
            set sum_y 0
            foreach load $region {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $region_net
                incr sum_x $x
                incr sum_y $y
            }
            lassign [outside_keepouts $block [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]] x y
            set x [expr {$x - [$region_master getWidth] / 2}]
            set y [expr {$y - [$region_master getHeight] / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $buffer setDoNotTouch 1
            puts [format "reset tree: %s drives %d loads of %s at (%.1f, %.1f) um" $name [llength $region] \
                [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    if {$region_count == 0} {
        error "reset tree: no release net has more than $RESET_TREE_SPLIT loads"
    }
    global_connect
}
