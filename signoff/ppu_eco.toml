include = ["signoff/ppu.limits.toml", "signoff/ppu_common.toml"]
design = "eco/ppu_eco.json"
patience = 3

[files]
synth = "build/eco/synth/ppu.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# RELEASE 1.0 DATABASE
# Release 1.1 is a functional ECO on release 1.0's routed database, so everything the
# change leaves alone must match it. Nothing else of release 1.0's netlist is kept.
[frozen]
start = "build/ppu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # removed: the old next-state gates of u_apb.req, guard, pready and pslverr,
    # and the repair and antenna buffers that were left without loads with them
    "antbuf20536",
    "rebuffer1121",
    "rebuffer19372",
    "rebuffer4670",
    "rebuffer4671",
    "rebuffer4672",
    "u_apb._067_",
    "u_apb._072_",
    "u_apb._077_",
    "u_apb._080_",
    "u_apb._081_",
    "u_apb._082_",
    "u_apb._084_",
    "u_apb._088_",
    "u_apb._089_",
    "u_apb._090_",
    "u_apb._114_",
    # added flops: u_apb.held and u_apb.settle join the pclk tree at u_apb.req's leaf
    "u_apb.held$_DFFE_PP0P_",
    "u_apb.settle[0]$_DFFE_PP0P_",
    "u_apb.settle[1]$_DFFE_PP0P_",
    # moved: the tie cells of macro pins and the gates that release 1.0's clock-tree
    # stage left in the macro halos, legalized out as the floorplan requires
    "_10053_",
    "g_channel[0].u_channel._2847_",
    "remap18027",
    "u_readout._0602_",
    "u_store.u_bank0.u_macro_13209",
    "u_store.u_bank0.u_macro_13225",
    "u_store.u_bank0.u_macro_13226",
    "u_store.u_bank0.u_macro_13227",
    "u_store.u_bank0.u_macro_13228",
    "u_store.u_bank1.u_macro_13198",
    "u_store.u_bank1.u_macro_13208",
    "u_store.u_bank1.u_macro_13224",
    "u_store.u_bank1.u_macro_13229",
    "u_store.u_bank1.u_macro_13230",
    "u_store.u_bank2.u_macro_13201",
    "u_store.u_bank2.u_macro_13206",
    "u_store.u_bank2.u_macro_13231",
    "u_store.u_bank2.u_macro_13232",
    "u_store.u_bank2.u_macro_13233",
    "u_store.u_bank3.u_macro_13204",
    "u_store.u_bank3.u_macro_13234",
    "u_store.u_bank3.u_macro_13235",
    "u_store.u_bank3.u_macro_13236",
    "u_store.u_bank3.u_macro_13237",
    "u_store.u_bank4.u_macro_13205",
    "u_store.u_bank4.u_macro_13213",
    "u_store.u_bank4.u_macro_13214",
    "u_store.u_bank4.u_macro_13215",
    "u_store.u_bank4.u_macro_13216",
    "u_store.u_bank5.u_macro_13207",
    "u_store.u_bank5.u_macro_13210",
    "u_store.u_bank5.u_macro_13211",
    "u_store.u_bank5.u_macro_13212",
    "u_store.u_bank6.u_macro_13190",
    "u_store.u_bank6.u_macro_13202",
    "u_store.u_bank6.u_macro_13217",
    "u_store.u_bank6.u_macro_13218",
    "u_store.u_bank6.u_macro_13219",
    "u_store.u_bank7.u_macro_13203",
    "u_store.u_bank7.u_macro_13220",
    "u_store.u_bank7.u_macro_13221",
    "u_store.u_bank7.u_macro_13222",
    "u_store.u_bank7.u_macro_13223",
]
reason = "release 1.1 replaces the bridge's request logic (HR-4): the old cones of four registers go with their buffers, three flops are added on the pclk tree, and the 43 cells found in the macro halos of release 1.0 are moved out of them"

# ECO SIZE
# The patched synthesis has 28 gates in the cones of the five changed registers and 3
# new flops. Repair may add as many cells again on the new nets.
[[goal]]
figure = "cells_added"
max = 62

# Release 1.0's synthesis had 11 gates in the old cones. Repair may have put as many
# buffers again on their nets, which go with them.
[[goal]]
figure = "cells_removed"
max = 22

# Only the 43 cells that the floorplan check finds in the halos of release 1.0's
# finished layout may move.
[[goal]]
figure = "cells_moved"
max = 43

# Repair is kept to the new nets, so no cell of release 1.0 is resized.
[[goal]]
figure = "cells_resized"
max = 0

# The new, removed and moved cells reach about 110 nets (the stage's own count). The
# router also shifts the wires of neighbouring nets, allowed up to 80% more.
[[goal]]
figure = "nets_rerouted"
max = 200
