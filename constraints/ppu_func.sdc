# CLOCKS
create_clock -name clk_sample -period 10.0 [get_ports clk_sample]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ppu_common.sdc]
source /opt/signoff/sdc.tcl

# CONVERTER
set sample [at_mean_arrival clk_sample]
set_input_delay {*}$sample -max 3.5 [get_ports adc_data*]
set_input_delay {*}$sample -min 0.0 [get_ports adc_data*]

# EVENT STREAM
set stream_out [get_ports {ev_data* ev_valid ev_last}]
set_output_delay {*}$sample -max 4.0 $stream_out
set_output_delay {*}$sample -min 0.0 $stream_out
set_input_delay {*}$sample -max 4.5 [get_ports ev_ready]
set_input_delay {*}$sample -min 0.0 [get_ports ev_ready]

# TIME AND VALIDATION
set_input_delay {*}$sample -max 4.5 [get_ports {ts_time* ext_valid}]
set_input_delay {*}$sample -min 0.0 [get_ports {ts_time* ext_valid}]

# TRIGGER
set_output_delay {*}$sample -max 4.5 [get_ports trig_out]
set_output_delay {*}$sample -min 0.0 [get_ports trig_out]

# APB
set apb [at_mean_arrival pclk]
set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 16.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# TEST PORTS
# The chains are idle in this mode. Their ports take half of the sample clock's period. A chain end on a pclk
# flop is then timed under the crossing bound.
set scan_in [get_ports scan_in*]
set_input_delay {*}$sample -max 5.0 $scan_in
set_input_delay {*}$sample -min 0.0 $scan_in
# The delays on scan_en and test_mode serve a flow that leaves them free, so that the paths they start are
# repaired. They count against the sample clock alone, and reach the pclk flops under the crossing bound.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$sample -max 5.0 $test_controls
set_input_delay {*}$sample -min 0.0 $test_controls
set_output_delay {*}$sample -max 5.0 [get_ports scan_out*]
set_output_delay {*}$sample -min 0.0 [get_ports scan_out*]

# RESETS
set resets [get_ports {rst_sample_n presetn}]
# Both resets assert asynchronously and are released by a synchronizer, so only their arrival at the clear pins is bounded.
set_max_delay -ignore_clock_latency 10.0 -from $resets
# No removal check applies to an asynchronous assertion.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Request and held address, data and direction from the bridge to the register file. A bound of one sample period lets the
# held words settle before the synchronized request that qualifies them.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks pclk] -to [get_clocks clk_sample]
# Acknowledge and held read data back to the bridge, bounded alike.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_sample] -to [get_clocks pclk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_sample]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks pclk]
