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
