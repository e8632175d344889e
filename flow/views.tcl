set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(MACRO_TCL)
set views $::env(VIEWS_DIR)

# Without CORNER the session writes the abstract and the netlist. With CORNER it
# writes that corner's parasitics and timing model, and loads no other library.
# With several corners loaded, the fast model takes the slow clock-to-output and
# hides hold misses at the top.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# MODE names the constraints' mode. The shift session of a corner reads the
# parasitics that its functional session wrote, and its model's name ends in _shift.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { error "unknown mode $mode" }
set model_name [expr {$mode eq "func" ? "${DESIGN_NAME}_$corner" : "${DESIGN_NAME}_${corner}_$mode"}]

# LIBRARIES
if {$corner ne ""} {
    set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $cell_lib
    read_liberty $store_lib
}

# DESIGN
read_db $::env(LOAD_DB)

# The session must hold this corner's cell library and the store's view, and no other.
if {$corner ne ""} {
    set loaded [lsort [lmap library [get_libs *] {file normalize [$library filename]}]]
    set expected [lsort [list [file normalize $cell_lib] [file normalize $store_lib]]]
    puts "libraries: $loaded"
    if {$loaded ne $expected} {
        error "corner $corner: libraries $loaded, expected $expected"
    }
}

# ABSTRACT AND NETLIST
if {$corner eq ""} {
    # Every layer in use is closed over the whole die. The met5 obstruction is
    # narrowed to the bands between the supply straps afterwards.
    write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef

    # Fillers, taps and decaps carry no signal.
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $views/$DESIGN_NAME.v
    exit
}

# PARASITICS
# SPEF_IN names sign-off's extraction of this corner, which is then handed off as it
# is. Otherwise the kit's Calibre-fitted OpenRCX rules are used, max at the slow
# corner and min at the fast one, with the cut resistances that sign-off's
# extraction sets. The technology LEF gives the cuts none.
set spef $views/${DESIGN_NAME}_$corner.spef
if {$mode ne "func"} {
    if {![file isfile $spef]} { error "no $spef: the functional session of $corner writes it" }
} elseif {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
    # Copied by cp, since file copy keeps the source's date, older than the stamp.
    exec cp $::env(SPEF_IN) $spef
} else {
    set rc_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
    write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The port budgets are taken against the built tree. The SDC has no driving
# cell on the inputs, which the model would otherwise add to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $model_name -cell_name $DESIGN_NAME $views/$model_name.lib
