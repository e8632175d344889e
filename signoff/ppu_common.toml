[decks]
density = true

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppu_shift.sdc"]

# MACRO PINS
[[timing.macro_pin]]
name = ["u_store.u_bank*.u_macro/addr0*", "u_store.u_bank*.u_macro/addr1*", "u_store.u_bank*.u_macro/wmask0*"]
reason = "the macro's Liberty gives these pins a 0.04 ns transition limit that no cell of the kit meets; the SDC sets a real limit"

# INSERTED TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain; the bridge's copy of the sample reset has its own synchronizer on pclk"

[[crossing]]
scheme = "other"
from = ["rst_sample_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the clear pins from the ports and holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req$*", "u_regs.ack$*"]
reason = "four-phase request and acknowledge between the APB bridge and the register file, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr*", "u_apb.req_wdata*", "u_apb.req_write*", "u_regs.ack_rdata*", "u_regs.ack_error*"]
reason = "held words without reset, loaded behind the bridge's hold gate and the register file's answer gate, and read only once the synchronized request or acknowledge shows them stable"

[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out*"]
reason = "chain 0 ends in the pclk flops; scan_out is read only by the tester while shifting, when both clocks run in phase"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-addressed and no field lies above bit 21; the bridge takes an access at its setup phase and ends it with pready, so penable carries nothing it needs"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where a scan chain passes from the pclk flops to the clk_sample flops"
