include = "signoff/nbis.limits.toml"
design = "designs/nbis.json"

[files]
synth = "build/flow/nbis/results/sky130hd/nbis/base/1_2_yosys.v"
odb = "build/flow/nbis/results/sky130hd/nbis/base/6_final.odb"
gds = "build/flow/nbis/results/sky130hd/nbis/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbis/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbis/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nbis/capture.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "detect"
lef = "build/flow/detect/results/sky130hd/detect/base/detect.lef"
gds = "build/flow/detect/results/sky130hd/detect/base/6_final.gds"
lib = { slow = "build/flow/detect/results/sky130hd/detect/base/detect_slow.lib", typical = "build/flow/detect/results/sky130hd/detect/base/detect_typical.lib", fast = "build/flow/detect/results/sky130hd/detect/base/detect_fast.lib" }

[[macro]]
name = "excise"
lef = "build/flow/excise/results/sky130hd/excise/base/excise.lef"
gds = "build/flow/excise/results/sky130hd/excise/base/6_final.gds"
lib = { slow = "build/flow/excise/results/sky130hd/excise/base/excise_slow.lib", typical = "build/flow/excise/results/sky130hd/excise/base/excise_typical.lib", fast = "build/flow/excise/results/sky130hd/excise/base/excise_fast.lib" }

# scan ports outside shift, 40% of the clock of their chain's tree as in capture
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of transition, which no kit cell drives; they are held to the constraints' 0.75 ns, near the 0.5 ns that the view gives its other inputs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches chains 11 to 14 after placement, and scan_en low keeps every scan mux on its functional input"
