# START RECORD
# Cells without the fillers, as name, master, location and orientation. The
# record of the released layout is kept, and later stages lock its cells and
# check that none has moved.
proc placement_record {block {type ""}} {
    set record {}
    foreach inst [$block getInsts] {
        set inst_type [[$inst getMaster] getType]
        if {$inst_type eq "CORE_SPACER" || ($type ne "" && $inst_type ne $type)} continue
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]]
    }
    return $record
}

proc write_record {record file} {
    set channel [open $file w]
    dict for {name entry} $record {
        puts $channel [list $name {*}$entry]
    }
    close $channel
}

proc read_record {file} {
    set record {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        dict set record [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $record
}

# SNAPSHOT
# The pins of every signal net and the master and place of every cell, to
# find the nets whose wires no longer fit after an edit.
proc layout_snapshot {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [list $pins $cells]
}

proc changed_nets {block snapshot} {
    lassign $snapshot pins cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set now [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        if {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne $now} {
            dict set changed [$net getName] 1
        }
    }
    return [lsort [dict keys $changed]]
}

# Wires of the given nets are removed, and the names are added to the list
# of nets that the ECO routed again.
proc destroy_wires {block names file} {
    set channel [open $file a]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $channel $name
    }
    close $channel
}

# LOCKED PLACEMENT
# Cells of the released layout are locked while a step places new cells, and
# get their status back afterwards. A released cell that moved stops the run,
# unless it is one of the free cells that the step is meant to move.
proc with_start_cells_locked {block record script {free {}}} {
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $record $name] && $name ni $free && [$inst getPlacementStatus] eq "PLACED"} {
            dict set status $name PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    uplevel 1 $script
    dict for {name value} $status {
        [$block findInst $name] setPlacementStatus $value
    }
    check_start_cells $block $record $free
}

proc check_start_cells {block record {free {}}} {
    set moved {}
    dict for {name entry} $record {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $name in $free} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 1 3]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] cells of the released layout moved, such as [lrange $moved 0 4]"
    }
}

# KEEP-OUTS
# The blockages of the macro groups are soft after placement, and a soft
# blockage does not stop the legalizer. They are made hard for the ECO's own
# legalizations and soft again before check_placement, which flags the taps
# under a hard blockage. odb cannot clear the soft flag, so every blockage is
# replaced by a copy, in the same order, to keep the DEF as it was.
proc replace_keepouts {block soft_flags} {
    set old {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL" || [$blockage isPushedDown] || [$blockage getMaxDensity] != 0} {
            error "blockage [$blockage getId] is not a plain placement blockage"
        }
        set box [$blockage getBBox]
        lappend old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$blockage isSoft]
        odb::dbBlockage_destroy $blockage
    }
    foreach {box soft} $old new_soft $soft_flags {
        set blockage [odb::dbBlockage_create $block {*}$box]
        if {$new_soft} {
            $blockage setSoft
        }
    }
    return [lmap {box soft} $old {set soft}]
}

proc with_hard_keepouts {block script} {
    set count [llength [$block getBlockages]]
    if {$count == 0} {
        error "no placement blockage over the macro groups"
    }
    set soft_flags [replace_keepouts $block [lrepeat $count 0]]
    uplevel 1 $script
    replace_keepouts $block $soft_flags
}

# LOGIC IN THE HALOS
# The floorplan's rule for a finished layout: a cell whose centre lies in a
# placement blockage must be a buffer, inverter or delay cell, a tap, fill,
# decap or an antenna diode.
set HALO_BUFFER_PATTERN {__(bufbuf|bufinv|buf|inv|clkbuf|clkinvlp|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set HALO_PHYSICAL_PATTERN {__(fill|decap|lpflow_decapkapwr|diode)_[0-9]+$}

proc logic_in_keepouts {block} {
    global HALO_BUFFER_PATTERN HALO_PHYSICAL_PATTERN
    set keepouts [lmap blockage [$block getBlockages] {$blockage getBBox}]
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]
            || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp $HALO_PHYSICAL_PATTERN [$master getName]]
            || [regexp $HALO_BUFFER_PATTERN [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach keepout $keepouts {
            if {$x >= [$keepout xMin] && $x < [$keepout xMax] && $y >= [$keepout yMin] && $y < [$keepout yMax]} {
                lappend names [$inst getName]
                break
            }
        }
    }
    return $names
}

# MOVED CELLS
# Released cells whose place or orientation differs from the record, with
# their shift in um.
proc moved_cells {block record} {
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    dict for {name entry} $record {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $entry master x y orient
        lassign [$inst getLocation] new_x new_y
        if {[list $new_x $new_y [$inst getOrient]] eq [list $x $y $orient]} continue
        set dx [expr {($new_x - $x) / double($dbu)}]
        set dy [expr {($new_y - $y) / double($dbu)}]
        lappend moved [list $name $master [format %.2f $dx] [format %.2f $dy] \
            [format %.2f [expr {hypot($dx, $dy)}]]]
    }
    return $moved
}

proc moved_table {moved} {
    set lines [list [format "  %-40s %-28s %8s %8s %8s" cell master "dx (um)" "dy (um)" "shift"]]
    foreach entry $moved {
        lappend lines [format "  %-40s %-28s %8s %8s %8s" {*}$entry]
    }
    return $lines
}

# REPAIR OF THE NEW LOGIC
# Every released cell and every net that the ECO left alone is marked
# dont_touch during repair, so that only new nets are buffered and only new
# cells are sized. The marks are lifted again before the database is saved.
proc repair_new_logic {block record touched hold_margin limit_margin} {
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $record [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set touched_set {}
    foreach name $touched {
        dict set touched_set $name 1
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    repair_design -slew_margin $limit_margin -cap_margin $limit_margin
    repair_timing -setup_margin 0.0 -hold_margin $hold_margin -skip_cell_moves
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}

# SLACK
# Worst setup slack at the slow corner and hold slack at the fast one, in
# both modes, for the whole block or for paths through the given pins. An
# empty list of pins has no paths.
proc worst_slacks {args} {
    set through [lindex $args 0]
    set slacks {}
    foreach {label scene delay} {
        "setup func ss" ss_100C_1v60 max
        "hold func ff" ff_n40C_1v95 min
        "setup shift ss" shift_ss_100C_1v60 max
        "hold shift ff" shift_ff_n40C_1v95 min
    } {
        set options [list -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $args]} {
            if {![llength $through]} {
                dict set slacks $label none
                continue
            }
            lappend options -through $through
        }
        set worst ""
        foreach path_end [find_timing_paths {*}$options] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            dict set slacks $label none
        } else {
            dict set slacks $label [format %.3f $worst]
        }
    }
    return $slacks
}

proc new_cell_pins {block record} {
    set names {}
    foreach inst [$block getInsts] {
        if {[dict exists $record [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
        lappend names [$inst getName]
    }
    return [cell_pins $names]
}

proc cell_pins {names} {
    return [expr {[llength $names] ? [get_pins -of_objects [get_cells $names]] : {}}]
}

proc limit_violations {} {
    return [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
}

# NAMES
# Cells and nets that the repair, the router or the antenna repair added get
# the prefix eco_. New registers keep the names of the patched synthesis.
proc name_new_objects {block record snapshot} {
    set net_pins [lindex $snapshot 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $record $name] || [string match eco_* $name] || [[$inst getMaster] isSequential]
            || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        $inst rename eco_$name
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $net_pins $name] || [string match eco_* $name]} continue
        $net rename eco_$name
    }
}
