[[macro]]
name = "detect"
lef = "build/flow/detect/abstract/detect.lef"
gds = "build/flow/detect/results/sky130hd/detect/eco/6_final.gds"
lib = { slow = "build/flow/detect/abstract/detect_slow.lib", typical = "build/flow/detect/abstract/detect_typical.lib", fast = "build/flow/detect/abstract/detect_fast.lib" }

[[macro]]
name = "excise"
lef = "build/flow/excise/abstract/excise.lef"
gds = "build/flow/excise/results/sky130hd/excise/eco/6_final.gds"
lib = { slow = "build/flow/excise/abstract/excise_slow.lib", typical = "build/flow/excise/abstract/excise_typical.lib", fast = "build/flow/excise/abstract/excise_fast.lib" }
