# START RECORD
# The cells of the released layout, without fillers, as name, master and
# location. Later stages lock these cells and check that none has moved.
proc write_start_record {block file} {
    set channel [open $file w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]]
    }
    close $channel
}

proc read_start_record {file} {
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
# get their status back afterwards. A released cell that moved stops the run.
proc with_start_cells_locked {block record script} {
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $record $name] && [$inst getPlacementStatus] eq "PLACED"} {
            dict set status $name PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    uplevel 1 $script
    dict for {name value} $status {
        [$block findInst $name] setPlacementStatus $value
    }
    check_start_cells $block $record
}

proc check_start_cells {block record} {
    set moved {}
    dict for {name entry} $record {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 1 3]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] cells of the released layout moved, such as [lrange $moved 0 4]"
    }
}

# REPAIR OF THE NEW LOGIC
# Every released cell and every net that the ECO left alone is marked
# dont_touch during repair, so that only new nets are buffered and only new
# cells are sized. The marks are lifted again before the database is saved.
proc repair_new_logic {block record touched hold_margin} {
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
    repair_design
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
# both modes, for the whole block or for paths through the given pins.
proc worst_slacks {{through {}}} {
    set slacks {}
    foreach {label scene delay} {
        "setup func ss" ss_100C_1v60 max
        "hold func ff" ff_n40C_1v95 min
        "setup shift ss" shift_ss_100C_1v60 max
        "hold shift ff" shift_ff_n40C_1v95 min
    } {
        set options [list -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $through]} {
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
