# Release 5.2: its synthesized netlist, taken with sha256sum from the build folder of the first layout run of
# release 5.2's RTL (Release 5.2 run record).
13594939d25bb7eaf0d8a6ff4b79ba7249d2910c00a114bbf4af71a6b92a920d  build/synth/ppu.v
