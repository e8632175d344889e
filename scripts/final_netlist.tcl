read_db $::env(LOAD_DB)

# Fillers and taps carry no signal, so they are left out of the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
