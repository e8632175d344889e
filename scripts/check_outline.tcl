source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(MACRO_TCL)
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $store_lef
read_def $::env(DEF_FILE)

# TARGETS
set start_utilization 56.1              ;# percent of the rows outside the keep-outs, after the scan swap
set target_aspect {2.7 3.3}
set target_die_area 3500000.0           ;# um2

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
proc box_um {box} {
    format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc same_box {box corners} {
    global dbu
    set ours [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set theirs [lmap value $corners {expr {round($value * $dbu)}}]
    expr {$ours eq $theirs}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
verdict outline:die [same_box $die $DIE_AREA] "die [box_um $die], settings ($DIE_AREA)"
verdict outline:core [same_box $core $CORE_AREA] "core [box_um $core], settings ($CORE_AREA)"
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline:aspect [expr {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]}] \
    [format "die %.2f x %.2f um, %.3f:1 (limits %s to %s)" [um [$die dx]] [um [$die dy]] $aspect {*}$target_aspect]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict outline:area [expr {$die_area <= $target_die_area}] [format "die %.0f um2 (at most %.0f)" $die_area $target_die_area]

# KEEP-OUTS
# Each group of banks sits under one placement blockage, its macros plus the halo.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set banks 0
set uncovered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $store_macro} continue
    incr banks
    set box [$inst getBBox]
    set inside 0
    foreach keepout $keepouts {
        if {[$box xMin] >= [lindex $keepout 0] && [$box yMin] >= [lindex $keepout 1]
            && [$box xMax] <= [lindex $keepout 2] && [$box yMax] <= [lindex $keepout 3]} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend uncovered [$inst getName]
    }
}
set keepout_area 0.0
foreach keepout $keepouts {
    set keepout_area [expr {$keepout_area + double([lindex $keepout 2] - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1])}]
}
verdict keepouts [expr {$banks == 8 && [llength $keepouts] > 0 && [llength $uncovered] == 0}] \
    [format "%d blockages of %s um over %d banks, banks outside them: %s" [llength $keepouts] \
        [join [lmap keepout $keepouts {format "%.2f x %.2f" [um [expr {[lindex $keepout 2] - [lindex $keepout 0]}]] [um [expr {[lindex $keepout 3] - [lindex $keepout 1]}]]}] ", "] \
        $banks [expr {[llength $uncovered] ? $uncovered : {none}}]]

proc in_keepout {x y} {
    global keepouts
    foreach keepout $keepouts {
        if {$x >= [lindex $keepout 0] && $x < [lindex $keepout 2] && $y >= [lindex $keepout 1] && $y < [lindex $keepout 3]} {
            return 1
        }
    }
    return 0
}

# ROWS
set row_area 0.0
set free_row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_keepouts 0.0
    foreach keepout $keepouts {
        set width [expr {min([$box xMax], [lindex $keepout 2]) - max([$box xMin], [lindex $keepout 0])}]
        set height [expr {min([$box yMax], [lindex $keepout 3]) - max([$box yMin], [lindex $keepout 1])}]
        if {$width > 0 && $height > 0} {
            set in_keepouts [expr {$in_keepouts + double($width) * $height}]
        }
    }
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    set free_row_area [expr {$free_row_area + double([$box dx]) * [$box dy] - $in_keepouts}]
}

# CELLS
# Fill, decap and tap cells are left out, and so are cells in the keep-outs,
# which only repair buffers may use.
set cell_area 0.0
set free_cell_area 0.0
set counts {cells 0 keepout_cells 0 fill 0 taps 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
        dict incr counts taps
        continue
    }
    if {$type eq "CORE_SPACER" || [regexp {__(decap|fill)} [$master getName]]} {
        dict incr counts fill
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    if {[in_keepout [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        dict incr counts keepout_cells
    } else {
        dict incr counts cells
        set free_cell_area [expr {$free_cell_area + $area}]
    }
}
set utilization [expr {$free_row_area > 0 ? 100.0 * $free_cell_area / $free_row_area : 0.0}]
verdict utilization [expr {$free_row_area > 0 && $free_cell_area > 0}] \
    [format "%.1f%% of %.0f um2 of rows outside the keep-outs, %d cells of %.0f um2 (%.1f%% at the start)" \
        $utilization [expr {$free_row_area / $dbu / $dbu}] [dict get $counts cells] \
        [expr {$free_cell_area / $dbu / $dbu}] $start_utilization]
puts [format "cells: %d outside the keep-outs, %d inside, %.0f um2 in all; %d fill, %d taps left out" \
    [dict get $counts cells] [dict get $counts keepout_cells] [expr {$cell_area / $dbu / $dbu}] \
    [dict get $counts fill] [dict get $counts taps]]

# OUTLINE AT THE START UTILIZATION
# The core height is fixed by the banks, their halos and the bands. The width
# gives the cells of the design the start utilization of the rows outside the
# keep-outs, rounded up to whole sites, and the die adds the present insets.
set site_width [[lindex [$block getRows] 0] getSpacing]
set core_height [$core dy]
set needed_rows [expr {$cell_area * 100.0 / $start_utilization}]
set sites [expr {int(ceil(($needed_rows + $keepout_area) / $core_height / $site_width))}]
set rule_core_width [expr {$sites * $site_width}]
set inset_x [expr {[$die dx] - [$core dx]}]
set inset_y [expr {[$die dy] - [$core dy]}]
set rule_die_width [expr {$rule_core_width + $inset_x}]
set rule_die_height [expr {$core_height + $inset_y}]
puts [format "rule: %.3f mm2 of cells at %.1f%% needs %.3f mm2 of rows outside the keep-outs" \
    [expr {$cell_area / $dbu / $dbu / 1e6}] $start_utilization [expr {$needed_rows / $dbu / $dbu / 1e6}]]
puts [format "rule: core %.2f x %.2f um, %.3f mm2; die %.2f x %.2f um, %.3f mm2, %.3f:1" \
    [um $rule_core_width] [um $core_height] [expr {$rule_core_width * double($core_height) / $dbu / $dbu / 1e6}] \
    [um $rule_die_width] [um $rule_die_height] [expr {$rule_die_width * double($rule_die_height) / $dbu / $dbu / 1e6}] \
    [expr {double($rule_die_width) / $rule_die_height}]]
puts [format "present: core %.2f x %.2f um, %.3f mm2; die %.2f x %.2f um, %.3f mm2" \
    [um [$core dx]] [um [$core dy]] [expr {double([$core dx]) * [$core dy] / $dbu / $dbu / 1e6}] \
    [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) * [$die dy] / $dbu / $dbu / 1e6}]]

# SUMMARY
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
