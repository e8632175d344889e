# Release 2.0 (commit ef385f73336d07ac8587f82d0c49a108ceba5936): its synthesized netlist, the netlist for sign-off
# with the spares and its final DEF, taken with sha256sum from the build folder of the release run (Release 2.0 run record).
3ffda43a292e1283e96d68dd6efa76dc0abbce7d7efd3f2db1df987cf677a033  build/synth/ppu.v
88bbe40dfc20928b435a0e5b1f666a54abec2c9599659e12d9567398a491d878  build/ppu/spare_netlist/ppu.v
50624b1d80fd7cc2dfaa6ac2e4c5af44046e1fa84a4e1e5554c8c4c1ae0de3d3  build/ppu/final.def
