include = ["signoff/ppu.limits.toml", "signoff/ppu_common.toml"]
design = "eco/ppu_metal.json"
patience = 3

[files]
synth = "build/metal/synth_final/ppu.v"
def = "build/metal/layout/final.def"
gds = "build/metal/layout/final.gds"

# RELEASE 1.2 DATABASE
# Release 1.3 fixes ER-2 in the contacts, metals and vias alone. Every cell of release
# 1.2, filler and spare included, keeps its master and place, and the clock tree keeps
# its cells and sinks but for the spare flop that the fix joins to a pclk leaf.
[frozen]
start = "build/spare/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["met5", "via4"]
except = ["spare_c077_flop_0"]
reason = "the fix uses a spare flop as the bridge's new register, which joins the pclk leaf of the nearest bridge flop, so that leaf gains a sink; the plan's rule for a metal-only fix leaves met5 and via4 as they are"

# LI1
# This comparison reads li1, but counts the li1 landing pad of every new contact
# (L1M1_PR, 12 in a trial run) as a change. Every pin of a kit cell is on li1, so no
# new connection can do without one. The pads lie inside the pins, and the mask
# comparison of release 1.2's and 1.3's GDS (make mask-diff) finds the li1 mask
# unchanged, so li1 is held there and not here.

# ECO SIZE
# A metal-only fix adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change list's 13 nets (the new nets, the leaves and the rectified net that gain
# or lose a pin, the scan link and the tie net that the spares leave) and the
# neighbouring nets that the router moves, allowed up to 7. The stage's own comparison
# of the DEFs finds 2 such neighbours (a pclk tree net and one signal net), and this
# comparison counted 16 nets in all in a trial run.
[[goal]]
figure = "nets_rerouted"
max = 20

# RELEASE 1.2'S BRIDGE
# The bridge of release 1.2, copied back over release 1.3's patched copy, must fail
# the bench: the setup sweep of the rst_phase run sees it end accesses with pslverr.
[[fault]]
name = "bridge_1_2"
build = "make eco-src metal-src && cp build/eco/src/rtl/ppu_apb.sv build/metal/src/rtl/ppu_apb.sv"
fails = "bench"
