set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ZONES
# The placement blockages are the two macro groups with their halos. The centre zone
# lies between them, and the bands are the rows left beside the groups.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepouts] != 2} {
    error "density: expected two macro keep-outs, found [llength $keepouts]"
}
set keepouts [lsort -integer -index 0 $keepouts]
set centre [list [lindex $keepouts 0 2] [$core yMin] [lindex $keepouts 1 0] [$core yMax]]

proc overlap {a b} {
    set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

proc inside {box x y} {
    expr {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]}
}

proc zone_of {x y} {
    global centre keepouts
    if {[inside $centre $x $y]} {
        return centre
    }
    foreach keepout $keepouts {
        if {[inside $keepout $x $y]} {
            return halos
        }
    }
    return bands
}

# ROW AREA BY ZONE
set row_area {centre 0.0 bands 0.0 halos 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set in_centre [overlap $row_box $centre]
    set in_halos [expr {[overlap $row_box [lindex $keepouts 0]] + [overlap $row_box [lindex $keepouts 1]]}]
    set whole [expr {double([$box dx]) * [$box dy]}]
    dict set row_area centre [expr {[dict get $row_area centre] + $in_centre}]
    dict set row_area halos [expr {[dict get $row_area halos] + $in_halos}]
    dict set row_area bands [expr {[dict get $row_area bands] + $whole - $in_centre - $in_halos}]
}

# CELL AREA BY ZONE
# Taps are counted with the cells, since they take the same rows.
set bin [expr {round($DENSITY_BIN * $dbu)}]
set cell_area {centre 0.0 bands 0.0 halos 0.0}
set bins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set zone [zone_of $x $y]
    dict set cell_area $zone [expr {[dict get $cell_area $zone] + $area}]
    if {$zone eq "centre"} {
        set key [expr {($x - [lindex $centre 0]) / $bin}],[expr {($y - [lindex $centre 1]) / $bin}]
        dict set bins $key [expr {([dict exists $bins $key] ? [dict get $bins $key] : 0.0) + $area}]
    }
}

# REPORT
set lines [list "zone      row area um2   cell area um2   density"]
foreach zone {centre bands halos} {
    set rows [expr {[dict get $row_area $zone] / $dbu / $dbu}]
    set cells [expr {[dict get $cell_area $zone] / $dbu / $dbu}]
    lappend lines [format "%-8s %14.0f %15.0f %8.1f%%" $zone $rows $cells [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
set bin_area [expr {double($bin) * $bin}]
set densities [lsort -real -decreasing [lmap {key area} $bins {expr {$area / $bin_area}}]]
set over [llength [lmap value $densities {if {$value <= $DENSITY_BIN_LIMIT} continue; set value}]]
lappend lines [format "centre bins of %.0f um: %d, fullest %.1f%%, %d above %.0f%%" \
    $DENSITY_BIN [llength $densities] [expr {100.0 * [lindex $densities 0]}] $over [expr {100.0 * $DENSITY_BIN_LIMIT}]]
set report [open $::env(REPORTS_DIR)/density_global.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
