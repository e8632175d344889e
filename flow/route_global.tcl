set_mode func
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# CORNERS AND MODES
source [file join [file dirname [info script]] scenes.tcl]
define_scenes
estimate_parasitics -placement
read_constraints_with_tree

# ZONES
# Zones follow the floorplan: the two macro groups with their halos, the
# bands south and north of each group, the centre zone between the groups,
# and the mouths where the bands and the inner and column channels open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($MACRO_PLACE_HALO * $dbu)}]
set band_halo [expr {round($MACRO_BAND_HALO * $dbu)}]
set mouth_depth [expr {round(($MACRO_PLACE_HALO + 60.0) * $dbu)}]
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $STORE_MACRO} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
    dict lappend groups $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set zones {}
dict for {side boxes} $groups {
    set xs [lsort -integer [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    lassign [list [lindex $xs 0] [lindex $xs 1] [lindex $xs 2] [lindex $xs end]] x0 x1 x2 x3
    lassign [list [lindex $ys 0] [lindex $ys 1] [lindex $ys 2] [lindex $ys end]] y0 y1 y2 y3
    set keep_x0 [expr {max($x0 - $halo, [$core xMin])}]
    set keep_x1 [expr {min($x3 + $halo, [$core xMax])}]
    set keep_y0 [expr {$y0 - $band_halo}]
    set keep_y1 [expr {$y3 + $band_halo}]
    dict set zones "$side group" [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
    dict set zones "$side south band" [list $keep_x0 [$core yMin] $keep_x1 $keep_y0]
    dict set zones "$side north band" [list $keep_x0 $keep_y1 $keep_x1 [$core yMax]]
    set inner_edge [expr {$side eq "west" ? $keep_x1 : $keep_x0}]
    set mouth_x0 [expr {$inner_edge - $mouth_depth}]
    set mouth_x1 [expr {$inner_edge + $mouth_depth}]
    dict set zones "$side south band mouth" [list $mouth_x0 [$core yMin] $mouth_x1 $y0]
    dict set zones "$side north band mouth" [list $mouth_x0 $y3 $mouth_x1 [$core yMax]]
    if {$side eq "west"} {
        dict set zones "$side inner mouth" [list $x3 [expr {$y1 - $halo}] [expr {$x3 + $mouth_depth}] [expr {$y2 + $halo}]]
    } else {
        dict set zones "$side inner mouth" [list [expr {$x0 - $mouth_depth}] [expr {$y1 - $halo}] $x0 [expr {$y2 + $halo}]]
    }
    dict set zones "$side column south mouth" [list $x1 [expr {$y0 - $mouth_depth}] $x2 $y0]
    dict set zones "$side column north mouth" [list $x1 $y3 $x2 [expr {$y3 + $mouth_depth}]]
}
set west_edge [lindex [dict get $zones "west group"] 2]
set east_edge [lindex [dict get $zones "east group"] 0]
dict set zones "centre zone" [list $west_edge [$core yMin] $east_edge [$core yMax]]
set zone_names [concat [lsort [dict keys $zones]] all]
set layers [lmap name {met1 met2 met3 met4} {[$block getTech] findLayer $name}]

# Usage and overflow of each zone and layer on the router's grid, as a table.
# The total overflow goes into the named variable. With a map file, each gcell's
# box, its highest use of a layer and its overflow summed over the layers are
# written too, and the zones after them.
proc congestion_table {zones layers total_name {map_file ""}} {
    upvar $total_name total
    set map ""
    if {$map_file ne ""} {
        set map [open $map_file w]
    }
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set names [concat [lsort [dict keys $zones]] all]
    foreach zone $names {
        foreach layer $layers {
            foreach field {capacity usage overflow gcells} {
                set sums($zone,[$layer getName],$field) 0
            }
        }
    }
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
            set inside {all}
            dict for {zone box} $zones {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    lappend inside $zone
                }
            }
            set highest 0.0
            set cell_over 0
            foreach layer $layers {
                set name [$layer getName]
                set capacity [$grid getCapacity $layer $i $j]
                set usage [$grid getUsage $layer $i $j]
                set over [expr {max(0, $usage - $capacity)}]
                if {$capacity > 0} {
                    set highest [expr {max($highest, double($usage) / $capacity)}]
                }
                set cell_over [expr {$cell_over + $over}]
                foreach zone $inside {
                    set sums($zone,$name,capacity) [expr {$sums($zone,$name,capacity) + $capacity}]
                    set sums($zone,$name,usage) [expr {$sums($zone,$name,usage) + $usage}]
                    set sums($zone,$name,overflow) [expr {$sums($zone,$name,overflow) + $over}]
                    if {$over > 0} {
                        incr sums($zone,$name,gcells)
                    }
                }
            }
            if {$map ne ""} {
                puts $map [format "gcell %d %d %d %d %.3f %.0f" [lindex $grid_x $i] [lindex $grid_y $j] \
                    [lindex $grid_x $i+1] [lindex $grid_y $j+1] $highest $cell_over]
            }
        }
    }
    if {$map ne ""} {
        dict for {zone box} $zones {
            puts $map "zone [join $box { }] $zone"
        }
        close $map
    }
    set lines [list [format "%-26s %-5s %9s %9s %7s %9s %6s" zone layer capacity usage used overflow gcells]]
    set total 0
    foreach zone $names {
        foreach layer $layers {
            set name [$layer getName]
            set capacity $sums($zone,$name,capacity)
            set usage $sums($zone,$name,usage)
            set used [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
            lappend lines [format "%-26s %-5s %9.0f %9.0f %6.1f%% %9.0f %6d" $zone $name $capacity $usage $used \
                $sums($zone,$name,overflow) $sums($zone,$name,gcells)]
            if {$zone eq "all"} {
                set total [expr {$total + $sums($zone,$name,overflow)}]
            }
        }
    }
    return [join $lines \n]
}

# OVERFLOW AT FULL CAPACITY
# The first route has every track of met1 to met4. A gcell over its capacity
# here cannot be routed at any margin, so the stage stops on it.
set PADDED_CELLS [concat $TIE_CELLS sky130_fd_sc_hd__and2_0]
set_placement_padding -masters $PADDED_CELLS -left 1 -right 1
global_route -allow_congestion
set full_table [congestion_table $zones $layers overflow]

# LAYER ADJUSTMENTS
# The route that detailed routing follows keeps a margin on each layer, most
# on the lower layers, which carry the pin access and the rails. Larger cuts
# (0.45 and 0.35 on met1 and met2) pushed the mouth of the east group's south
# band far over the margin, where the route at full capacity still had room.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10

# GLOBAL ROUTE
global_route -allow_congestion
estimate_parasitics -global_routing
puts "after global route"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
set SETUP_MARGIN 0.10
set HOLD_MARGIN 0.15
global_route -start_incremental
repair_design_scan_free
repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement
source $flow_dir/keepouts.tcl
clear_keepouts [ord::get_db_block]
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The margin keeps the ratios well under the rule after the detailed router
# has moved wires between layers.
set DIODE_CELL sky130_fd_sc_hd__diode_2
repair_antennas $DIODE_CELL -ratio_margin 30
check_placement -verbose
set antenna_count [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna violations after repair: $antenna_count"

# CONGESTION REPORT
set margin_table [congestion_table $zones $layers over_margin $reports/congestion_map.txt]
set channel [open $reports/congestion_zones.rpt w]
puts $channel "Route at full capacity\n\n$full_table\n\nRoute with layer margins\n\n$margin_table"
close $channel
puts "overflow at full capacity: $overflow tracks, over the layer margins: $over_margin tracks"
puts $margin_table

# TIMING AFTER GLOBAL ROUTE
report_scenes $reports/global_route_timing.rpt
report_reset_release $reports/global_route_reset_release.rpt -scenes ss_100C_1v60
report_slack_summary
report_design_area

# OVERFLOW
if {$overflow > 0} {
    error "global route at full capacity leaves an overflow of $overflow tracks"
}

# SAVE
write_db $::env(RESULTS_DIR)/4_global_route.odb
write_def $::env(RESULTS_DIR)/4_global_route.def
