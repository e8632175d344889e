# Release 2.0 (commit f286a22d169d61c568bc01dc45d661c46278a9ac): its synthesized netlist, the netlist for sign-off
# with the spares and its final DEF, taken with sha256sum from the build folder of the release run (Release 2.0 run record).
3ffda43a292e1283e96d68dd6efa76dc0abbce7d7efd3f2db1df987cf677a033  build/synth/ppu.v
88bbe40dfc20928b435a0e5b1f666a54abec2c9599659e12d9567398a491d878  build/ppu/spare_netlist/ppu.v
f991774ab7567c4f28f115d948cbbb51beecda72d0ccb8fca98afc005dab0862  build/ppu/final.def
