# Release 1.0 (commit 07bb6638fe1035f1129b03b839ac8d945184a481): its synthesized netlist and final DEF,
# as sha256sum printed them after the release run (Release 1.0 run record).
6c094352f9c87fd7389d920dc9d9410d679965b80365e3483348e77a1af39edf  build/synth/ppu.v
6cfffed9ec3d0c293354038bf2e6c9fb0011ddbba397b47c1792e7420bf60dbf  build/ppu/final.def
