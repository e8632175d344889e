source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_procs.tcl
source $flow_dir/spare_procs.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

# STARTING POINT
set record [placement_record $block]
set kinds [read_spare_kinds $::env(SPARE_CELLS)]
set core [$block getCoreArea]
puts "spare kinds: [expr {[llength $kinds] / 3}], cells per cluster: [cluster_size $kinds]"

# KEEP-OUTS
# The macro groups' blockages, a zone around every signal pin and a strip
# along each met4 strap, where the via stacks down to the rails leave a later
# fix too few tracks to reach a spare's pins.
set keepouts [lmap blockage [$block getBlockages] {box_um [$blockage getBBox]}]
if {![llength $keepouts]} {
    error "no placement blockage over the macro groups"
}
set pin_zones {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_zones [grow [box_um $box] $SPARE_PIN_ZONE]
        }
    }
}
set straps {}
foreach net_name [list $POWER_NET $GROUND_NET] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
            lappend straps [grow [box_um $wire] $SPARE_STRAP_MARGIN 0]
        }
    }
}
if {![llength $pin_zones] || ![llength $straps]} {
    error "found [llength $pin_zones] pin zones and [llength $straps] met4 straps"
}
puts "keep-outs: [llength $keepouts] blockages, [llength $pin_zones] pin zones, [llength $straps] met4 straps"

# CLUSTER PLACES
set clusters [spare_cluster_places $block $keepouts]
puts "clusters: [llength $clusters], of which [llength [lsearch -all -index 1 $clusters centre]] on the lattice"

# FREE SITES
# The search grows from each cluster's place, row by row, over sites that no
# cell or padding holds, and keeps every spare out of the keep-outs. The
# spares are fixed, so that the legalization after repair in the routing
# stages leaves every cluster where the reach was planned.
set rows [row_index $block]
set taken [occupied_index $block [concat $TIE_CELLS $SPARE_PADDED_CELLS]]
set spare_sites 0
set plan [open $reports/spare_plan.txt w]
puts $plan [format "%-8s %-12s %10s %10s %10s %10s" cluster origin target_x target_y place_x place_y]
set index 0
foreach cluster $clusters {
    lassign $cluster place origin
    set name [format "spare_c%03d" $index]
    set cells {}
    foreach {kind master count} $kinds {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list ${name}_${kind}_$copy $master]
        }
    }
    lappend cells [list ${name}_tie_0 $SPARE_TIE_CELL]
    set cells [lsort -decreasing -command [list compare_width $db] $cells]
    set boxes {}
    foreach cell $cells {
        lassign $cell cell_name master_name
        set master [$db findMaster $master_name]
        set padding [expr {$master_name in $TIE_CELLS ? 1 : 0}]
        set spot [free_spot $rows $taken $master $padding $place \
            [concat $keepouts $pin_zones $straps] $SPARE_SEARCH]
        if {$spot eq ""} {
            error "no free sites for $cell_name within $SPARE_SEARCH um of $place"
        }
        lassign $spot x y orient site
        set inst [odb::dbInst_create $block $master $cell_name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        mark_taken taken $y $x [$master getWidth] $padding $site
        incr spare_sites [expr {[$master getWidth] / $site}]
        lappend boxes [box_um [$inst getBBox]]
    }
    lassign [centre_of $boxes] place_x place_y
    puts $plan [format "%-8s %-12s %10.2f %10.2f %10.2f %10.2f" [format c%03d $index] $origin \
        {*}$place $place_x $place_y]
    incr index
}
close $plan
puts "spares: $index clusters placed on $spare_sites free sites"

# TIE NETS
# Every input of a cluster's spares, clock, reset and scan pins included,
# is held low by the cluster's own tie cell. The outputs stay open.
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
    }
}
set tied_pins 0
foreach cluster [lsort [dict keys $members]] {
    set tie [$block findInst ${cluster}_tie_0]
    set net [odb::dbNet_create $block ${cluster}_lo]
    [$tie findITerm LO] connect $net
    foreach inst [dict get $members $cluster] {
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
                incr tied_pins
            }
        }
    }
}
if {[dict size $members] != $index} {
    error "[dict size $members] clusters found after placing $index"
}
puts "tie nets: [dict size $members], spare inputs tied: $tied_pins"

# Repair in the later stages must neither buffer a tie net nor resize a spare.
foreach cluster [dict keys $members] {
    [$block findNet ${cluster}_lo] setDoNotTouch 1
    foreach inst [dict get $members $cluster] {
        $inst setDoNotTouch 1
    }
}

# SUPPLIES
global_connect
set unpowered {}
foreach inst [concat {*}[dict values $members]] {
    foreach pin {VPWR VGND} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend unpowered [$inst getName]/$pin
        }
    }
}
if {[llength $unpowered]} {
    error "[llength $unpowered] spare supply pins on no supply net, such as [lrange $unpowered 0 4]"
}

# CHECKS
check_placement -verbose
check_start_cells $block $record
set stray {}
foreach inst [concat {*}[dict values $members]] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            lappend stray [$inst getName]
        }
    }
}
if {[llength $stray]} {
    error "[llength $stray] spares in the macro groups' blockages, such as [lrange $stray 0 4]"
}

# SAVE
write_db $results/2_4_spare.odb
write_def $results/2_4_spare.def
