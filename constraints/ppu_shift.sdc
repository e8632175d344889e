# CLOCKS
# The tester pulses both clocks in phase while shifting, so chains that pass between the two domains are timed as one clock.
create_clock -name clk_sample -period 50.0 [get_ports clk_sample]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Every flop loads from its chain while shifting.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ppu_common.sdc]
source /opt/signoff/sdc.tcl

# SAMPLE SIDE PORTS
set sample [at_mean_arrival clk_sample]
set sample_in [get_ports {adc_data* ev_ready ts_time* ext_valid}]
set sample_out [get_ports {ev_data* ev_valid ev_last trig_out}]
set_input_delay {*}$sample -max 20.0 $sample_in
set_input_delay {*}$sample -min 0.0 $sample_in
set_output_delay {*}$sample -max 20.0 $sample_out
set_output_delay {*}$sample -min 0.0 $sample_out

# APB
set apb [at_mean_arrival pclk]
set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 20.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 20.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# SCAN PORTS
# Every chain starts with clk_sample flops, so the scan inputs are timed against that
# clock alone. Timed against pclk as well, their hold checks took the gap between the
# two trees' insertion delays and drew up to 1.3 ns of hold delay onto each input, which
# the functional mode's half-period budget then paid for. A chain can end in pclk
# flops behind its lockup latch, so the scan outputs are timed against both.
set_input_delay {*}$sample -max 20.0 [get_ports scan_in*]
set_input_delay {*}$sample -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sample -max 20.0 [get_ports scan_out*]
set_output_delay {*}$sample -min 0.0 [get_ports scan_out*]
set_output_delay {*}$apb -max 20.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$apb -min 0.0 -add_delay [get_ports scan_out*]

# RESETS
set resets [get_ports {rst_sample_n presetn}]
# With the synchronizers bypassed the resets reach the clear pins straight from their ports. The tester holds them
# inactive through the shift, so only their arrival is bounded, at the port budget of this mode.
set_max_delay -ignore_clock_latency 20.0 -from $resets
# No removal check applies while the resets stand still.
set_false_path -hold -from $resets

# CLOCK CROSSING
# While shifting every flop takes its scan input, and the chains pass from clk_sample
# flops to pclk flops only, so no path from pclk to clk_sample carries data. Its hold
# check would put the gap between the two trees' insertion delays into the bridge's
# held address and data, which the functional mode bounds at one sample period.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_sample]
