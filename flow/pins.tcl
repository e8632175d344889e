set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# CONVERTER, SOUTH EDGE
# Each channel's 14 bits sit under its own slice of the centre zone.
set slice [expr {($centre_x1 - $centre_x0) / 8.0}]
for {set channel 0} {$channel < 8} {incr channel} {
    set names {}
    for {set bit 0} {$bit < 14} {incr bit} {
        lappend names "adc_data\[[expr {14 * $channel + $bit}]\]"
    }
    set x0 [expr {$centre_x0 + $channel * $slice + $PIN_SLICE_MARGIN}]
    set x1 [expr {$centre_x0 + ($channel + 1) * $slice - $PIN_SLICE_MARGIN}]
    set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1 -group -order
}
set centre [expr {($centre_x0 + $centre_x1) / 2.0}]
place_pin -pin_name clk_sample -layer $IO_PLACER_V -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_sample_n -layer $IO_PLACER_V -location [list [expr {$centre - $PIN_SLICE_MARGIN / 2.0}] 0] -force_to_die_boundary

# EVENT STREAM, TIME, VALIDATION AND TRIGGER, NORTH EDGE
set north_pins {ev_data* ev_valid ev_last ev_ready ts_time* ext_valid trig_out}
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$centre_x0-$centre_x1

# APB, WEST EDGE
# Inputs enter beside the south band of the west group, outputs leave beside
# the north band.
set apb_inputs {pclk presetn psel penable pwrite paddr* pwdata*}
set apb_outputs {prdata* pready pslverr}
set_io_pin_constraint -pin_names [get_ports $apb_inputs] -region left:0-$lower_y
set_io_pin_constraint -pin_names [get_ports $apb_outputs] -region left:$upper_top-$die_y1

# TEST, EAST EDGE
set test_inputs {scan_en test_mode scan_in*}
set_io_pin_constraint -pin_names [get_ports $test_inputs] -region right:0-$lower_y
set_io_pin_constraint -pin_names [get_ports scan_out*] -region right:$upper_top-$die_y1

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# RELEASE 1.3'S PIN PLACES
# The block must drop into the chip top in release 1.3's place, so every signal pin
# goes back to the box that release 1.3 gave it. Each box must lie on the edge that
# the placer chose above, which holds the table to the constraints.
set tech [ord::get_db_tech]
set channel [open $PIN_TABLE]
set moved 0
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin table names $name, which the block does not have"
    }
    set old [lindex [$bterm getBPins] 0]
    set old_box [$old getBBox]
    set status [$old getPlacementStatus]
    set edges [list [expr {[$old_box xMin] == [$die xMin]}] [expr {[$old_box yMin] == [$die yMin]}] \
        [expr {[$old_box xMax] == [$die xMax]}] [expr {[$old_box yMax] == [$die yMax]}]]
    set new_edges [list [expr {$x1 == [$die xMin]}] [expr {$y1 == [$die yMin]}] \
        [expr {$x2 == [$die xMax]}] [expr {$y2 == [$die yMax]}]]
    if {$edges ne $new_edges} {
        error "pin $name: the table puts it on another edge than the constraints"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
    incr moved
}
close $channel
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
        incr signal_pins
    }
}
if {$moved != $signal_pins} {
    error "pin table holds $moved pins of the block's $signal_pins signal pins"
}
puts "pins: $moved signal pins placed as in release 1.3"
