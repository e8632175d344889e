kind = "block"
kit = "sky130hd"

# POWER
# The sustained workload in functional mode at ss_100C_1v60, over its steady window,
# draws at most 130 mW: about 10% below the 145.1 mW of release 1.3.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_steady_start_ns"
to_ns = "workload_steady_end_ns"

[[goal]]
figure = "power_mw"
max = 130.0
