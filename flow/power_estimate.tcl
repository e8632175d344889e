source [file join [file dirname [info script]] settings.tcl]
source $::env(MACRO_TCL)
set out_dir $::env(OUT_DIR)

# LIBRARIES
read_liberty $SLOW_LIB
read_liberty $::env(STORE_LIBERTY)

# LAYOUT
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $store_lef
read_def $::env(DEF_FILE)

# PORTS
# No clock is defined. A clock would give every pin of its network the full
# clock rate, gated branches included, in place of the simulated activity.
read_sdc $::env(PORT_SDC)

# PARASITICS
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "parasitics: extracted, $::env(SPEF_FILE)"
} else {
    source $PLATFORM_DIR/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

# CLOCK NETWORK
# Input pins on the clock nets, from the clock ports through buffers, inverters
# and clock gates. Sinks are the pins of cells that are neither buffers nor
# inverters.
set tree_cell_pattern {__(clkbuf|clkinv|buf|inv|bufbuf|bufinv|clkdlybuf4s[0-9]+)_[0-9]+$}
set gate_cell_pattern {__s?dlclkp_[0-9]+$}
set clock_pins {}
set clock_sinks {}
set block [ord::get_db_block]
set work [lmap port $::env(CLOCK_PORTS) {get_nets [[[$block findBTerm $port] getNet] getName]}]
while {[llength $work]} {
    set work [lassign $work net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend clock_pins $pin
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp $tree_cell_pattern $master]} {
            lappend clock_sinks $pin
        }
        if {[regexp $tree_cell_pattern $master] || [regexp $gate_cell_pattern $master]} {
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                lappend work {*}[get_nets -quiet -of_objects $out]
            }
        }
    }
}

# Before the tree is built, a port or a clock gate drives hundreds of clock pins
# through one net, and the slew found there (hundreds of ns) also caps the pins'
# activity. Those pins are given the slew that the tree delivers instead.
set tree_nets [llength [get_nets -quiet clknet*]]
if {$tree_nets == 0} {
    set_assigned_transition $::env(CLOCK_SLEW) $clock_pins
    puts "clock network: no tree, [llength $clock_pins] clock pins at $::env(CLOCK_SLEW) ns"
} else {
    puts "clock network: tree of $tree_nets nets, [llength $clock_pins] clock pins"
}

# ACTIVITY
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)

# UNANNOTATED PINS
# Every connected signal pin must take its activity from the simulation. A pin
# that a tie cell holds counts as annotated.
set pins 0
set unannotated 0
set origins {}
set missing [open $out_dir/unannotated.txt w]
foreach pin [get_pins -of_objects [get_cells *]] {
    if {[$pin is_pwr_gnd] || [get_nets -quiet -of_objects $pin] eq ""} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {saif constant}} {
        incr unannotated
        puts $missing "[get_full_name $pin] $origin"
    }
}
close $missing
puts "activity: $pins pins, [join [lmap {origin count} $origins {string cat "$origin $count"}] {, }]"
puts "unannotated pins: $unannotated"
if {$unannotated > $::env(UNANNOTATED_LIMIT)} {
    error "$unannotated pins have no simulated activity, more than $::env(UNANNOTATED_LIMIT)"
}

# POWER
report_power -digits 4

# CLOCK SINKS
set slews [lmap pin $clock_sinks {get_property $pin slew_max}]
puts [format "clock sink slew: %d sinks, mean %.3f ns, max %.3f ns" [llength $slews] \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [tcl::mathfunc::max {*}$slews]]
set toggles [lmap pin $clock_sinks {lindex [get_property $pin activity] 0}]
puts [format "clock sink toggles: %.3f per ns" [expr {[tcl::mathop::+ {*}$toggles] * 1e-9}]]

# INSTANCE TABLE
# Names lose the DEF's escapes, as in sign-off's instance table, so that the
# breakdown finds them in the DEF.
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
