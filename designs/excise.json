{
  "top": "excise",
  "files": [
    "rtl/nbis_pkg.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/sram_512x32.sv",
    "rtl/excise/multiply_add.sv",
    "rtl/excise/sine_table.sv",
    "rtl/excise/canceller.sv",
    "rtl/excise/allocator.sv",
    "rtl/excise/residual_sum.sv",
    "rtl/excise/refine.sv",
    "rtl/excise/excise_registers.sv",
    "rtl/excise/excise.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 12.0, "target_ns": 12.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/nbis_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/excise/config.mk", "sdc": ["constraints/excise/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
