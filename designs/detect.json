{
  "top": "detect",
  "files": [
    "rtl/nbis_pkg.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/sram_256x32.sv",
    "rtl/detect/detect_twiddle.sv",
    "rtl/detect/detect_bound.sv",
    "rtl/detect/detect_butterfly.sv",
    "rtl/detect/detect_sequencer.sv",
    "rtl/detect/detect_split.sv",
    "rtl/detect/detect_power.sv",
    "rtl/detect/detect_average.sv",
    "rtl/detect/detect_marker.sv",
    "rtl/detect/detect_list.sv",
    "rtl/detect/detect_engine.sv",
    "rtl/detect/detect_collector.sv",
    "rtl/detect/detect_registers.sv",
    "rtl/detect/detect.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 12.0, "target_ns": 12.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/nbis_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/detect/config.mk", "sdc": ["constraints/detect/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
