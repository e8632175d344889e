# Release 1.1 (commit 2e27daf9b54d4959c964f7c812ddebbfb1627f45): its synthesized netlist and final DEF,
# taken with sha256sum from the build folder of the release run (Release 1.1 run record).
52fc7d7f4462be70fb83305d2de2084082be92b8301db430faf442c5ce01c50e  build/eco/synth/ppu.v
7ed625faead4616fd6ca3400a3759bcc96c706476b0ebe8975c7130c04b42a29  build/eco/layout/final.def
