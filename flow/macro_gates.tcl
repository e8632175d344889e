# MACRO CLOCK GATES
# Each macro clock pin is driven by a clock gate of its own. Left to placement,
# a gate would sit outside the group's keep-out, up to 470 um of wire from a
# pin that faces the inner channel, so each is fixed in the halo just off its
# pin, where the tree's leaf buffer then finds it.
set gate_step 2.0                       ;# from the macro edge to the gate's row
set gates_placed 0
set placed_boxes {}
foreach other [$block getInsts] {
    if {[$other isPlaced]} {
        set box [$other getBBox]
        lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [dict values $banks] {
    set macro_box [$inst getBBox]
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        set gate ""
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match $CLOCK_GATE_MATCH [[[$driver getInst] getMaster] getName]]} {
                    set gate [$driver getInst]
                }
            }
        }
        if {$gate eq ""} {
            error "[$inst getName]/$pin_name is not driven by a clock gate"
        }

        # Side of the macro that the pin lies on, and a point just outside it
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set step [expr {round($gate_step * $dbu)}]
        set master [$gate getMaster]
        set gate_width [$master getWidth]
        set gate_height [$master getHeight]
        set distances [list \
            bottom [expr {$pin_y - [$macro_box yMin]}] top [expr {[$macro_box yMax] - $pin_y}] \
            left [expr {$pin_x - [$macro_box xMin]}] right [expr {[$macro_box xMax] - $pin_x}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        switch $side {
            bottom { set x [expr {$pin_x - $gate_width / 2}]; set y [expr {[$macro_box yMin] - $step - $gate_height}] }
            top    { set x [expr {$pin_x - $gate_width / 2}]; set y [expr {[$macro_box yMax] + $step}] }
            left   { set x [expr {[$macro_box xMin] - $step - $gate_width}]; set y [expr {$pin_y - $gate_height / 2}] }
            right  { set x [expr {[$macro_box xMax] + $step}]; set y [expr {$pin_y - $gate_height / 2}] }
        }

        # Nearest row and site with room beside the taps
        set best ""
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set distance [expr {abs([$row_box yMin] - $y)}]
            if {[$row_box xMin] > $x || [$row_box xMax] < $x + $gate_width} continue
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row]
            }
        }
        if {$best eq ""} {
            error "no row beside [$inst getName]/$pin_name"
        }
        set row [lindex $best 1]
        set row_box [$row getBBox]
        set site_step [[$row getSite] getWidth]
        set origin [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_step) * $site_step}]
        set placed 0
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
            set left_x [expr {$origin + $shift * $site_step}]
            set free 1
            foreach box $placed_boxes {
                lassign $box box_x0 box_y0 box_x1 box_y1
                if {$box_x1 > $left_x && $box_x0 < $left_x + $gate_width &&
                    $box_y1 > [$row_box yMin] && $box_y0 < [$row_box yMin] + $gate_height} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $gate setOrient [$row getOrient]
                $gate setLocation $left_x [$row_box yMin]
                $gate setPlacementStatus FIRM
                lappend placed_boxes [list $left_x [$row_box yMin] [expr {$left_x + $gate_width}] \
                    [expr {[$row_box yMin] + $gate_height}]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "no free site for [$gate getName] beside [$inst getName]/$pin_name"
        }
        incr gates_placed
        puts [format "macro gate %s at (%.2f, %.2f) %s of %s/%s" [$gate getName] \
            [expr {$left_x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] $side [$inst getName] $pin_name]
    }
}
puts "macro gates placed: $gates_placed"
