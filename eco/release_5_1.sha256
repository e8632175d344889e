# Release 5.1: its synthesized netlist, taken with sha256sum from the build folder of run 2 of release 5.1's run
# record, the layout of the RTL of commit dd2e357.
a14c2da8f7bbef0e3413b424ce768f9b0422c4e16bc09859984c31daf25e72b5  build/synth/ppu.v
