# SPARE KINDS
# flow/spare_cells.txt gives kind, master and count per cluster.
proc read_spare_kinds {path} {
    set kinds {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
            error "unparsed line in $path: $line"
        }
        lassign $line kind master count
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            error "no cell $master for spare kind $kind"
        }
        lappend kinds $kind $master $count
    }
    close $channel
    if {![llength $kinds]} {
        error "no spare kinds in $path"
    }
    return $kinds
}

proc cluster_size {kinds} {
    set size 1
    foreach {kind master count} $kinds {
        incr size $count
    }
    return $size
}

# BOXES
proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
}

proc grow {box dx {dy ""}} {
    if {$dy eq ""} {
        set dy $dx
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

proc centre_of {boxes} {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# PATTERN
# A diamond lattice with lattice steps (pitch, pitch) and (pitch, -pitch)
# puts every point of the plane within the pitch of a lattice point. Points
# that can reach the zone are pulled onto its edge, which brings them no
# further from any place inside it, and then in by the margin, where rows
# near the pins have room for a cluster.
proc lattice {zone pitch margin} {
    lassign $zone x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch)) + 1}]
    set lines [expr {int(ceil(($y1 - $y0) / $pitch)) + 1}]
    set points {}
    for {set line -1} {$line <= $lines} {incr line} {
        for {set column -1} {$column <= $columns} {incr column} {
            if {($line + $column) % 2} continue
            set x [expr {$x0 + $pitch / 2 + $column * $pitch}]
            set y [expr {$y0 + $pitch / 2 + $line * $pitch}]
            set inside_x [clamp $x $x0 $x1]
            set inside_y [clamp $y $y0 $y1]
            if {abs($x - $inside_x) + abs($y - $inside_y) >= $pitch} continue
            lappend points [list [clamp $x [expr {$x0 + $margin}] [expr {$x1 - $margin}]] \
                [clamp $y [expr {$y0 + $margin}] [expr {$y1 - $margin}]]]
        }
    }
    return $points
}

proc band_line {zone pitch} {
    lassign $zone x0 y0 x1 y1
    set count [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set step [expr {($x1 - $x0) / $count}]
    set y [expr {($y0 + $y1) / 2}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [list [expr {$x0 + ($index + 0.5) * $step}] $y]
    }
    return $points
}

# UNITS
proc logic_centres {block} {
    set centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend centres [list [$inst getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    return $centres
}

proc cell_centres {centres pattern} {
    set points {}
    foreach centre $centres {
        if {[regexp $pattern [lindex $centre 0]]} {
            lappend points [lrange $centre 1 2]
        }
    }
    return $points
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc share_medians {points count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    set places {}
    for {set share 0} {$share < $count} {incr share} {
        set part [lrange $points [expr {$share * [llength $points] / $count}] \
            [expr {($share + 1) * [llength $points] / $count - 1}]]
        lappend places [list [median [lmap point $part {lindex $point 0}]] \
            [median [lmap point $part {lindex $point 1}]]]
    }
    return $places
}

# SITES
# Rows by their y, each with its segments. Every placed cell is kept as a
# taken interval, with its padding, in bins along each row.
set SITE_BIN 20000                      ;# dbu

# CLUSTER PLACES
# The centre zone between the macro groups takes a diamond lattice, whose
# points lie within SPARE_PITCH of every place (Manhattan). Each band beside
# a group takes a line of clusters along its middle. Each unit gets extra
# clusters at the medians of equal shares of its cells, split along its longer
# side. Each place comes with its origin.
proc spare_cluster_places {block keepouts} {
    global SPARE_PITCH SPARE_EDGE SPARE_BAND_PITCH SPARE_UNITS
    lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set blockages [lsort -real -index 0 $keepouts]
    set west [lindex $blockages 0]
    set east [lindex $blockages end]
    set centre_zone [list [lindex $west 2] $core_y0 [lindex $east 0] $core_y1]
    set clusters [lmap place [lattice $centre_zone $SPARE_PITCH $SPARE_EDGE] {list $place centre}]
    foreach group [list $west $east] {
        lassign $group x0 y0 x1 y1
        foreach place [concat [band_line [list $x0 $core_y0 $x1 $y0] $SPARE_BAND_PITCH] \
            [band_line [list $x0 $y1 $x1 $core_y1] $SPARE_BAND_PITCH]] {
            lappend clusters [list $place band]
        }
    }
    set centres [logic_centres $block]
    foreach {label pattern count} $SPARE_UNITS {
        set points [cell_centres $centres $pattern]
        if {![llength $points]} {
            error "no cell matches $pattern for $label"
        }
        foreach place [share_medians $points $count] {
            lappend clusters [list $place $label]
        }
    }
    return $clusters
}

proc row_index {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
            [$row getOrient] [$box yMax]]
    }
    return $rows
}

proc bins_of {x0 x1} {
    global SITE_BIN
    set bins {}
    for {set bin [expr {$x0 / $SITE_BIN}]} {$bin <= ($x1 - 1) / $SITE_BIN} {incr bin} {
        lappend bins $bin
    }
    return $bins
}

proc occupied_index {block padded_masters} {
    set taken {}
    set row_ys [lsort -integer [dict keys [row_index $block]]]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set master [$inst getMaster]
        set padding [expr {[$master getName] in $padded_masters ? [[$master getSite] getWidth] : 0}]
        set x0 [expr {[$box xMin] - $padding}]
        set x1 [expr {[$box xMax] + $padding}]
        foreach y $row_ys {
            if {$y < [$box yMin]} continue
            if {$y >= [$box yMax]} break
            foreach bin [bins_of $x0 $x1] {
                dict lappend taken $y,$bin [list $x0 $x1]
            }
        }
    }
    return $taken
}

proc mark_taken {taken_name y x width padding site} {
    upvar 1 $taken_name taken
    set x0 [expr {$x - $padding * $site}]
    set x1 [expr {$x + $width + $padding * $site}]
    foreach bin [bins_of $x0 $x1] {
        dict lappend taken $y,$bin [list $x0 $x1]
    }
}

# FREE SPOT
# The legal spot nearest to the place (Manhattan, cell centre) in rows within
# the search distance, on free sites outside every keep-out. A padded cell
# keeps its padding sites free of other cells.
proc free_spot {rows taken master padding place keepouts search} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $place target_x target_y
    set target_x [expr {round($target_x * $dbu)}]
    set target_y [expr {round($target_y * $dbu)}]
    set reach [expr {round($search * $dbu)}]
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    dict for {y segments} $rows {
        set dy [expr {abs($y + $height / 2 - $target_y)}]
        if {$dy > $reach} continue
        foreach segment $segments {
            lassign $segment row_x0 row_x1 site orient row_y1
            set x0 [expr {max($row_x0, $target_x - $reach)}]
            set x1 [expr {min($row_x1, $target_x + $reach)}]
            if {$x1 - $x0 < $width} continue
            set blocked {}
            foreach bin [bins_of $x0 $x1] {
                if {[dict exists $taken $y,$bin]} {
                    lappend blocked {*}[dict get $taken $y,$bin]
                }
            }
            foreach keepout $keepouts {
                lassign $keepout kx0 ky0 kx1 ky1
                if {$ky0 * $dbu >= $row_y1 || $ky1 * $dbu <= $y} continue
                lappend blocked [list [expr {int(floor($kx0 * $dbu))}] [expr {int(ceil($kx1 * $dbu))}]]
            }
            set start $x0
            foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $x1 $x1]]] {
                lassign $interval bx0 bx1
                set gap_x0 [expr {$start + $padding * $site}]
                set gap_x1 [expr {min($bx0, $x1) - $padding * $site}]
                if {$gap_x1 - $gap_x0 >= $width} {
                    set x [clamp [expr {$target_x - $width / 2}] $gap_x0 [expr {$gap_x1 - $width}]]
                    set x [expr {$row_x0 + int(ceil(($x - $row_x0) / double($site))) * $site}]
                    if {$x + $width > $gap_x1} {
                        set x [expr {$x - $site}]
                    }
                    if {$x >= $gap_x0} {
                        set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $x $y $orient $site]
                        }
                    }
                }
                set start [expr {max($start, $bx1)}]
            }
        }
    }
    return [lrange $best 1 end]
}

proc compare_width {db a b} {
    return [expr {[[$db findMaster [lindex $a 1]] getWidth] - [[$db findMaster [lindex $b 1]] getWidth]}]
}
