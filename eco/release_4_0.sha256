# Release 4.0 (commit 4f11f222edfe689cf3e6ee19a8bf45d053519d0c): its synthesized netlist, the netlist for sign-off
# with the spares and its final DEF, taken with sha256sum from the build folder of the release run (Release 4.0 run record).
d45e941603e44f80a100a8189510cfad05ce015c502c3b0c959dd04370000ab1  build/synth/ppu.v
16a2bd36b0fa52146d4174e8a62a291f78818776b973f9c3d95a9ec9b5eb6239  build/ppu/spare_netlist/ppu.v
eef2e6797a620f5d5918e639e766be6ef943b7aa7bcff10a14eb7f149b9813e0  build/ppu/final.def
