# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The store macros have a typical view only, so they carry twice the derate of the cells.
set store_macro [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -early 0.90 $store_macro
set_timing_derate -cell_delay -late 1.10 $store_macro
set_timing_derate -cell_check -late 1.10 $store_macro

# TRANSITION LIMIT
# The store macro's view limits addr0, addr1 and wmask0 to 0.04 ns, which no cell of the kit meets.
# Those pins are held to this design limit instead, two thirds of the cells' own 1.5 ns.
set_max_transition 1.0 [current_design]
