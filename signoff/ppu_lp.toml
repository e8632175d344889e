include = ["signoff/ppu_lp.limits.toml", "signoff/ppu_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/ppu/spare_netlist/ppu.v"
def = "build/ppu/final.def"
gds = "build/ppu/final.gds"

[[extra_bench]]
top = "ppu_pages_tb"
files = ["tests/ppu_pages_tb.sv"]
plusargs = ["+test=pages", "+test=multiplicity"]

[[extra_bench]]
top = "ppu_readout_tb"
files = ["tests/ppu_readout_tb.sv"]
plusargs = ["+test=stall_return", "+test=scan_shift"]

[[extra_bench]]
top = "ppu_channel_tb"
files = ["tests/ppu_channel_tb.sv"]
plusargs = ["+test=dropped_hit", "+test=settings_change", "+test=dropped_settings"]
