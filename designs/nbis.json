{
  "top": "nbis",
  "files": [
    "rtl/nbis_pkg.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_mux.sv",
    "rtl/cells/test_mux.sv",
    "rtl/cells/sync_cell.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/cells/sram_256x32.sv",
    "rtl/cells/sram_512x32.sv",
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
    "rtl/detect/detect.sv",
    "rtl/excise/multiply_add.sv",
    "rtl/excise/sine_table.sv",
    "rtl/excise/canceller.sv",
    "rtl/excise/allocator.sv",
    "rtl/excise/residual_sum.sv",
    "rtl/excise/refine.sv",
    "rtl/excise/excise_registers.sv",
    "rtl/excise/excise.sv",
    "rtl/top/occ.sv",
    "rtl/top/adc_front_end.sv",
    "rtl/top/sample_fifo.sv",
    "rtl/top/settings_crossing.sv",
    "rtl/top/step_divider.sv",
    "rtl/top/predictor.sv",
    "rtl/top/stream_output.sv",
    "rtl/top/decision_port.sv",
    "rtl/top/register_port.sv",
    "rtl/top/register_file.sv",
    "rtl/top/nbis.sv"
  ],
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
      "+test=resets,scan +verilator+rand+reset+2 +verilator+seed+37",
      "+test=regport",
      "+test=bursts,longburst",
      "+test=backpressure,delaylimit",
      "+test=allocation",
      "+test=closedloop,latency",
      "+test=move,pairing,backtoback",
      "+test=steps",
      "+test=spectrum",
      "+test=estimate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nbis_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8", "detect", "excise"],
  "platform": "sky130hd",
  "flow": {"config": "flow/nbis/config.mk", "sdc": ["constraints/nbis/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
