source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(MACRO_TCL)
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $store_lef
read_def $::env(DEF_FILE)

# The banks are listed before the SDC is read, since it reuses the name store_macro.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $store_macro} {
        lappend macros [$inst getName]
    }
}

# LIMITS AND ESTIMATES
set corner $::env(CORNER)
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 0.5}]   ;# the block's share of the 3% per rail
set macro_power 0.005                   ;# W per bank, estimate
set data_activity 0.1                   ;# transitions per cycle of the fastest clock, estimate
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
if {![regexp {_([0-9])v([0-9]+)$} $corner -> volts_int volts_frac]} {
    error "no supply voltage in corner name $corner"
}
set supply [expr {double("$volts_int.$volts_frac")}]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set passed 0
set failed 0
proc verdict {item ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

# LIBRARIES AND CONSTRAINTS
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $store_lib
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The platform's via values are not the kit's (via3 and via4 are about ten and sixty
# times too low), so every cut layer is set to the kit's resistance per cut here.
source $PLATFORM_DIR/setRC.tcl
foreach {layer ohms} $cut_ohms {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
estimate_parasitics -placement

# POWER
set_power_activity -global -activity $data_activity
set_power_activity -input -activity $data_activity
report_power -digits 4

set liberty_macro_power 0.0
foreach name $macros {
    set liberty_macro_power [expr {$liberty_macro_power + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]}]
    set_pdnsim_inst_power -inst $name -power $macro_power
}
verdict macros [expr {[llength $macros] == 8}] \
    [format "%d banks at %.1f mW each (Liberty, typical only: %.2f mW each)" [llength $macros] \
        [expr {$macro_power * 1e3}] [expr {[llength $macros] ? 1e3 * $liberty_macro_power / [llength $macros] : 0}]]

# SUPPLY PINS
# The grid is fed where sign-off feeds it, over the block pins on their highest layer.
set top_layer [[lindex [lsort -integer -decreasing -index 0 [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    list [$layer getRoutingLevel] $layer
}]] 0 1] getName]
set rails {}
foreach net_name [list $POWER_NET $GROUND_NET] {
    set net [$block findNet $net_name]
    set shapes 0
    set other_layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer eq $top_layer} {
                        incr shapes
                    } else {
                        lappend other_layers $layer
                    }
                }
            }
        }
    }
    verdict pins:$net_name [expr {$shapes > 0 && [llength $other_layers] == 0}] \
        "$shapes pin shapes on $top_layer, others on [expr {[llength $other_layers] ? [lsort -unique $other_layers] : {none}}]"
    if {$shapes > 0} {
        lappend rails $net_name
    }
}

# IR DROP
set_pdnsim_net_voltage -net $POWER_NET -voltage $supply
set_pdnsim_net_voltage -net $GROUND_NET -voltage 0.0
foreach net_name $rails {
    set voltages $out_dir/$net_name.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net_name -voltage_file $voltages -error_file $out_dir/$net_name.error.rpt

    # Worst terminal on the rail, from the solver's voltage file.
    set channel [open $voltages]
    set header [gets $channel]
    set terminals 0
    set unparsed 0
    set worst 0.0
    set worst_at ""
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            incr unparsed
            continue
        }
        incr terminals
        set volts [lindex $fields 5]
        set drop [expr {$net_name eq $POWER_NET ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "[lindex $fields 0] at [lindex $fields 3], [lindex $fields 4] um"
        }
    }
    close $channel
    set readable [expr {[string match "Instance,*Voltage" $header] && $terminals > 0 && $unparsed == 0}]
    verdict voltages:$net_name $readable "$terminals terminals read, $unparsed lines unparsed"
    set worst_pct [expr {100.0 * $worst / $supply}]
    verdict drop:$net_name [expr {$readable && $worst_pct <= $limit_pct}] \
        [format "worst %.2f mV, %.3f%% of %.2f V (limit %.1f%%), %s" [expr {1e3 * $worst}] $worst_pct $supply $limit_pct $worst_at]
}

# SUMMARY
puts "corner $corner, supply $supply V, data activity $data_activity, $top_layer pins as sources"
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
