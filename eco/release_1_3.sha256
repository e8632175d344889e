# Release 1.3 (commit cbd2cb0a93576cf9eaca91c30458ef929208f07d): its netlist and final DEF,
# taken with sha256sum from the build folder of the release run (Release 1.3 run record).
d8ff5d03018f2da89494b42ba1ac6a98047e57ebb13c2899926f887875e4fb8e  build/metal/synth_final/ppu.v
98ec9420d3ffaf05edaa8fb566ec4287147235204daabab0d46d7a5b62290788  build/metal/layout/final.def
