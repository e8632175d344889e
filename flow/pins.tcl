# SIGNAL PINS
# Every signal pin keeps release 3.0's edge and its order along that edge. Its
# place is release 3.0's, carried over piecewise linearly: along the long edges
# the stretch between the two macro groups maps onto the new stretch between
# them, and along the short edges the stretch beside the macro rows maps onto the
# new one. Each pin is then snapped to a track of its layer and kept at least
# PIN_MIN_TRACKS tracks after the pin before it.
set die [$block getDieArea]
set tech [ord::get_db_tech]

proc macro_span {block master_name} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend xs [list [$box xMin] [$box xMax]]
        lappend ys [$box yMin] [$box yMax]
    }
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set west_inner 0
    set east_inner [[$block getDieArea] xMax]
    foreach span $xs {
        lassign $span x0 x1
        if {$x1 < $middle} {
            set west_inner [expr {max($west_inner, $x1)}]
        } else {
            set east_inner [expr {min($east_inner, $x0)}]
        }
    }
    list $west_inner $east_inner [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}

proc map_linear {value from to} {
    foreach a [lrange $from 0 end-1] b [lrange $from 1 end] c [lrange $to 0 end-1] d [lrange $to 1 end] {
        if {$value <= $b} {
            return [expr {$c + double($value - $a) * ($d - $c) / ($b - $a)}]
        }
    }
    error "pins: $value lies beyond the edge $from"
}

# RELEASE 3.0'S LAYOUT
set record [open $PIN_RECORD]
set old_pins {}
set old_macros {}
while {[gets $record line] >= 0} {
    switch -- [lindex $line 0] {
        die { set old_die [lrange $line 1 4] }
        macro { lappend old_macros [lrange $line 2 5] }
        pin { lappend old_pins [lrange $line 1 end] }
    }
}
close $record
set macro_master [[ord::get_db] findMaster $STORE_MACRO]
set old_xs {}
set old_ys {}
set old_middle [expr {[lindex $old_die 2] / 2}]
set old_west 0
set old_east [lindex $old_die 2]
foreach macro $old_macros {
    lassign $macro master x y orient
    set x1 [expr {$x + [$macro_master getWidth]}]
    if {$x1 < $old_middle} {
        set old_west [expr {max($old_west, $x1)}]
    } else {
        set old_east [expr {min($old_east, $x)}]
    }
    lappend old_ys $y [expr {$y + [$macro_master getHeight]}]
}
set old_x_anchors [list 0 $old_west $old_east [lindex $old_die 2]]
set old_y_anchors [list 0 [tcl::mathfunc::min {*}$old_ys] [tcl::mathfunc::max {*}$old_ys] [lindex $old_die 3]]
lassign [macro_span $block $STORE_MACRO] new_west new_east new_low new_high
set new_x_anchors [list [$die xMin] $new_west $new_east [$die xMax]]
set new_y_anchors [list [$die yMin] $new_low $new_high [$die yMax]]

# PLACES
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
set placed 0
foreach edge {S N W E} {
    set last {}
    foreach pin $old_pins {
        lassign $pin name pin_edge layer_name x1 y1 x2 y2
        if {$pin_edge ne $edge} continue
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set width [expr {$x2 - $x1}]
        set depth [expr {$y2 - $y1}]
        if {$edge in {S N}} {
            lassign [$grid getGridPatternX 0] origin count step
            set along [map_linear [expr {($x1 + $x2) / 2}] $old_x_anchors $new_x_anchors]
        } else {
            lassign [$grid getGridPatternY 0] origin count step
            set along [map_linear [expr {($y1 + $y2) / 2}] $old_y_anchors $new_y_anchors]
        }
        set along [expr {$origin + round(($along - $origin) / double($step)) * $step}]
        if {$last ne "" && $along < $last + $PIN_MIN_TRACKS * $step} {
            set along [expr {$last + $PIN_MIN_TRACKS * $step}]
        }
        set last $along
        switch $edge {
            S { set box [list [expr {$along - $width / 2}] [$die yMin] [expr {$along + $width / 2}] [expr {[$die yMin] + $depth}]] }
            N { set box [list [expr {$along - $width / 2}] [expr {[$die yMax] - $depth}] [expr {$along + $width / 2}] [$die yMax]] }
            W { set box [list [$die xMin] [expr {$along - $depth / 2}] [expr {[$die xMin] + $width}] [expr {$along + $depth / 2}]] }
            E { set box [list [expr {[$die xMax] - $width}] [expr {$along - $depth / 2}] [$die xMax] [expr {$along + $depth / 2}]] }
        }
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < [$die xMin] || $bx1 > [$die xMax] || $by0 < [$die yMin] || $by1 > [$die yMax]} {
            error "pins: $name falls outside the die at $box"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pins: release 3.0's $name is not a port of the block"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $bx0 $by0 $bx1 $by1
        $bpin setPlacementStatus PLACED
        incr placed
    }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
        incr signal_pins
        if {[llength [$bterm getBPins]] != 1} {
            error "pins: [$bterm getName] has no place from release 3.0's record"
        }
    }
}
puts "pins: $placed of $signal_pins signal pins placed on release 3.0's edges in its order"
