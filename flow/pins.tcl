# SIGNAL PINS
# Every signal pin keeps release 3.0's edge and its order along that edge. Its
# place is release 3.0's, carried over piecewise linearly: along the long edges
# the centre zone between the two keep-outs maps onto the new centre zone, so
# each channel's bits stay under its slice, and along the short edges the
# stretch beside the macro rows maps onto the new one. Each pin is then snapped
# to a track of its layer and kept at least PIN_MIN_TRACKS tracks after the pin
# before it.
set die [$block getDieArea]
set tech [ord::get_db_tech]

proc centre_zone_edges {boxes} {
    set boxes [lsort -integer -index 0 $boxes]
    if {[llength $boxes] != 2} {
        error "pins: [llength $boxes] keep-outs, expected the two macro groups'"
    }
    list [lindex $boxes 0 2] [lindex $boxes 1 0]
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
set old_keepouts {}
while {[gets $record line] >= 0} {
    switch -- [lindex $line 0] {
        die { set old_die [lrange $line 1 4] }
        keepout { lappend old_keepouts [lrange $line 1 4] }
        macro { lappend old_macros [lrange $line 2 5] }
        pin { lappend old_pins [lrange $line 1 end] }
    }
}
close $record
set macro_master [[ord::get_db] findMaster $STORE_MACRO]
set old_ys {}
foreach macro $old_macros {
    lassign $macro master x y orient
    lappend old_ys $y [expr {$y + [$macro_master getHeight]}]
}
set old_x_anchors [concat 0 [centre_zone_edges $old_keepouts] [lindex $old_die 2]]
set old_y_anchors [list 0 [tcl::mathfunc::min {*}$old_ys] [tcl::mathfunc::max {*}$old_ys] [lindex $old_die 3]]
set new_keepouts [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set new_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $STORE_MACRO} continue
    lappend new_ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set new_x_anchors [concat [$die xMin] [centre_zone_edges $new_keepouts] [$die xMax]]
set new_y_anchors [list [$die yMin] [tcl::mathfunc::min {*}$new_ys] [tcl::mathfunc::max {*}$new_ys] [$die yMax]]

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
