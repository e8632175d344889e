# Release 5.1: its synthesized netlist, taken with sha256sum from the build folder of the first layout run of
# release 5.1's RTL (Release 5.1 run record).
ad80b328f22c7df63ca50a3b8c44d6ede52fa268035ee112a414f34213d67ee1  build/synth/ppu.v
