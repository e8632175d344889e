include = ["signoff/ppu.limits.toml", "signoff/ppu_common.toml"]
design = "eco/ppu_eco.json"
patience = 3

[files]
synth = "build/eco/synth/ppu.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"
