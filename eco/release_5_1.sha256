# Release 5.1 (commit 3be7f07ca2ae7a0c81e910b07a504578330b50ec): its synthesized netlist, the netlist for sign-off
# with the spares and its final DEF, taken with sha256sum from the build folder of the release run (Release 5.1 run record).
a14c2da8f7bbef0e3413b424ce768f9b0422c4e16bc09859984c31daf25e72b5  build/synth/ppu.v
fba35628b88a005770bcca0a7c8d795b4955a7c0ac28c979ea1097fda0d99829  build/ppu/spare_netlist/ppu.v
60d6b39fcf00e88cbb13739c291f149e75d547929e8ffb362c5291717e0725fc  build/ppu/final.def
