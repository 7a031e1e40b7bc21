{
  "top": "nbis",
  "files": ["rtl/nbis_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "adc_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nbis_tb",
    "files": ["tb/nbis_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullrate",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regport",
      "+test=bursts",
      "+test=backpressure",
      "+test=allocation",
      "+test=closedloop",
      "+test=move"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbis_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/nbis/config.mk", "sdc": ["constraints/nbis/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
