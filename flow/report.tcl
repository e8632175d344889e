source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)
set stage $::env(REPORT_STAGE)
estimate_parasitics -placement

# CONSTRAINT CHECK
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints leave paths unchecked"
}

# WORST PATHS
set timing $reports/${stage}_timing.rpt
report_checks -path_delay max -group_path_count $REPORT_PATHS -endpoint_path_count 1 \
    -format end > $timing
report_checks -path_delay max -group_path_count $REPORT_PATHS -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_tns -digits 3 >> $timing
set violations "violating endpoints [sta::endpoint_violation_count max]"
set channel [open $timing a]
puts $channel $violations
close $channel
report_wns -digits 3
report_tns -digits 3
puts $violations

# RESET RELEASE
source $flow_dir/scenes.tcl
report_reset_release $reports/${stage}_reset_release.rpt

# READ ADDRESS BROADCAST
# Arrival and slack at each bank's read address and select pins, with the
# bank's distance from the middle of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]
set lines [list [format "%-34s %-6s %12s %12s %10s" macro orient "distance um" "arrival ns" "slack ns"]]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $STORE_MACRO} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $die_middle) / $dbu}]
    lappend banks [list $inst $distance]
}
foreach bank [lsort -real -index 1 $banks] {
    lassign $bank inst distance
    set name [$inst getName]
    set arrival 0.0
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set port [get_property $pin name]
        if {![string match addr1* $port] && $port ne "csb1"} continue
        set arrival [expr {max($arrival, [get_property $pin arrival_max])}]
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend lines [format "%-34s %-6s %12.0f %12.3f %10.3f" $name [$inst getOrient] $distance $arrival $slack]
}
set farthest [lindex [lsort -real -index 1 $banks] end 1]
set broadcast $reports/${stage}_read_address.rpt
set channel [open $broadcast w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
foreach bank $banks {
    lassign $bank inst distance
    if {$distance < $farthest} continue
    set name [$inst getName]
    report_checks -path_delay max -to [get_pins [list $name/addr1* $name/csb1]] \
        -fields {slew cap fanout} -digits 3 >> $broadcast
}

# FUNCTIONAL MODE
set functional $reports/${stage}_timing_func.rpt
report_checks -path_delay max -group_path_count $REPORT_PATHS -endpoint_path_count 1 \
    -format end > $functional
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $functional
report_wns -digits 3 >> $functional
report_tns -digits 3 >> $functional
set channel [open $functional a]
puts $channel "violating endpoints [sta::endpoint_violation_count max]"
close $channel
