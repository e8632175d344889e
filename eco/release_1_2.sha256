# Release 1.2 (commit bd8c2da45c12bf328e82eb85f3fe93c906aff48d): its netlist and final DEF,
# taken with sha256sum from the build folder of the release run (Release 1.2 run record).
869dfd2bbef8f7307a1888031e830cbde30e1ea3e7dd7f3e10fba84e45e9c2b9  build/spare/synth/ppu.v
3864914b4f403d646895c380ff41b48afa722ede3cbd59529b8139e576f36acf  build/spare/layout/final.def
