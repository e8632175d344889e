# Release 5.2 (commit ab6560514e4e2aaae73a63d22dee8c1819f9eea6): its synthesized netlist, the netlist for sign-off
# with the spares and its final DEF, taken with sha256sum from the build folder of the release run (Release 5.2 run record).
13594939d25bb7eaf0d8a6ff4b79ba7249d2910c00a114bbf4af71a6b92a920d  build/synth/ppu.v
9b63bdda1a03dfad6c2ebd28a913346ade1b6f60606cc54cb47e6264f5b4d213  build/ppu/spare_netlist/ppu.v
a7bfaff686f4e5ac5650be8c6ac3e4fcf58e9c04aceebaa04963feb0dbad5d2c  build/ppu/final.def
