kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
# The block's share of the 3% per rail, since the chip grid's drop adds to it.
ir_drop_pct = 0.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# POWER
# The sustained workload in functional mode at ss_100C_1v60, over its steady window,
# is measured as in the compact outline, against the goal at the end.
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
mode = "func"
workload = "test=workload"
from_ns = "workload_steady_start_ns"
to_ns = "workload_steady_end_ns"

# CLOCKS
# Sample clock of the 100 MS/s converter grade, unchanged.
[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# PORT BUDGETS, FUNCTIONAL MODE
# The sample-clock budgets keep the 75 MHz grade's share of the period.
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["ts_time*", "ext_valid", "ev_ready"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ev_data*", "ev_valid", "ev_last"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["trig_out"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 16.0]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# EVERY PORT
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_max_drain_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_link_idle_cycles"
max = 0

[[goal]]
figure = "bench_max_event_cycles_32"
max = 20

[[goal]]
figure = "bench_capture_words_per_cycle"
min = 4.0

# OUTLINE
# The compact outline of 3.5 mm2 is kept.
[[goal]]
figure = "die_area_um2"
max = 3500000

# POWER GOAL
# 4 mW under the compact outline's 115.96 mW, about a sixth of its 25 mW clock tree.
[[goal]]
figure = "power_mw"
max = 112.0
