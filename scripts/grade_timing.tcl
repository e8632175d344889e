# Timing of a routed layout on extracted parasitics: the worst endpoints, the
# violating ones counted by slack and by unit, and the worst path of each unit taken
# apart into logic depth, cell and wire delay and its span. DELAY is max for setup
# (the default) or min for hold.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# UNITS
# The first pattern that matches an instance name gives its unit.
set unit_patterns {
    {delay line}      {^g_channel\[\d\]\.u_channel\.raw_line}
    {CFD}             {^g_channel\[\d\]\.u_channel\.u_cfd\.}
    {energy}          {^g_channel\[\d\]\.u_channel\.u_energy\.}
    {capture}         {^g_channel\[\d\]\.u_channel\.u_capture\.}
    {trigger}         {^g_channel\[\d\]\.u_channel\.}
    {coincidence}     {^u_coinc\.}
    {page manager}    {^u_page_mgr\.}
    {store capture}   {^u_store\.g_bank\[\d\]\.capture_q}
    {store read}      {^u_store\.(read_select_q|g_bank\[\d\]\.u_macro/(addr1|csb1))}
    {store write}     {^u_store\.}
    {readout}         {^u_readout\.}
    {register file}   {^u_regs\.}
    {bridge}          {^u_apb\.}
    {reset}           {^u_reset_}
}
set units [concat [dict keys $unit_patterns] [list ports other {reset release} {clock crossing}]]

proc unit_of {name} {
    global unit_patterns
    set name [string map {\\ {}} $name]
    dict for {unit pattern} $unit_patterns {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return other
}

proc pin_name {pin} {
    return [string map {\\ {}} [get_full_name $pin]]
}

proc pin_unit {pin} {
    if {[$pin is_top_level_port]} {
        return ports
    }
    return [unit_of [pin_name $pin]]
}

proc pin_point {pin} {
    global block
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A path from a port, from a reset synchronizer, or from one clock to the other
# is a class of its own, whatever unit it ends in.
proc path_class {end} {
    set start [sta::get_property $end startpoint]
    if {[$start is_top_level_port]} {
        return ports
    }
    if {[regexp {^u_reset_} [pin_name $start]]} {
        return {reset release}
    }
    set launch [sta::get_property $end startpoint_clock]
    set capture [sta::get_property $end endpoint_clock]
    if {$launch ni {"" NULL} && $capture ni {"" NULL} && [get_full_name $launch] ne [get_full_name $capture]} {
        return {clock crossing}
    }
    return [pin_unit [sta::get_property $end endpoint]]
}

# SLACK BINS
set bins {-3.0 -2.0 -1.5 -1.0 -0.5 0.0}
proc bin_of {slack} {
    global bins
    set lower -inf
    foreach upper $bins {
        if {$slack < $upper} {
            return "$lower..$upper"
        }
        set lower $upper
    }
    return met
}

set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "max"}]
set out [open $::env(OUT_FILE) w]

# WORST ENDPOINTS
set listed 12
set all_ends [sta::find_timing_paths -path_delay $delay -group_path_count $listed -endpoint_path_count 1 -sort_by_slack]
set wns [expr {[llength $all_ends] ? [sta::get_property [lindex $all_ends 0] slack] : 0.0}]
set worst_lines {}
foreach end $all_ends {
    lappend worst_lines [list [sta::get_property $end slack] [format "%7.3f  %-14s %s -> %s" \
        [sta::get_property $end slack] [path_class $end] \
        [pin_name [sta::get_property $end startpoint]] [pin_name [sta::get_property $end endpoint]]]]
}
set worst_lines [lmap line [lrange [lsort -real -index 0 $worst_lines] 0 [expr {$listed - 1}]] {
    lindex $line 1
}]
if {[llength $all_ends]} {
    set wns [lindex [lsort -real [lmap end $all_ends { sta::get_property $end slack }]] 0]
}

# A later search frees the path ends of this one, so it stays the last.
set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack]
set count [dict create]
set total [dict create]
set worst [dict create]
set tns 0.0
foreach end $ends {
    set slack [expr {[sta::get_property $end slack]}]
    set tns [expr {$tns + $slack}]
    set unit [path_class $end]
    dict incr count "$unit|[bin_of $slack]"
    dict incr total $unit
    if {![dict exists $worst $unit]} {
        dict set worst $unit $end
    }
}

puts $out [format "%s: worst slack %.3f ns, total negative slack %.1f ns, %d violating endpoints" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $wns $tns [llength $ends]]
puts $out ""
puts $out [format "%7s  %-14s %s" slack class "start -> end"]
puts $out [join $worst_lines \n]
puts $out ""

# BY UNIT AND BIN
set header [format "%-14s %6s" unit all]
set lower -inf
foreach upper $bins {
    append header [format " %10s" "$lower..$upper"]
    set lower $upper
}
puts $out $header
foreach unit $units {
    if {![dict exists $total $unit]} continue
    set line [format "%-14s %6d" $unit [dict get $total $unit]]
    set lower -inf
    foreach upper $bins {
        set key "$unit|$lower..$upper"
        append line [format " %10d" [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]]
        set lower $upper
    }
    puts $out $line
}
puts $out ""

# WORST PATH OF EACH UNIT
# Depth counts the cells on the data path, and bufs the buffers and inverters among them.
# Wire delay is the delay from each driver to the next pin; span is the Manhattan
# distance from the start to the end, and reach the largest distance of any pin on
# the path from the start.
puts $out [format "%-14s %7s %5s %5s %6s %6s %7s %7s  %s" unit slack depth bufs cell wire span reach "start -> end"]
foreach unit $units {
    if {![dict exists $worst $unit]} continue
    set end [dict get $worst $unit]
    set points [sta::get_property $end points]
    set depth 0
    set buffers 0
    set cell 0.0
    set wire 0.0
    set reach 0
    set previous {}
    set previous_arrival 0.0
    set start_point {}
    foreach point $points {
        set pin [sta::get_property $point pin]
        set arrival [sta::get_property $point arrival]
        set xy [pin_point $pin]
        if {$start_point eq ""} {
            set start_point $xy
        }
        set distance [expr {abs([lindex $xy 0] - [lindex $start_point 0]) + abs([lindex $xy 1] - [lindex $start_point 1])}]
        if {$distance > $reach} {
            set reach $distance
        }
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
                set cell [expr {$cell + $step}]
                incr depth
                set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                if {[regexp {__(buf|inv|clkbuf|clkinv|dly|clkdly)} [$master getName]]} {
                    incr buffers
                }
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set start [sta::get_property $end startpoint]
    set finish [sta::get_property $end endpoint]
    set span [expr {abs([lindex [pin_point $finish] 0] - [lindex $start_point 0]) \
        + abs([lindex [pin_point $finish] 1] - [lindex $start_point 1])}]
    puts $out [format "%-14s %7.3f %5d %5d %6.2f %6.2f %7.0f %7.0f  %s -> %s" $unit \
        [sta::get_property $end slack] $depth $buffers $cell $wire \
        [expr {double($span) / $dbu}] [expr {double($reach) / $dbu}] [pin_name $start] [pin_name $finish]]
}
close $out
