include = ["signoff/ppu.limits.toml", "signoff/ppu_common.toml"]
design = "eco/ppu_eco.json"
patience = 3

[files]
synth = "build/spare/synth/ppu.v"
def = "build/spare/layout/final.def"
gds = "build/spare/layout/final.gds"

# RELEASE 1.1 DATABASE
# Release 1.2 adds spare cells to release 1.1's routed database and changes nothing
# else of it. The fillers that the clusters displace are not named here, because this
# comparison counts no filler cell (release 1.1 moved 628 fillers and counted none),
# and a name that matches no change fails it.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and tie nets are new, and the spare flops' clock pins are tied low off the clock tree"

# SPARE CELLS
# The spares' outputs are constant and unread, but they are left open, and the
# structure check reports no finding on an open pin. An [[allow]] for spare_* would
# match nothing and fail the check as a stale entry, so none is listed.

# ECO SIZE
# Nothing of release 1.1 moves or changes its cell.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The clusters took 20,053 sites from 3,727 fillers and nothing else. This comparison
# counts no filler, so the sites they took allow no removed cell.
[[goal]]
figure = "cells_removed"
max = 0

# The plan's 104 clusters of 18 spares and a tie cell.
[[goal]]
figure = "cells_added"
max = 1976

# The 104 tie nets are new. The router also moves the wires of neighbouring nets off
# the new cells' pins; a trial with 102 clusters moved 835 of them, about 8 a cluster,
# and up to 10 a cluster are allowed.
[[goal]]
figure = "nets_rerouted"
max = 1144
