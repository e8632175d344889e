# Release 3.0 (commit af2c7b15320d2591d9d755b126e9c15889653441): its synthesized netlist, the netlist for sign-off
# with the spares and its final DEF, taken with sha256sum from the build folder of the release run (Release 3.0 run record).
d45e941603e44f80a100a8189510cfad05ce015c502c3b0c959dd04370000ab1  build/synth/ppu.v
5ca5fbb897ad3bd7e9c3313dfa6d690f1f5fa89dedc0382aa8b1e3807f36f16c  build/ppu/spare_netlist/ppu.v
2a6e6640396dd8570a9fd8314152c08874bd4a4d632172f618aef4331234ec3c  build/ppu/final.def
