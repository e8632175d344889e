set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(MACRO_TCL)
set STORE_MACRO $store_macro
set STORE_LEF $store_lef
set STORE_LIB $store_lib

# LIBRARIES
read_liberty $SLOW_LIB
read_liberty $STORE_LIB

# DESIGN
if {[info exists ::env(LOAD_DB)]} {
    read_db $::env(LOAD_DB)
} else {
    read_lef $TECH_LEF
    read_lef $SC_LEF
    read_lef $STORE_LEF
    read_verilog $::env(NETLIST)
    link_design $DESIGN_NAME
}

# CONSTRAINTS
# Object queries inside the SDC are made strict while it is read, so that a
# name that matches nothing stops the run instead of leaving a warning.
set sdc_getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach getter $sdc_getters {
    rename $getter lenient_$getter
    proc $getter {args} [string map [list GETTER $getter] {
        set found [lenient_GETTER {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "SDC: GETTER $args matches nothing"
        }
        return $found
    }]
}
foreach sdc_file $::env(SDC_FILE) {
    read_sdc $sdc_file
}
foreach getter $sdc_getters {
    rename $getter {}
    rename lenient_$getter $getter
}

# PARASITICS AND LAYERS
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
if {[info exists ::env(LOAD_DB)]} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
        -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
}
