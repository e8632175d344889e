# Release 5.0 (commit 7807b670b613c7217bd37aba133f72964b11cd0a): its synthesized netlist, the netlist for sign-off
# with the spares and its final DEF, taken with sha256sum from the build folder of the release run (Release 5.0 run record).
d45e941603e44f80a100a8189510cfad05ce015c502c3b0c959dd04370000ab1  build/synth/ppu.v
16a2bd36b0fa52146d4174e8a62a291f78818776b973f9c3d95a9ec9b5eb6239  build/ppu/spare_netlist/ppu.v
caa0924b405c519004ab65f197aceb8c7337afc76e02833071b6b0fc9a0af3f8  build/ppu/final.def
