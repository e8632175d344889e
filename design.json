{
  "top": "ppu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/ch_cfd.sv",
    "rtl/ch_energy.sv",
    "rtl/ch_capture.sv",
    "rtl/ppu_channel.sv",
    "rtl/ppu_coinc.sv",
    "rtl/ppu_page_mgr.sv",
    "rtl/ppu_store.sv",
    "rtl/ppu_readout.sv",
    "rtl/ppu_regs.sv",
    "rtl/ppu_apb.sv",
    "rtl/ppu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sample", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_sample_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ppu_tb",
    "files": ["tb/ppu_model.sv", "tb/ppu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=simultaneous",
      "+test=drop",
      "+test=pretrig",
      "+test=stall",
      "+test=coinc",
      "+test=link",
      "+test=pileup",
      "+test=rst_sample",
      "+test=rst_phase",
      "+test=rst_apb",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ppu_model.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/ppu_func.sdc"]},
  "goal": {"figure": "bench_capture_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["White Rabbit Time Synchronization for Radiation Detector Readout Electronics"]}
}
