set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
read_liberty $::env(SYNTH_CELL_LIB)
read_liberty $::env(SYNTH_MACRO_LIB)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
read_lef $::env(SYNTH_MACRO_LEF)

# CELLS
# Scan flops and clock gates are left to the flow, which swaps every flop for its scan twin after the floorplan.
# Enable flops are barred too, so that each flop has a plain scan twin.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdlclkp*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# DESIGN
read_rtl -top $top -parameter ENERGY_DEPTH=$::env(ENERGY_DEPTH) {*}$::env(SYNTH_SOURCES)
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_reset_inputs {rst_sample_n presetn}
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
# Synthesis takes 5% more late derate than sign-off, to leave room for the wires that placement adds.
set_timing_derate -late 1.10
# A clock gate that the enable logic holds open would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# BUILD
synthesize -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
write_netlist $out/${top}_hier.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/checks.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
