include = "signoff/excise.limits.toml"
design = "designs/excise.json"

[files]
synth = "build/flow/excise/results/sky130hd/excise/base/1_2_yosys.v"
odb = "build/flow/excise/results/sky130hd/excise/eco/6_final.odb"
gds = "build/flow/excise/results/sky130hd/excise/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/excise/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/excise/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/excise/capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the other partition's SRAM, which the top-level bench simulates around this one
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/platform/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# partition ports, registered on both sides (specification, Timing budgets)
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 8.4]
output_ns = [0.0, 8.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of transition, which no kit cell drives; they are held to the constraints' 0.75 ns, near the 0.5 ns that the view gives its other inputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement, and scan_en low keeps every scan mux on its functional input"

[[allow]]
what = "unread_input"
names = ["jam_power"]
reason = "the partition ports follow the interface of every level, and the allocator ranks the list by its order, not by the listed power"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["capture"]
reason = "test_mode passes the reset pin to the flops around the retiming flop, and the tester changes it only while no clock pulses"
